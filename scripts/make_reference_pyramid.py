#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_reference_pyramid.py    Reference luma pyramid with synthetic faces
# ----------------------------------------------------------------------
#
# Level 0 is a textured 320 x 180 scene with seven faces. Level l+1 is the
# bilinear resampling of level l at a step of exactly 1.1: output pixel X
# reads level l at (22X + 1) / 20, with weights in twentieths, neighbours
# clamped to the level and the result rounded half up. Padding bytes
# between a level's width and its stride are filled with 0xA5, so that a
# builder that fails to zero them gives wrong integrals.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import reference_model as model

PADDING = 0xA5

# ----------------------------------------------------------------------
# Faces: detection level, window origin there, gain, offset
# ----------------------------------------------------------------------

# A face drawn over the level-0 span [X * 1.1^l, (X + 24) * 1.1^l) fills the
# 24 x 24 window at (X, Y) of level l, because the resampling keeps pixel
# edges exactly 1.1 apart. Face 5 sits in the last window of level 13, and
# face 6 is dim and flat to exercise the variance normalization.
FACES = (
    (1, 27, 27, 1.00, 0),
    (4, 41, 75, 0.95, -6),
    (7, 87, 5, 1.05, 8),
    (10, 58, 39, 1.00, -10),
    (13, 68, 28, 0.90, 4),
    (3, 188, 11, 0.55, -38),
    (0, 100, 60, 1.00, 6),
)

# Full-resolution chroma of the skin patches, for the skin tests (10 bits)
SKIN_CB = 430
SKIN_CR = 610
BACKGROUND_CB = 512
BACKGROUND_CR = 512


def face_span(face):
    level, x, y, _, _ = face
    scale = 1.1 ** level
    return x * scale, y * scale, (x + model.WINDOW) * scale, (y + model.WINDOW) * scale


# ----------------------------------------------------------------------
# Scene
# ----------------------------------------------------------------------

def noise_hash(x, y, seed):
    value = (x * 374761393 + y * 668265263 + seed * 2246822519) & 0xFFFFFFFF
    value = ((value ^ (value >> 13)) * 1274126177) & 0xFFFFFFFF
    return (value ^ (value >> 16)) & 0xFFFFFFFF


def lattice(x, y, seed):
    return noise_hash(x, y, seed) / 4294967296.0


def smooth_noise(x, y, period, seed):
    u = x / period
    v = y / period
    cell_x = int(u)
    cell_y = int(v)
    fx = u - cell_x
    fy = v - cell_y
    fx = fx * fx * (3 - 2 * fx)
    fy = fy * fy * (3 - 2 * fy)
    top = lattice(cell_x, cell_y, seed) * (1 - fx) + lattice(cell_x + 1, cell_y, seed) * fx
    bottom = lattice(cell_x, cell_y + 1, seed) * (1 - fx) + lattice(cell_x + 1, cell_y + 1, seed) * fx
    return top * (1 - fy) + bottom * fy - 0.5


