#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_reference_classifier.py    Reference 20-stage cascade as classifier text
# ----------------------------------------------------------------------
#
# The features come from face-part prototypes with small shifts and from
# plain random Haar prototypes. Each stage is fitted by boosting decision
# stumps on the windows of the reference pyramid: the faces at their
# detection level (and shifted by one pixel) are the positives, every other
# surviving window is a negative. A stage threshold keeps a set share of the
# surviving windows, but never more than the lowest stage sum of a face, so
# every face passes all stages.

import argparse
import bisect
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import classifier_compiler as compiler
import make_reference_pyramid as scene
import reference_model as model

STAGE_SIZES = (3, 5, 8, 11, 14, 17, 20, 22, 24, 26, 28, 30, 32, 34, 36, 38, 40, 41, 41, 42)
STAGE_KEEP = (0.45, 0.45, 0.5) + (0.5,) * 17
CANDIDATES = 10
SELECTION_WINDOWS = 1200
HARD_NEGATIVES = 400
LEAF_SCALE = 128
LEAF_MAX = 600
SEED = 2016

TYPE_NAMES = {value: name for name, value in compiler.TYPE_NAMES.items()}

# Name, type, x, y, w, h, weights (window coordinates of the canonical face)
PROTOTYPES = (
    ("eye band over cheeks", 1, 4, 8, 16, 4, (-1, 1)),
    ("bright bridge between eyes", 2, 6, 8, 4, 4, (-1, 2, -1)),
    ("forehead over brows", 1, 5, 4, 14, 3, (1, -1)),
    ("eye band between forehead and cheeks", 3, 4, 5, 16, 3, (1, -2, 1)),
    ("left eye in its socket", 4, 2, 7, 4, 2, (1, -8)),
    ("right eye in its socket", 4, 10, 7, 4, 2, (1, -8)),
    ("mouth between lip and chin", 3, 8, 16, 8, 2, (1, -2, 1)),
    ("nose over mouth", 1, 8, 14, 8, 3, (1, -1)),
    ("nose column between cheeks", 2, 8, 9, 3, 6, (-1, 2, -1)),
    ("left eye beside bridge", 0, 5, 8, 4, 4, (-1, 1)),
    ("bridge beside right eye", 0, 9, 8, 4, 4, (1, -1)),
    ("hair over forehead", 1, 6, 1, 12, 3, (-1, 1)),
    ("mouth within the lower face", 4, 0, 16, 8, 2, (1, -8)),
    ("cheeks beside the nose", 2, 4, 11, 5, 5, (1, -1, 1)),
)

PLAIN_WEIGHTS = {0: (1, -1), 1: (1, -1), 2: (1, -2, 1), 3: (1, -2, 1), 4: (1, -8)}


# ----------------------------------------------------------------------
# Windows of the reference pyramid
# ----------------------------------------------------------------------

