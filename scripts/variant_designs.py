#!/usr/bin/env python3
# ============================================================================
# variant_designs.py
# Design descriptions of the 1,074.21875 MHz grade and of the four-level
# derivative, from those of the released design
# ============================================================================
#
# Each level's designs/LEVEL.json describes the released design: three price
# levels per side at 976.5625 MHz. The other builds have the same RTL, bench
# and macros, and differ as follows.
#
# - designs/LEVEL_1074.json, the 1,074.21875 MHz grade (specification,
#   section 16): the clock's period_ns and target_ns are both the grade's
#   0.9309 ns. The benches delay each half period in steps of 1 ps, so their
#   clock edges fall every 465 ps, as at 0.930 ns, and the power windows
#   of signoff/LEVEL_1074.toml are placed on those edges.
# - designs/LEVEL_levels4.json, the four-level derivative (specification,
#   section 17): the file that sets the level count, rtl/levels/
#   ledger_levels3.sv, is replaced by rtl/levels/ledger_levels4.sv wherever
#   the RTL or the bench lists it.
#
# The generated files are committed; --check fails when one differs from
# what this script would write, or is missing.

import json
import pathlib
import sys

LEVELS = ("book_lane", "dispatch_reorder", "ledger_top")
LEVELS_FILE = "rtl/levels/ledger_levels3.sv"


def grade_1074(design):
    if len(design["clocks"]) != 1:
        raise SystemExit(f"variant_designs: {design['top']}: expected one clock, found {len(design['clocks'])}")
    design["clocks"][0].update({"period_ns": 0.9309, "target_ns": 0.9309})


def levels4(design):
    found = 0
    for table in (design, design["bench"]):
        if LEVELS_FILE in table["files"]:
            table["files"] = [name.replace("ledger_levels3", "ledger_levels4") for name in table["files"]]
            found += 1
    if not found:
        raise SystemExit(f"variant_designs: {design['top']}: {LEVELS_FILE} is not listed")


VARIANTS = {"1074": grade_1074, "levels4": levels4}


def generated(root, level, variant):
    design = json.loads((root / "designs" / f"{level}.json").read_text())
    VARIANTS[variant](design)
    return json.dumps(design, indent=2) + "\n"


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    check = sys.argv[1:] == ["--check"]
    if sys.argv[1:] not in ([], ["--check"]):
        raise SystemExit("usage: variant_designs.py [--check]")
    differ = []
    for variant in VARIANTS:
        for level in LEVELS:
            path = root / "designs" / f"{level}_{variant}.json"
            text = generated(root, level, variant)
            if check:
                if not path.exists() or path.read_text() != text:
                    differ.append(str(path.relative_to(root)))
            else:
                path.write_text(text)
                print(f"variant_designs: wrote {path.relative_to(root)}")
    if check:
        for path in differ:
            print(f"variant_designs: FAIL {path} differs from its generated text")
        print(f"variant_designs: {'FAIL' if differ else 'PASS'} {len(differ)} of "
              f"{len(VARIANTS) * len(LEVELS)} variant descriptions differ")
        sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
