import re
import sys

import pya

# SETTINGS
# Given with -rd: design, def_file, out, tech (the platform's .lyt, for its layer
# map), lefs, cells (the cells' GDS files) and allow_empty (a pattern).
lefs = lefs.split()
cells = cells.split()
allowed = re.compile(allow_empty) if allow_empty else None

# DEF
# The LEF files are named in full, since the .lyt's paths count from the
# DEF's folder and a DEF read from elsewhere would lose its vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: the DEF has no cell {design}")

# CELLS
# The DEF gives each cell an abstract view. These are emptied and filled from
# the cells' GDS files, and the vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells:
    layout.read(path)

# TOP CELL
# Only the top cell and what it places are written.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

missing = []
for cell in result.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout and is kept as an empty cell")
        else:
            missing.append(cell.name)
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")
if orphans:
    sys.exit(f"gds: cells outside the top cell: {', '.join(sorted(orphans))}")

result.write(out)
print(f"gds: wrote {out} with {sum(1 for _ in result.each_cell())} cells")
