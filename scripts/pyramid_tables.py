#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pyramid_tables.py    Pyramid tables of rtl/stp_pkg.sv
# ----------------------------------------------------------------------
#
# Prints the level tables of the package. With --check FILE it exits
# nonzero when the tables in FILE differ from the computed ones.

import math
import re
import sys

LEVELS = 22


def tables():
    width = [math.floor(320 / 1.1 ** level) for level in range(LEVELS)]
    height = [math.floor(180 / 1.1 ** level) for level in range(LEVELS)]
    stride = [(value + 15) // 16 * 16 for value in width]
    offset = [0]
    for level in range(LEVELS - 1):
        offset.append(offset[-1] + stride[level] * height[level])
    tiles_x = [math.ceil((value - 23) / 16) for value in width]
    tiles_y = [math.ceil((value - 23) / 16) for value in height]
    scale = [round(192 * 1.1 ** level) for level in range(LEVELS)]
    return [
        ("LEVEL_WIDTH", 9, width),
        ("LEVEL_HEIGHT", 8, height),
        ("LEVEL_STRIDE", 9, stride),
        ("LEVEL_OFFSET", 20, offset),
        ("LEVEL_TILES_X", 5, tiles_x),
        ("LEVEL_TILES_Y", 4, tiles_y),
        ("LEVEL_SCALE", 11, scale),
    ]


def render(name, bits, values):
    rows = []
    for start in range(0, LEVELS, 6):
        rows.append("    " + ", ".join("%d'd%d" % (bits, value) for value in values[start:start + 6]))
    return "  localparam logic [%d:0] %s [LEVELS] = '{\n%s\n  };\n" % (bits - 1, name, ",\n".join(rows))


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--check":
        text = open(sys.argv[2]).read()
        failed = False
        for name, bits, values in tables():
            if render(name, bits, values) not in text:
                print("pyramid_tables: %s differs from the computed table" % name)
                failed = True
        print("pyramid_tables: %s" % ("FAIL" if failed else "PASS"))
        sys.exit(1 if failed else 0)
    for name, bits, values in tables():
        print(render(name, bits, values))


if __name__ == "__main__":
    main()
