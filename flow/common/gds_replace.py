# ============================================================================
# gds_replace.py
# Top GDS with one partition's layout replaced
# ============================================================================

import re
import sys

import klayout.db as db

source, level, partition_gds, target = sys.argv[1:5]

# ----------------------------------------------------------------------------
# Released top and the partition's new layout
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(source)
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    sys.exit(f"gds_replace: {source} has top cells {tops}, not one")
top = tops[0]
if not layout.has_cell(level):
    sys.exit(f"gds_replace: {source} holds no cell {level}")
instances = layout.cell(level).parent_cells()
extent = layout.cell(level).bbox()
placements = sum(1 for _ in layout.cell(top).each_inst() if _.cell.name == level)

partition = db.Layout()
partition.read(partition_gds)
partition_tops = [cell.name for cell in partition.top_cells()]
if partition_tops != [level]:
    sys.exit(f"gds_replace: {partition_gds} has top cells {partition_tops}, not {level}")
if partition.dbu != layout.dbu:
    sys.exit(f"gds_replace: {partition_gds} has a database unit of {partition.dbu}, {source} {layout.dbu}")
vias = [cell.name for cell in partition.each_cell() if cell.name.startswith("VIA_")]
if vias:
    sys.exit(f"gds_replace: {partition_gds} has via cells without the level's name, such as {vias[0]}")

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# A cell of the partition's file takes the place of the cell of that name,
# and child cells that only the old one used are dropped. The kit's cells
# come in again from the same kit.
options = db.LoadLayoutOptions()
options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
layout.read(partition_gds, options)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

errors = []
if [cell.name for cell in layout.top_cells()] != [top]:
    errors.append(f"top cells are {[cell.name for cell in layout.top_cells()]}")
if layout.cell(level).parent_cells() != instances:
    errors.append(f"{level} has {layout.cell(level).parent_cells()} parent cells, {instances} before")
if sum(1 for _ in layout.cell(top).each_inst() if _.cell.name == level) != placements:
    errors.append(f"{top} no longer places {level} {placements} times")
if layout.cell(level).bbox() != extent:
    errors.append(f"{level} now spans {layout.cell(level).bbox()}, and spanned {extent}")

# Only the macros that the kit has no layout of may be empty, as in the
# flow's own merge.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not re.match(r"fake", cell.name)]
if empty:
    errors.append(f"empty cells {empty}")
names = [cell.name for cell in layout.each_cell()]
if len(names) != len(set(names)):
    errors.append("two cells of one name")
if errors:
    sys.exit(f"gds_replace: {target}: " + "; ".join(errors))

layout.write(target)
print(f"gds_replace: {level} of {source} replaced by {partition_gds} ({placements} placements) into {target}")
