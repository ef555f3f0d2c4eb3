#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_files.py    RTL file list of a design JSON, for synthesis
# ----------------------------------------------------------------------

import glob
import json
import pathlib
import sys

design = pathlib.Path(sys.argv[1]).resolve()
root = design.parent.parent
files = []
for pattern in json.loads(design.read_text())["files"]:
    matches = sorted(glob.glob(str(root / pattern)))
    if not matches:
        sys.exit(f"design_files: {pattern} matches no file")
    files += [match for match in matches if match not in files]
print(" ".join(files))