class Windows:
    """Every window of a full pass, with exact level-wide integrals."""

    def __init__(self, pyramid):
        self.integrals = []
        self.level = []
        self.origin = []
        self.variance = []
        for level in range(model.LEVELS):
            width = model.LEVEL_WIDTH[level]
            height = model.LEVEL_HEIGHT[level]
            row = width + 1
            integral = [0] * (row * (height + 1))
            squared = [0] * (row * (height + 1))
            base = model.level_offset(level)
            stride = model.level_stride(level)
            for y in range(height):
                pixels = pyramid[base + y * stride:base + y * stride + width]
                running = 0
                running_squares = 0
                for x, pixel in enumerate(pixels):
                    running += pixel
                    running_squares += pixel * pixel
                    integral[(y + 1) * row + x + 1] = integral[y * row + x + 1] + running
                    squared[(y + 1) * row + x + 1] = squared[y * row + x + 1] + running_squares
            self.integrals.append(integral)
            span = model.WINDOW * row
            for y in range(height - model.WINDOW + 1):
                for x in range(width - model.WINDOW + 1):
                    origin = y * row + x
                    far = origin + span + model.WINDOW
                    total = (integral[far] - integral[origin + span] - integral[origin + model.WINDOW]
                             + integral[origin])
                    squares = (squared[far] - squared[origin + span] - squared[origin + model.WINDOW]
                               + squared[origin])
                    self.level.append(level)
                    self.origin.append(origin)
                    self.variance.append(model.WINDOW * model.WINDOW * squares - total * total)
        self.root = [math.sqrt(value) for value in self.variance]

    def index(self, level, x, y):
        first = sum(model.level_windows(lower) for lower in range(level))
        return first + y * (model.LEVEL_WIDTH[level] - model.WINDOW + 1) + x

    def values(self, corners, indices):
        offsets = []
        for level in range(model.LEVELS):
            row = model.LEVEL_WIDTH[level] + 1
            offsets.append([(y * row + x, coefficient) for x, y, coefficient in corners])
        result = []
        for index in indices:
            integral = self.integrals[self.level[index]]
            origin = self.origin[index]
            result.append(sum(coefficient * integral[origin + offset]
                              for offset, coefficient in offsets[self.level[index]]))
        return result

    def ratio(self, value, index):
        if self.variance[index] == 0:
            return -math.inf if value < 0 else math.inf
        return 256.0 * value / self.root[index]


def face_windows(windows):
    """Faces at their detection level, shifted by up to two pixels, and
    centred on the neighbouring levels, shifted by up to one pixel."""
    positives = []
    for level, x, y, _, _ in scene.FACES:
        for step, reach in ((-1, 1), (0, 2), (1, 1)):
            other = level + step
            if not 0 <= other < model.LEVELS:
                continue
            scale = 1.1 ** -step
            centre_x = int(round((x + 12) * scale - 12))
            centre_y = int(round((y + 12) * scale - 12))
            for dy in range(-reach, reach + 1):
                for dx in range(-reach, reach + 1):
                    if 0 <= centre_x + dx <= model.LEVEL_WIDTH[other] - model.WINDOW and \
                       0 <= centre_y + dy <= model.LEVEL_HEIGHT[other] - model.WINDOW:
                        positives.append(windows.index(other, centre_x + dx, centre_y + dy))
    return sorted(set(positives))


# ----------------------------------------------------------------------
# Candidate features
# ----------------------------------------------------------------------

def pick(rng, low, high):
    return low + int(rng.random() * (high - low + 1))


def valid(fields):
    across, down, _ = compiler.TYPE_SHAPE[fields["type"]]
    if fields["x"] < 0 or fields["y"] < 0 or fields["w"] < 1 or fields["h"] < 1:
        return False
    if fields["x"] + across * fields["w"] > model.WINDOW or fields["y"] + down * fields["h"] > model.WINDOW:
        return False
    return compiler.LUMA_MAX * compiler.weighted_area(fields) < compiler.WRAP_LIMIT


def shaped(kind, x, y, w, h, weights):
    padded = tuple(weights) + (0,)
    return {"type": kind, "x": x, "y": y, "w": w, "h": h,
            "w0": padded[0], "w1": padded[1], "w2": padded[2]}


