#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_files.py    RTL file list of a design JSON, for synthesis
# ----------------------------------------------------------------------

import glob
import hashlib
import json
import pathlib
import sys

stamp = sys.argv[1] == "--stamp"
if stamp:
    sys.argv.pop(1)
design = pathlib.Path(sys.argv[1]).resolve()
root = design.parent.parent
files = []
for pattern in json.loads(design.read_text())["files"]:
    matches = sorted(glob.glob(str(root / pattern)))
    if not matches:
        sys.exit(f"design_files: {pattern} matches no file")
    files += [match for match in matches if match not in files]
if not stamp:
    print(" ".join(files))
    sys.exit(0)

# Content stamp of what synthesis reads: the top, the RTL files and any
# further files named, so that an edit of the bench's settings in the
# design file does not count
settings = json.loads(design.read_text())
print("top", settings["top"])
for name in files + sys.argv[2:]:
    path = pathlib.Path(name).resolve()
    print(hashlib.sha256(path.read_bytes()).hexdigest(), path.relative_to(root))
