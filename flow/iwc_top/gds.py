import os
import re
import sys

import pya

# SETTINGS
# Given with -rd: design, def_file, out, tech (the platform's .lyt, for its
# layer map), lefs, cells (the cells' GDS files), blocks (the hardened blocks'
# GDS files, each with a top cell of the block's name) and allow_empty (a
# pattern).
lefs = [os.path.abspath(path) for path in lefs.split()]
cells = cells.split()
blocks = blocks.split()
allowed = re.compile(allow_empty) if allow_empty else None

# DEF
# The LEF files are named in full, since the reader counts paths from the
# DEF's folder. Without the slice's LEF its mirrored copies were placed a
# slice's width too far west.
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

# BLOCKS
# A block's GDS holds the kit's cells and vias too. Its abstract is renamed
# out of the way, the block is read without the cells that the top already
# has, and the top's instances take the block's own cell.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in blocks:
    block_layout = pya.Layout()
    block_layout.read(path)
    name = block_layout.top_cell().name
    abstract = layout.cell(name)
    if abstract is None:
        sys.exit(f"gds: the DEF places no {name}")
    abstract.name = f"{name}_abstract"
    layout.read(path, skip)
    block = layout.cell(name)
    if block is None or block.is_empty():
        sys.exit(f"gds: {path} gives no layout for {name}")
    for parent in list(abstract.each_parent_cell()):
        for instance in list(layout.cell(parent).each_inst()):
            if instance.cell_index == abstract.cell_index():
                instance.cell_index = block.cell_index()
    abstract.delete()
    print(f"gds: {name} taken from {path}")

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