def background(x, y):
    luma = 96 + 50 * x / 320 - 24 * y / 180
    for period, amplitude, seed in ((40, 70, 1), (17, 40, 2), (7, 22, 3), (3, 10, 4)):
        luma += amplitude * smooth_noise(x, y, period, seed)

    # Bookshelf at the left edge
    if x < 24:
        band = int(x) // 4
        luma = 60 + 110 * (noise_hash(band, 0, 5) >> 8 & 1) + 20 * smooth_noise(x, y, 9, 6)
        if int(y) % 30 < 3:
            luma = 40

    # Lamp
    if 128 <= x < 160 and 8 <= y < 48:
        luma = 225 - 30 * ((y - 8) / 40)

    # Floor tiles
    if 62 <= x < 98 and 4 <= y < 52:
        luma = 70 + 120 * ((int(x - 62) // 6 + int(y - 4) // 6) % 2)

    # Table edge and shadow
    if 20 <= x < 146 and 92 <= y < 97:
        luma = 205
    if y > 150 + 0.2 * x and x < 145:
        luma *= 0.55

    luma += (noise_hash(int(x), int(y), 7) % 9) - 4
    return luma


def inside(u, v, centre_u, centre_v, radius_u, radius_v):
    return ((u - centre_u) / radius_u) ** 2 + ((v - centre_v) / radius_v) ** 2 <= 1


def face_template(u, v):
    """Luma of the canonical face at window coordinates (u, v), None outside."""
    if not inside(u, v, 12, 12.6, 9.6, 11.8):
        return None
    luma = 168
    if v < 4.2 + 0.04 * (u - 12) ** 2:
        luma = 58
    for centre_u in (7.2, 16.8):
        if inside(u, v, centre_u, 14.5, 2.8, 2.2):
            luma = 182
    for centre_u in (8, 16):
        if inside(u, v, centre_u, 10, 3.6, 2.3):
            luma = 128
        if inside(u, v, centre_u, 10, 2.4, 1.2):
            luma = 48
        if inside(u, v, centre_u, 7.3, 3.0, 0.75):
            luma = 80
    if abs(u - 12) < 1.3 and 8.0 < v < 15.2:
        luma = 200
    if inside(u, v, 12, 15.8, 2.4, 0.8):
        luma = 112
    if inside(u, v, 12, 19.2, 4.4, 1.6):
        luma = 128
    if inside(u, v, 12, 19.2, 3.8, 0.75):
        luma = 70
    return luma


def draw_level0():
    width = model.LEVEL_WIDTH[0]
    height = model.LEVEL_HEIGHT[0]
    image = [[background(x + 0.5, y + 0.5) for x in range(width)] for y in range(height)]

    # Faces, 4 x 4 samples per pixel
    for face in FACES:
        _, _, _, gain, offset = face
        left, top, right, bottom = face_span(face)
        scale = (right - left) / model.WINDOW
        for y in range(int(top), min(height, int(bottom) + 1)):
            for x in range(int(left), min(width, int(right) + 1)):
                total = 0.0
                for sy in range(4):
                    for sx in range(4):
                        u = (x + (sx + 0.5) / 4 - left) / scale
                        v = (y + (sy + 0.5) / 4 - top) / scale
                        luma = face_template(u, v)
                        if luma is None:
                            total += image[y][x]
                        else:
                            total += 128 + gain * (luma - 128) + offset
                image[y][x] = total / 16

    return [[max(0, min(255, int(value + 0.5))) for value in row] for row in image]


# ----------------------------------------------------------------------
# Pyramid
# ----------------------------------------------------------------------

def downscale(image, width, height):
    source_height = len(image)
    source_width = len(image[0])
    result = []
    for y in range(height):
        row_index, fy = divmod(22 * y + 1, 20)
        top_row = image[min(row_index, source_height - 1)]
        bottom_row = image[min(row_index + 1, source_height - 1)]
        row = []
        for x in range(width):
            column, fx = divmod(22 * x + 1, 20)
            right = min(column + 1, source_width - 1)
            column = min(column, source_width - 1)
            total = ((top_row[column] * (20 - fx) + top_row[right] * fx) * (20 - fy)
                     + (bottom_row[column] * (20 - fx) + bottom_row[right] * fx) * fy)
            row.append((total + 200) // 400)
        result.append(row)
    return result


def build_pyramid():
    levels = [draw_level0()]
    for level in range(1, model.LEVELS):
        levels.append(downscale(levels[-1], model.LEVEL_WIDTH[level], model.LEVEL_HEIGHT[level]))

    pyramid = bytearray([PADDING]) * model.PYRAMID_BYTES
    for level, image in enumerate(levels):
        offset = model.level_offset(level)
        stride = model.level_stride(level)
        for y, row in enumerate(image):
            pyramid[offset + y * stride:offset + y * stride + len(row)] = bytes(row)
    return pyramid


def write_pyramid(path, pyramid):
    with open(path, "w") as handle:
        handle.write("// reference_pyramid.hex    generated by scripts/make_reference_pyramid.py\n")
        handle.write("// 16-byte words of the packed pyramid from base 0, byte b at bits 8b+7:8b\n")
        for address in range(0, len(pyramid), model.BEAT_BYTES):
            beat = pyramid[address:address + model.BEAT_BYTES]
            handle.write(beat[::-1].hex() + "\n")


def full_resolution_box(level, x, y):
    scale = (192, 211, 232, 256, 281, 309, 340, 374, 412, 453, 498, 548, 603, 663, 729,
             802, 882, 970, 1068, 1174, 1292, 1421)[level]
    return ((x * scale) >> 4, (y * scale) >> 4,
            ((x + model.WINDOW) * scale) >> 4, ((y + model.WINDOW) * scale) >> 4)


def write_faces(path):
    with open(path, "w") as handle:
        handle.write("# reference_faces.txt    generated by scripts/make_reference_pyramid.py\n")
        handle.write("#\n")
        handle.write("# Faces of the reference pyramid: detection level, window origin on that\n")
        handle.write("# level, full-resolution box of that window (x1, y1 exclusive) and the\n")
        handle.write("# 10-bit chroma of skin inside the box. Chroma elsewhere is %d, %d.\n"
                     % (BACKGROUND_CB, BACKGROUND_CR))
        handle.write("#\n")
        handle.write("# face  level  x    y    box_x0  box_y0  box_x1  box_y1  cb   cr\n")
        for index, (level, x, y, _, _) in enumerate(FACES):
            box = full_resolution_box(level, x, y)
            handle.write("  %-4d  %-5d  %-3d  %-3d  %-6d  %-6d  %-6d  %-6d  %-3d  %d\n"
                         % ((index, level, x, y) + box + (SKIN_CB, SKIN_CR)))


def main():
    parser = argparse.ArgumentParser(description="Write the reference pyramid and its face list.")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    arguments = parser.parse_args()

    pyramid = build_pyramid()
    write_pyramid(os.path.join(arguments.out, "reference_pyramid.hex"), pyramid)
    write_faces(os.path.join(arguments.out, "reference_faces.txt"))


if __name__ == "__main__":
    main()
