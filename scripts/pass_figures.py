#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pass_figures.py    Group depths and pass time of the reference pass
# ----------------------------------------------------------------------

import argparse
import os
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import reference_model as model

BUDGET_CYCLES = 8750000
STAGES = 20


# ----------------------------------------------------------------------
# Pass
# ----------------------------------------------------------------------

def run_pass(pyramid, features):
    levels = []
    exits = [0] * (STAGES + 1)
    for level in range(model.LEVELS):
        figures = {"level": level, "tiles": 0, "windows": 0, "groups": 0, "hits": 0, "depth": 0}
        for tile in model.pass_tiles(level, level):
            integral, squared = model.tile_entries(pyramid, tile)
            hits, depths, lane_exits = model.tile_hit_map(features, integral, squared, tile)
            figures["tiles"] += 1
            figures["windows"] += len(lane_exits)
            figures["groups"] += len(depths)
            figures["hits"] += bin(hits).count("1")
            figures["depth"] += sum(depths)
            for stage in lane_exits:
                exits[stage] += 1
        levels.append(figures)
    return levels, exits


# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def level_table(levels):
    header = ("Level", "Size", "Tiles", "Windows", "Groups", "Hits", "Mean depth", "Lane-features")
    rows = []
    for figures in levels:
        level = figures["level"]
        rows.append((level, "%d x %d" % (model.LEVEL_WIDTH[level], model.LEVEL_HEIGHT[level]),
                     figures["tiles"], "{:,}".format(figures["windows"]), "{:,}".format(figures["groups"]),
                     figures["hits"], "%.2f" % (figures["depth"] / figures["groups"]),
                     "{:,}".format(model.LANES * figures["depth"])))
    total = {key: sum(figures[key] for figures in levels)
             for key in ("tiles", "windows", "groups", "hits", "depth")}
    rows.append(("all", "", total["tiles"], "{:,}".format(total["windows"]), "{:,}".format(total["groups"]),
                 total["hits"], "%.2f" % (total["depth"] / total["groups"]),
                 "{:,}".format(model.LANES * total["depth"])))
    return table(header, rows), total


def exit_table(exits):
    windows = sum(exits)
    header = ("Stage", "Windows leaving", "Share", "Cumulative")
    rows = []
    cumulative = 0
    for stage in range(1, STAGES + 1):
        cumulative += exits[stage]
        rows.append((stage, "{:,}".format(exits[stage]), "%.2f%%" % (100.0 * exits[stage] / windows),
                     "%.2f%%" % (100.0 * cumulative / windows)))
    rows.append(("hit", "{:,}".format(exits[0]), "%.2f%%" % (100.0 * exits[0] / windows), ""))
    return table(header, rows)


def summary_table(total, rate):
    lane_features = model.LANES * total["depth"]
    cycles = lane_features / rate
    header = ("Figure", "Value")
    rows = (
        ("tiles", "{:,}".format(total["tiles"])),
        ("windows", "{:,}".format(total["windows"])),
        ("groups (LANES = %d)" % model.LANES, "{:,}".format(total["groups"])),
        ("hits", "{:,}".format(total["hits"])),
        ("mean group depth (features)", "%.2f" % (total["depth"] / total["groups"])),
        ("lane-features", "{:,}".format(lane_features)),
        ("rate (lane-features per cycle)", "%.2f" % rate),
        ("pass time (cycles)", "{:,}".format(int(round(cycles)))),
        ("budget (cycles)", "{:,}".format(BUDGET_CYCLES)),
        ("share of budget", "%.1f%%" % (100.0 * cycles / BUDGET_CYCLES)),
    )
    return table(header, rows), cycles


# ----------------------------------------------------------------------
# Datasheet
# ----------------------------------------------------------------------

DOC_HEAD = """\
.. ----------------------------------------------------------------------
.. reference_pass.rst    Figures of the reference pass from the model
.. ----------------------------------------------------------------------

=========================================================
luneville-stp Skin-Tone Protection Block: Reference Pass
=========================================================

1 Workload
==========

The reference pass runs the reference classifier over every level of the
reference pyramid (levels 0 to 21) with LANES = %(lanes)d. Both inputs are
generated and committed in tests/cases, and the Reference Model datasheet
describes them. The figures follow from the model arithmetic alone. Groups
are formed and ordered as the dispatcher forms them, and every group runs in
lock step until all its valid lanes have exited or the cascade has ended.

The figures were produced by the following command::

    %(command)s

2 Levels
========

The table below gives the tiles, windows, groups and hits of each level, the
mean group depth in features and the lane-features (LANES times the depth of
every group).

%(levels)s

3 Early exit
============

The table below gives the stage at which the windows of the pass leave the
cascade. A hit is a window that passes all 20 stages.

%(exits)s

4 Pass time
===========

The pass time is the lane-feature count divided by the rate of the four
engines in lane-features per cycle. The rate is an input of the calculation
(``--rate``). Its default of 1.45 is the design estimate for LANES = 4 with
the allocator, and the rate measured by the workload run of the testbench
takes its place when the command is repeated with it. The budget is one
frame at 120 fps (8.75 million cycles). The table below gives the result.

%(summary)s
"""


def main():
    parser = argparse.ArgumentParser(description="Figures of the reference pass.")
    parser.add_argument("--pyramid", default="tests/cases/reference_pyramid.hex")
    parser.add_argument("--classifier", default="tests/cases/reference_classifier.hex")
    parser.add_argument("--rate", type=float, default=1.45, help="lane-features per cycle")
    parser.add_argument("--doc", help="write the Reference Pass datasheet to this file")
    arguments = parser.parse_args()

    pyramid = model.read_pyramid(arguments.pyramid)
    words = model.read_hex_words(arguments.classifier, 32)
    if len(words) != model.FEATURES:
        print("pass_figures: %s holds %d features, expected %d"
              % (arguments.classifier, len(words), model.FEATURES), file=sys.stderr)
        return 1
    features = model.compile_classifier(words)

    levels, exits = run_pass(pyramid, features)
    levels_text, total = level_table(levels)
    exits_text = exit_table(exits)
    summary_text, cycles = summary_table(total, arguments.rate)
    print(levels_text)
    print()
    print(exits_text)
    print()
    print(summary_text)

    if total["tiles"] != 976 or total["windows"] != 225739:
        print("pass_figures: %d tiles and %d windows, expected 976 and 225,739"
              % (total["tiles"], total["windows"]), file=sys.stderr)
        return 1

    if arguments.doc:
        command = "python3 scripts/pass_figures.py " + shlex.join(sys.argv[1:])
        with open(arguments.doc, "w") as handle:
            handle.write(DOC_HEAD % {"lanes": model.LANES, "command": command, "levels": levels_text,
                                     "exits": exits_text, "summary": summary_text})
    return 0 if cycles <= BUDGET_CYCLES else 1


if __name__ == "__main__":
    sys.exit(main())