def candidate(rng, stage):
    jitter = 1 if stage < 6 else 2
    if rng.random() < (0.9 if stage < 4 else 0.6):
        name, kind, x, y, w, h, weights = PROTOTYPES[pick(rng, 0, len(PROTOTYPES) - 1)]
        fields = shaped(kind, x + pick(rng, -jitter, jitter), y + pick(rng, -jitter, jitter),
                        w + pick(rng, -1, 1), h + pick(rng, -1, 1), weights)
        return name, fields
    kind = pick(rng, 0, 4)
    across, down, _ = compiler.TYPE_SHAPE[kind]
    w = pick(rng, 1, max(1, 12 // across))
    h = pick(rng, 1, max(1, 12 // down))
    fields = shaped(kind, pick(rng, 0, model.WINDOW - across * w), pick(rng, 0, model.WINDOW - down * h),
                    w, h, PLAIN_WEIGHTS[kind])
    return "plain", fields


# ----------------------------------------------------------------------
# Boosting of one stage
# ----------------------------------------------------------------------

def best_stump(ratios, labels, weights):
    """Integer threshold with the lowest Real AdaBoost Z, and that Z."""
    positive = sorted((ratio, weight) for ratio, label, weight in zip(ratios, labels, weights) if label)
    negative = sorted((ratio, weight) for ratio, label, weight in zip(ratios, labels, weights) if not label)
    positive_keys = [ratio for ratio, _ in positive]
    negative_keys = [ratio for ratio, _ in negative]
    positive_sums = [0.0]
    for _, weight in positive:
        positive_sums.append(positive_sums[-1] + weight)
    negative_sums = [0.0]
    for _, weight in negative:
        negative_sums.append(negative_sums[-1] + weight)

    thresholds = set()
    for keys in (positive_keys, negative_keys):
        for step in range(1, 48):
            value = keys[len(keys) * step // 48]
            if math.isfinite(value):
                thresholds.add(max(-2047, min(2047, int(math.ceil(value)))))

    best = (math.inf, 0)
    for threshold in sorted(thresholds):
        positive_left = positive_sums[bisect.bisect_left(positive_keys, threshold)]
        negative_left = negative_sums[bisect.bisect_left(negative_keys, threshold)]
        positive_right = positive_sums[-1] - positive_left
        negative_right = negative_sums[-1] - negative_left
        z = math.sqrt(positive_left * negative_left) + math.sqrt(positive_right * negative_right)
        if z < best[0]:
            best = (z, threshold)
    return best


def leaf(positive, negative):
    value = 0.5 * math.log((positive + 1e-4) / (negative + 1e-4))
    return max(-LEAF_MAX, min(LEAF_MAX, int(round(LEAF_SCALE * value))))


def sides(windows, values, indices, threshold):
    square = threshold * abs(threshold)
    return [(value * abs(value)) << 16 < square * windows.variance[index]
            for value, index in zip(values, indices)]


def fit_stage(windows, rng, stage, size, sample, labels, used):
    weights = [0.5 / labels.count(True) if label else 0.5 / labels.count(False) for label in labels]
    features = []
    while len(features) < size:
        best = None
        for _ in range(CANDIDATES):
            name, fields = candidate(rng, stage)
            key = tuple(sorted(fields.items()))
            if not valid(fields) or key in used:
                continue
            corners = model.feature_corners(fields)
            values = windows.values(corners, sample)
            ratios = [windows.ratio(value, index) for value, index in zip(values, sample)]
            z, threshold = best_stump(ratios, labels, weights)
            if best is None or z < best[0]:
                best = (z, threshold, name, fields, key, values)
        if best is None:
            continue
        _, threshold, name, fields, key, values = best
        used.add(key)

        left = sides(windows, values, sample, threshold)
        totals = {(side, label): 0.0 for side in (True, False) for label in (True, False)}
        for side, label, weight in zip(left, labels, weights):
            totals[(side, label)] += weight
        leaves = {side: leaf(totals[(side, True)], totals[(side, False)]) for side in (True, False)}
        fields = dict(fields, t=threshold, left=leaves[True], right=leaves[False])
        features.append((name, fields))

        weights = [weight * math.exp((-1 if label else 1) * leaves[side] / LEAF_SCALE)
                   for weight, label, side in zip(weights, labels, left)]
        total = sum(weights)
        weights = [weight / total for weight in weights]
    return features


def stage_sums(windows, features, indices):
    sums = [0] * len(indices)
    for _, fields in features:
        values = windows.values(model.feature_corners(fields), indices)
        for position, side in enumerate(sides(windows, values, indices, fields["t"])):
            sums[position] += fields["left"] if side else fields["right"]
    return sums


# ----------------------------------------------------------------------
# Cascade
# ----------------------------------------------------------------------

def stage_threshold(sums, target, face_minimum):
    """Stage sum, at most the faces' lowest, that keeps a share nearest the target."""
    ordered = sorted(sums)
    best = None
    for value in sorted(set(ordered)):
        if value > face_minimum:
            break
        share = (len(ordered) - bisect.bisect_left(ordered, value)) / len(ordered)
        if best is None or abs(share - target) < best[0]:
            best = (abs(share - target), value)
    return best[1]


def build(windows, report):
    rng = random.Random(SEED)
    positives = face_windows(windows)
    positive_set = set(positives)
    survivors = list(range(len(windows.level)))
    rejected = []
    used = set()
    stages = []
    report.write("%d face windows\n" % len(positives))
    report.write("stage  features  windows in  kept     face minimum  threshold\n")
    for stage, size in enumerate(STAGE_SIZES):

        # Late stages see few negatives, so the latest rejected windows are added
        negatives = [index for index in survivors if index not in positive_set]
        if len(negatives) < HARD_NEGATIVES:
            negatives += rejected[-(HARD_NEGATIVES - len(negatives)):]
        step = max(1, len(negatives) // SELECTION_WINDOWS)
        sample = positives + negatives[::step][:SELECTION_WINDOWS]
        labels = [True] * len(positives) + [False] * (len(sample) - len(positives))
        features = fit_stage(windows, rng, stage, size, sample, labels, used)

        sums = stage_sums(windows, features, survivors)
        face_minimum = min(total for total, index in zip(sums, survivors) if index in positive_set)
        threshold = stage_threshold(sums, STAGE_KEEP[stage], face_minimum)
        kept = [index for total, index in zip(sums, survivors) if total >= threshold]
        rejected += [index for total, index in zip(sums, survivors) if total < threshold]
        report.write("%-5d  %-8d  %-10d  %-7d  %-12d  %d\n"
                     % (stage + 1, size, len(survivors), len(kept), face_minimum, threshold))
        stages.append((threshold, features))
        survivors = kept
    return stages


def write_text(path, stages):
    with open(path, "w") as handle:
        handle.write("# reference_classifier.txt    generated by scripts/make_reference_classifier.py\n")
        handle.write("#\n")
        handle.write("# Compiled by scripts/classifier_compiler.py. A feature goes left when\n")
        handle.write("# f < (t / 256) sqrt(V), with V = 576 Q - S^2 of the window. Leaves and\n")
        handle.write("# stage thresholds are boosting scores times %d.\n" % LEAF_SCALE)
        for stage, (threshold, features) in enumerate(stages, 1):
            handle.write("\nstage %d threshold %d\n" % (stage, threshold))
            for name, fields in features:
                weights = [fields["w0"], fields["w1"], fields["w2"]][:compiler.TYPE_SHAPE[fields["type"]][2]]
                handle.write("  %-7s x %-2d y %-2d w %-2d h %-2d  weights %-9s  t %-5d  left %-4d  right %-4d  # %s\n"
                             % (TYPE_NAMES[fields["type"]], fields["x"], fields["y"], fields["w"], fields["h"],
                                " ".join("%d" % weight for weight in weights), fields["t"],
                                fields["left"], fields["right"], name))


def main():
    parser = argparse.ArgumentParser(description="Write the reference classifier text.")
    parser.add_argument("--pyramid", default="tests/cases/reference_pyramid.hex")
    parser.add_argument("--out", default="tests/cases/reference_classifier.txt")
    arguments = parser.parse_args()

    windows = Windows(model.read_pyramid(arguments.pyramid))
    stages = build(windows, sys.stdout)
    write_text(arguments.out, stages)


if __name__ == "__main__":
    main()
