#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_classifier_compiler.py    Wrap check and reference build of the compiler
# ----------------------------------------------------------------------

import filecmp
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMPILER = os.path.join(ROOT, "scripts", "classifier_compiler.py")
CASES = os.path.join(ROOT, "tests", "cases")

# 255 x 513 = 130,815 fits in 17 bits, 255 x 520 = 132,600 does not
NEAR_LIMIT = """\
stage 1 threshold 0
  edge-x  x 0 y 0 w 9 h 19  weights 1 -2  t 10 left -5 right 5
"""

WRAPPING = """\
stage 1 threshold 0
  edge-x  x 0 y 0 w 5 h 13  weights 4 -4  t 10 left -5 right 5
"""


def compile_text(folder, name, text):
    source = os.path.join(folder, name + ".txt")
    with open(source, "w") as handle:
        handle.write(text)
    return compile_file(folder, source)


def compile_file(folder, source):
    stem = os.path.join(folder, os.path.splitext(os.path.basename(source))[0])
    result = subprocess.run([sys.executable, COMPILER, source, "--hex", stem + ".hex",
                             "--words", stem + "_words.hex"], capture_output=True, text=True)
    return result, stem


def main():
    failures = []
    with tempfile.TemporaryDirectory() as folder:

        # Feature at the wrap limit
        result, stem = compile_text(folder, "near_limit", NEAR_LIMIT)
        if result.returncode != 0 or not os.path.exists(stem + ".hex"):
            failures.append("a feature with 255 x area 130,815 was refused: " + result.stderr.strip())

        # Feature that can wrap
        result, stem = compile_text(folder, "wrapping", WRAPPING)
        if result.returncode == 0:
            failures.append("a feature with 255 x area 132,600 was accepted")
        if "can wrap" not in result.stderr:
            failures.append("no wrap error printed: " + result.stderr.strip())
        if os.path.exists(stem + ".hex") or os.path.exists(stem + "_words.hex"):
            failures.append("output written for a refused classifier")

        # Reference classifier, against the committed words
        result, stem = compile_file(folder, os.path.join(CASES, "reference_classifier.txt"))
        if result.returncode != 0:
            failures.append("reference classifier refused: " + result.stderr.strip())
        else:
            for suffix in (".hex", "_words.hex"):
                committed = os.path.join(CASES, "reference_classifier" + suffix)
                if not filecmp.cmp(stem + suffix, committed, shallow=False):
                    failures.append("reference_classifier%s differs from a fresh compile" % suffix)

    for failure in failures:
        print("test_classifier_compiler: FAIL: %s" % failure)
    print("test_classifier_compiler: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
