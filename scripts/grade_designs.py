#!/usr/bin/env python3
# ============================================================================
# grade_designs.py
# Design descriptions of the 1,074.21875 MHz grade, from those of the default
# grade
# ============================================================================
#
# Each level's designs/LEVEL.json describes the 976.5625 MHz grade. The
# 1,074.21875 MHz grade has the same RTL, bench and macros, and differs only
# in its clock: designs/LEVEL_1074.json is generated from designs/LEVEL.json
# with the clock's period_ns and target_ns set to the grade's period, so that
# the bench, the gate simulation and the power window run at that period.
# The generated files are committed; --check fails when one differs from
# what this script would write, or is missing.

import json
import pathlib
import sys

GRADES = {"1074": 0.9309}
LEVELS = ("book_lane", "dispatch_reorder", "ledger_top")


def generated(root, level, grade):
    design = json.loads((root / "designs" / f"{level}.json").read_text())
    if len(design["clocks"]) != 1:
        raise SystemExit(f"grade_designs: {level}: expected one clock, found {len(design['clocks'])}")
    design["clocks"][0]["period_ns"] = GRADES[grade]
    design["clocks"][0]["target_ns"] = GRADES[grade]
    return json.dumps(design, indent=2) + "\n"


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    check = sys.argv[1:] == ["--check"]
    if sys.argv[1:] not in ([], ["--check"]):
        raise SystemExit("usage: grade_designs.py [--check]")
    differ = []
    for grade in GRADES:
        for level in LEVELS:
            path = root / "designs" / f"{level}_{grade}.json"
            text = generated(root, level, grade)
            if check:
                if not path.exists() or path.read_text() != text:
                    differ.append(str(path.relative_to(root)))
            else:
                path.write_text(text)
                print(f"grade_designs: wrote {path.relative_to(root)}")
    if check:
        for path in differ:
            print(f"grade_designs: FAIL {path} differs from its generated text")
        print(f"grade_designs: {'FAIL' if differ else 'PASS'} {len(differ)} of "
              f"{len(GRADES) * len(LEVELS)} grade descriptions differ")
        sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
