# ============================================================================
# gds_names.py
# Partition GDS with via cells of its own names
# ============================================================================

import sys

import klayout.db as db

# The stream of each level names its DEF vias VIA_<name>, and the power grid
# generator gives equal names to vias of different enclosures in different
# levels. KLayout merges cells of one name when the top reads the partitions'
# GDS, so a partition would be drawn with another level's vias. Each
# partition's via cells therefore carry the level's name.

source, target, level = sys.argv[1:4]

layout = db.Layout()
layout.read(source)

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    sys.exit(f"gds_names: {source} has top cells {tops}, not {level}")

renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{level}_{cell.name}"
        renamed += 1

if renamed == 0:
    sys.exit(f"gds_names: {source} has no via cell")

names = [cell.name for cell in layout.each_cell()]
if len(names) != len(set(names)):
    sys.exit(f"gds_names: {target} would hold two cells of one name")

layout.write(target)
print(f"gds_names: {renamed} via cells of {level} renamed into {target}")
