#!/usr/bin/env python3
# ----------------------------------------------------------------------
# classifier_compiler.py    Classifier text to feature words and writes
# ----------------------------------------------------------------------

import argparse
import os
import sys

FEATURES = 512
WINDOW = 24
WRAP_LIMIT = 1 << 17
LUMA_MAX = 255

TYPE_NAMES = {"edge-x": 0, "edge-y": 1, "line-x": 2, "line-y": 3, "centre": 4}

# Rectangles across and down, and weights, of each type
TYPE_SHAPE = {0: (2, 1, 2), 1: (1, 2, 2), 2: (3, 1, 3), 3: (1, 3, 3), 4: (3, 3, 2)}

# Field, low bit, width, signed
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

SCALAR_KEYS = ("x", "y", "w", "h", "t", "left", "right")


class ClassifierError(Exception):
    pass


# ----------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------

def parse_integer(token, where):
    try:
        return int(token, 10)
    except ValueError:
        raise ClassifierError("%s: '%s' is not an integer" % (where, token))


def parse_feature(tokens, where):
    head = tokens[0]
    if head in TYPE_NAMES:
        kind = TYPE_NAMES[head]
    elif head.lstrip("-").isdigit():
        kind = int(head)
        if not 0 <= kind <= 4:
            raise ClassifierError("%s: feature type %d is not valid (0 to 4)" % (where, kind))
    else:
        raise ClassifierError("%s: unknown feature type '%s'" % (where, head))

    fields = {"type": kind, "line": where}
    position = 1
    while position < len(tokens):
        key = tokens[position]
        position += 1
        if key in fields:
            raise ClassifierError("%s: '%s' given twice" % (where, key))
        if key in SCALAR_KEYS:
            if position >= len(tokens):
                raise ClassifierError("%s: '%s' has no value" % (where, key))
            fields[key] = parse_integer(tokens[position], where)
            position += 1
        elif key == "weights":
            weights = []
            while position < len(tokens) and tokens[position].lstrip("+-").isdigit():
                weights.append(parse_integer(tokens[position], where))
                position += 1
            fields[key] = weights
        else:
            raise ClassifierError("%s: unknown key '%s'" % (where, key))

    missing = [key for key in SCALAR_KEYS + ("weights",) if key not in fields]
    if missing:
        raise ClassifierError("%s: missing %s" % (where, ", ".join(missing)))
    count = TYPE_SHAPE[kind][2]
    if len(fields["weights"]) != count:
        raise ClassifierError("%s: %s takes %d weights, %d given"
                              % (where, head, count, len(fields["weights"])))
    weights = fields.pop("weights") + [0]
    fields["w0"], fields["w1"], fields["w2"] = weights[:3]
    return fields


def parse(path):
    stages = []
    errors = []
    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (path, number)
        tokens = line.split("#")[0].split()
        if not tokens:
            continue
        try:
            if tokens[0] == "stage":
                if len(tokens) != 4 or tokens[2] != "threshold":
                    raise ClassifierError("%s: expected 'stage N threshold T'" % where)
                index = parse_integer(tokens[1], where)
                if index != len(stages) + 1:
                    raise ClassifierError("%s: stage %d follows stage %d" % (where, index, len(stages)))
                stages.append({"threshold": parse_integer(tokens[3], where), "line": where,
                               "features": []})
            elif not stages:
                raise ClassifierError("%s: feature before the first stage" % where)
            else:
                stages[-1]["features"].append(parse_feature(tokens, where))
        except ClassifierError as error:
            errors.append(str(error))
    return stages, errors


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def weighted_area(fields):
    """Weighted area in disjoint form, so 255 times it bounds |f|."""
    area = fields["w"] * fields["h"]
    if fields["type"] == 4:
        return abs(fields["w0"]) * 8 * area + abs(fields["w0"] + fields["w1"]) * area
    return (abs(fields["w0"]) + abs(fields["w1"]) + abs(fields["w2"])) * area


def check_range(errors, where, name, value, low, high):
    if not low <= value <= high:
        errors.append("%s: %s %d out of range (%d to %d)" % (where, name, value, low, high))
        return False
    return True


