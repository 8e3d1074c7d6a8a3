#!/usr/bin/env python3
# ============================================================================
# patched_design.py
# Design description of a metal-only change's patched RTL
# ============================================================================

import json
import pathlib
import sys

if len(sys.argv) < 4:
    sys.exit("usage: patched_design.py DESIGN.json SOURCE_FOLDER COPIED_FOLDER...")

design_file, source, copied = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.loads(pathlib.Path(design_file).read_text())


# A file of a copied folder is read from the patched copy, which must hold
# it. Every other file, such as the specification or the constraints,
# keeps its path.
def patched(path):
    if path.split("/", 1)[0] not in copied:
        return path
    moved = f"{source}/{path}"
    if not pathlib.Path(moved).exists():
        sys.exit(f"patched_design: {design_file} names {path}, which {source} does not hold")
    return moved


moved = 0
for key in ("files", "inc"):
    design[key] = [patched(path) for path in design[key]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [patched(path) for path in design["bench"][key]]
if design.get("model"):
    design["model"] = patched(design["model"])

for path in design["files"] + design["bench"]["files"]:
    moved += path.startswith(f"{source}/")
if moved == 0:
    sys.exit(f"patched_design: no file of {design_file} lies in {' '.join(copied)}")

print(json.dumps(design, indent=2))
