#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reference_model.py    Pass arithmetic of the reference model in Python
# ----------------------------------------------------------------------
#
# Function for function the same arithmetic as model/stp_model_pkg.sv, so
# that the generators and the pass figures agree with the testbench.

# ----------------------------------------------------------------------
# Pyramid geometry
# ----------------------------------------------------------------------

LEVELS = 22
LEVEL_WIDTH = (320, 290, 264, 240, 218, 198, 180, 164, 149, 135, 123,
               112, 101, 92, 84, 76, 69, 63, 57, 52, 47, 43)
LEVEL_HEIGHT = (180, 163, 148, 135, 122, 111, 101, 92, 83, 76, 69,
                63, 57, 52, 47, 43, 39, 35, 32, 29, 26, 24)

WINDOW = 24
TILE_ENTRIES = 40
TILE_STEP = 16
LANES = 4
FEATURES = 512
BEAT_BYTES = 16
INTEGRAL_MASK = (1 << 18) - 1
SQUARED_MASK = (1 << 26) - 1
PYRAMID_BYTES = 336912

TYPE_EDGE_X = 0
TYPE_EDGE_Y = 1
TYPE_LINE_X = 2
TYPE_LINE_Y = 3
TYPE_CENTRE = 4


def level_stride(level):
    return (LEVEL_WIDTH[level] + BEAT_BYTES - 1) // BEAT_BYTES * BEAT_BYTES


def level_offset(level):
    return sum(level_stride(lower) * LEVEL_HEIGHT[lower] for lower in range(level))


def level_tiles_x(level):
    return (LEVEL_WIDTH[level] - WINDOW + 1 + TILE_STEP - 1) // TILE_STEP


def level_tiles_y(level):
    return (LEVEL_HEIGHT[level] - WINDOW + 1 + TILE_STEP - 1) // TILE_STEP


def level_windows(level):
    return (LEVEL_WIDTH[level] - WINDOW + 1) * (LEVEL_HEIGHT[level] - WINDOW + 1)


# ----------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------

def pass_tiles(level_first=0, level_last=LEVELS - 1):
    tiles = []
    if level_first > level_last or level_last >= LEVELS:
        return tiles
    for level in range(level_first, level_last + 1):
        for tile_y in range(level_tiles_y(level)):
            for tile_x in range(level_tiles_x(level)):
                tiles.append((level, tile_x, tile_y))
    return tiles


# ----------------------------------------------------------------------
# Pyramid content and integral builder
# ----------------------------------------------------------------------