def check_feature(fields, errors):
    where = fields["line"]
    across, down, _ = TYPE_SHAPE[fields["type"]]
    fits = True
    fits &= check_range(errors, where, "x", fields["x"], 0, WINDOW - 1)
    fits &= check_range(errors, where, "y", fields["y"], 0, WINDOW - 1)
    fits &= check_range(errors, where, "w", fields["w"], 1, WINDOW)
    fits &= check_range(errors, where, "h", fields["h"], 1, WINDOW)
    for name in ("w0", "w1", "w2"):
        check_range(errors, where, name, fields[name], -8, 7)
    check_range(errors, where, "t", fields["t"], -2048, 2047)
    check_range(errors, where, "left", fields["left"], -2048, 2047)
    check_range(errors, where, "right", fields["right"], -2048, 2047)
    if not fits:
        return

    if fields["x"] + across * fields["w"] > WINDOW or fields["y"] + down * fields["h"] > WINDOW:
        errors.append("%s: rectangles reach (%d, %d), outside the %d x %d window"
                      % (where, fields["x"] + across * fields["w"], fields["y"] + down * fields["h"],
                         WINDOW, WINDOW))

    bound = LUMA_MAX * weighted_area(fields)
    if bound >= WRAP_LIMIT:
        errors.append("%s: feature can wrap: 255 x weighted area %d = %d is not below 2^17 (%d)"
                      % (where, weighted_area(fields), bound, WRAP_LIMIT))


def check_stage(stage, errors):
    where = stage["line"]
    features = stage["features"]
    if not features:
        errors.append("%s: stage has no feature" % where)
        return
    check_range(errors, where, "stage threshold", stage["threshold"], -32768, 32767)
    lowest = sum(min(fields["left"], fields["right"]) for fields in features)
    highest = sum(max(fields["left"], fields["right"]) for fields in features)
    if lowest < -32768 or highest > 32767:
        errors.append("%s: stage sum can reach %d to %d, outside 16-bit signed"
                      % (where, lowest, highest))


def check(stages, errors):
    if not stages:
        errors.append("no stage found")
    for stage in stages:
        check_stage(stage, errors)
        for fields in stage["features"]:
            check_feature(fields, errors)
    total = sum(len(stage["features"]) for stage in stages)
    if total > FEATURES:
        errors.append("%d features, at most %d fit the feature store" % (total, FEATURES))


# ----------------------------------------------------------------------
# Encoder and writers
# ----------------------------------------------------------------------

def encode(fields):
    word = 0
    for name, low, bits, _ in FIELDS:
        word |= (fields.get(name, 0) & ((1 << bits) - 1)) << low
    return word


def feature_words(stages):
    words = []
    for index, stage in enumerate(stages):
        for position, fields in enumerate(stage["features"]):
            fields = dict(fields)
            if position == len(stage["features"]) - 1:
                fields["stage_last"] = 1
                fields["stage_threshold"] = stage["threshold"]
                fields["cascade_last"] = int(index == len(stages) - 1)
            words.append(encode(fields))
    return words + [0] * (FEATURES - len(words))


def write_outputs(words, source, hex_path, words_path):
    origin = "generated by scripts/classifier_compiler.py from %s" % os.path.basename(source)
    with open(hex_path, "w") as handle:
        handle.write("// %s    %s\n" % (os.path.basename(hex_path), origin))
        handle.write("// feature n on line n, 128 bits\n")
        for word in words:
            handle.write("%032x\n" % word)
    with open(words_path, "w") as handle:
        handle.write("// %s    %s\n" % (os.path.basename(words_path), origin))
        handle.write("// CLS_DATA write 4n+k carries bits 32k+31:32k of feature n\n")
        for word in words:
            for part in range(4):
                handle.write("%08x\n" % (word >> (32 * part) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser(description="Check a classifier description and write its feature words.")
    parser.add_argument("source", help="classifier text")
    parser.add_argument("--hex", help="512 feature words of 128 bits (default: SOURCE with .hex)")
    parser.add_argument("--words", help="2048 register writes of 32 bits (default: SOURCE with _words.hex)")
    arguments = parser.parse_args()

    stem = os.path.splitext(arguments.source)[0]
    hex_path = arguments.hex or stem + ".hex"
    words_path = arguments.words or stem + "_words.hex"

    try:
        stages, errors = parse(arguments.source)
    except OSError as error:
        print("classifier_compiler: %s" % error, file=sys.stderr)
        return 1
    check(stages, errors)
    if errors:
        for error in errors:
            print("classifier_compiler: %s" % error, file=sys.stderr)
        print("classifier_compiler: %d error(s), nothing written" % len(errors), file=sys.stderr)
        return 1

    words = feature_words(stages)
    write_outputs(words, arguments.source, hex_path, words_path)
    total = sum(len(stage["features"]) for stage in stages)
    print("classifier_compiler: %d stages, %d features, wrote %s and %s"
          % (len(stages), total, hex_path, words_path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
