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
# with the clock's target_ns set to the grade's period of 0.9309 ns, and its
# period_ns, at which the bench, the gate simulation and the power runs work,
# set to 0.930 ns. The benches time their clock in picoseconds, and the SRAM
# models count an access's cycles from its duration, so a half period of
# 465.45 ps rounded and the DR's count came out one short after 274 cycles.
# 0.930 ns is the nearest period with a whole half in picoseconds, and it is
# 0.1% faster than the grade.
# The generated files are committed; --check fails when one differs from
# what this script would write, or is missing.

import json
import pathlib
import sys

GRADES = {"1074": {"period_ns": 0.93, "target_ns": 0.9309}}
LEVELS = ("book_lane", "dispatch_reorder", "ledger_top")


def generated(root, level, grade):
    design = json.loads((root / "designs" / f"{level}.json").read_text())
    if len(design["clocks"]) != 1:
        raise SystemExit(f"grade_designs: {level}: expected one clock, found {len(design['clocks'])}")
    design["clocks"][0].update(GRADES[grade])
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