def read_hex_words(path, digits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            if len(text) != digits:
                raise ValueError("%s:%d: expected %d hex digits" % (path, number, digits))
            words.append(int(text, 16))
    return words


def read_pyramid(path):
    pyramid = bytearray()
    for word in read_hex_words(path, 32):
        pyramid.extend(word.to_bytes(BEAT_BYTES, "little"))
    if len(pyramid) != PYRAMID_BYTES:
        raise ValueError("%s: %d bytes, expected %d" % (path, len(pyramid), PYRAMID_BYTES))
    return pyramid


def tile_pixel(pyramid, tile, i, j):
    level, tile_x, tile_y = tile
    x = TILE_STEP * tile_x + i
    y = TILE_STEP * tile_y + j
    if x >= LEVEL_WIDTH[level] or y >= LEVEL_HEIGHT[level]:
        return 0
    return pyramid[level_offset(level) + y * level_stride(level) + x]


def tile_entries(pyramid, tile):
    """Integral and squared integral of a tile as flat lists, index 40*y + x."""
    integral = [0] * (TILE_ENTRIES * TILE_ENTRIES)
    squared = [0] * (TILE_ENTRIES * TILE_ENTRIES)
    for y in range(1, TILE_ENTRIES):
        row_sum = 0
        row_squares = 0
        for x in range(1, TILE_ENTRIES):
            pixel = tile_pixel(pyramid, tile, x - 1, y - 1)
            row_sum += pixel
            row_squares += pixel * pixel
            above = TILE_ENTRIES * (y - 1) + x
            integral[above + TILE_ENTRIES] = (integral[above] + row_sum) & INTEGRAL_MASK
            squared[above + TILE_ENTRIES] = (squared[above] + row_squares) & SQUARED_MASK
    return integral, squared


# ----------------------------------------------------------------------
# Feature word
# ----------------------------------------------------------------------

FIELDS = (
    ("type", 0, 3, False),
    ("x", 3, 5, False),
    ("y", 8, 5, False),
    ("w", 13, 5, False),
    ("h", 18, 5, False),
    ("w0", 23, 4, True),
    ("w1", 27, 4, True),
    ("w2", 31, 4, True),
    ("t", 35, 12, True),
    ("left", 47, 12, True),
    ("right", 59, 12, True),
    ("stage_last", 71, 1, False),
    ("stage_threshold", 72, 16, True),
    ("cascade_last", 88, 1, False),
)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def decode_feature(word):
    fields = {}
    for name, low, bits, is_signed in FIELDS:
        value = (word >> low) & ((1 << bits) - 1)
        fields[name] = signed(value, bits) if is_signed else value
    return fields


def feature_rectangles(fields):
    """Rectangles (x0, y0, x1, y1, weight) of a feature, end-exclusive."""
    x, y, w, h = fields["x"], fields["y"], fields["w"], fields["h"]
    kind = fields["type"]
    weights = (fields["w0"], fields["w1"], fields["w2"])
    if kind == TYPE_EDGE_X:
        return [(x + k * w, y, x + (k + 1) * w, y + h, weights[k]) for k in range(2)]
    if kind == TYPE_EDGE_Y:
        return [(x, y + k * h, x + w, y + (k + 1) * h, weights[k]) for k in range(2)]
    if kind == TYPE_LINE_X:
        return [(x + k * w, y, x + (k + 1) * w, y + h, weights[k]) for k in range(3)]
    if kind == TYPE_LINE_Y:
        return [(x, y + k * h, x + w, y + (k + 1) * h, weights[k]) for k in range(3)]
    if kind == TYPE_CENTRE:
        return [(x, y, x + 3 * w, y + 3 * h, weights[0]),
                (x + w, y + h, x + 2 * w, y + 2 * h, weights[1])]
    raise ValueError("feature type %d is not valid" % kind)


def feature_corners(fields):
    """Distinct corners (x, y, coefficient) in the order of the SV model."""
    corners = []
    for x0, y0, x1, y1, weight in feature_rectangles(fields):
        for x, y, sign in ((x0, y0, 1), (x1, y0, -1), (x0, y1, -1), (x1, y1, 1)):
            for index, (cx, cy, coefficient) in enumerate(corners):
                if (cx, cy) == (x, y):
                    corners[index] = (cx, cy, coefficient + sign * weight)
                    break
            else:
                corners.append((x, y, sign * weight))
    return corners


# ----------------------------------------------------------------------
# Cascade
# ----------------------------------------------------------------------

def compile_classifier(words):
    """Decoded features with corner offsets into the flat 40 x 40 entry lists."""
    features = []
    for word in words:
        fields = decode_feature(word)
        if fields["type"] > TYPE_CENTRE:
            corners = ()
        else:
            corners = tuple((TILE_ENTRIES * y + x, coefficient)
                            for x, y, coefficient in feature_corners(fields))
        features.append((corners, fields["t"] * abs(fields["t"]), fields["left"],
                         fields["right"], fields["stage_last"],
                         fields["stage_threshold"], fields["cascade_last"]))
    return features


def window_variance(integral, squared, origin):
    far = origin + WINDOW * TILE_ENTRIES + WINDOW
    right = origin + WINDOW
    below = origin + WINDOW * TILE_ENTRIES
    total = (integral[far] - integral[below] - integral[right] + integral[origin]) & INTEGRAL_MASK
    squares = (squared[far] - squared[below] - squared[right] + squared[origin]) & SQUARED_MASK
    return WINDOW * WINDOW * squares - total * total


def feature_value(integral, origin, corners):
    value = 0
    for offset, coefficient in corners:
        value += coefficient * integral[origin + offset]
    return signed(value, 18)


def goes_left(value, threshold_square, variance):
    return (value * abs(value)) << 16 < threshold_square * variance


def group_cascade(features, integral, squared, row, column, mask):
    """Lock-step cascade of one group: hit mask, depth in features and the
    stage at which each lane exited (0 for a hit or an invalid lane)."""
    lanes = range(LANES)
    origins = [TILE_ENTRIES * row + column + lane for lane in lanes]
    variances = [window_variance(integral, squared, origins[lane]) if mask >> lane & 1 else 0
                 for lane in lanes]
    alive = mask
    sums = [0] * LANES
    exits = [0] * LANES
    stage = 1
    depth = 0
    for corners, threshold_square, left, right, stage_last, stage_threshold, cascade_last in features:
        depth += 1
        for lane in lanes:
            if alive >> lane & 1:
                value = feature_value(integral, origins[lane], corners)
                leaf = left if goes_left(value, threshold_square, variances[lane]) else right
                sums[lane] = signed(sums[lane] + leaf, 16)
        if stage_last:
            for lane in lanes:
                if alive >> lane & 1 and sums[lane] < stage_threshold:
                    alive &= ~(1 << lane)
                    exits[lane] = stage
                sums[lane] = 0
            stage += 1
            if alive == 0 or cascade_last:
                break
    return alive, depth, exits


def window_valid(tile, i, j):
    level, tile_x, tile_y = tile
    return (i < TILE_STEP and j < TILE_STEP
            and TILE_STEP * tile_x + i <= LEVEL_WIDTH[level] - WINDOW
            and TILE_STEP * tile_y + j <= LEVEL_HEIGHT[level] - WINDOW)


def group_mask(tile, row, column):
    mask = 0
    for lane in range(LANES):
        if window_valid(tile, column + lane, row):
            mask |= 1 << lane
    return mask


def tile_groups(tile):
    """Groups of a tile in dispatch order: (row, column, mask)."""
    groups = []
    for row in range(TILE_STEP):
        for column in range(0, TILE_STEP, LANES):
            mask = group_mask(tile, row, column)
            if mask:
                groups.append((row, column, mask))
    return groups


def tile_hit_map(features, integral, squared, tile):
    """Hit map (bit 16*j + i), group depths in dispatch order, exit stages."""
    hits = 0
    depths = []
    exits = []
    for row, column, mask in tile_groups(tile):
        alive, depth, lane_exits = group_cascade(features, integral, squared, row, column, mask)
        depths.append(depth)
        for lane in range(LANES):
            if mask >> lane & 1:
                exits.append(lane_exits[lane])
        hits |= alive << (TILE_STEP * row + column)
    return hits, depths, exits
