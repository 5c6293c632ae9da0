import re
import sys

import pya

# Run as: klayout -zz -r stream.py -rd def_file=F -rd out=F -rd tech=F.lyt -rd lefs="F ..." -rd gds="F ..." -rd empty=REGEX
# (KLayout hands each -rd value to the script as a global of that name.)

# READ THE DEF
# The technology's layer map is kept, but its LEF list is replaced by full
# paths, because the .lyt counts its own from the DEF's folder and would lose
# the vias without an error.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
placed = {layout.cell(index).name for index in top.called_cells()}

# MERGE THE CELL LAYOUTS
# A cell that is already drawn keeps its layout, so the standard cells inside
# a block's GDS do not land twice on those of the kit.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds.split():
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# CHECK
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(empty, cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"stream: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")

vias = sum(1 for _ in top.begin_shapes_rec(layout.layer(21, 0)))
if vias == 0:
    sys.exit("stream: the layout holds no V1 shapes, so the vias were lost")

layout.write(out)
print(f"stream: {top.name} with {len(placed)} kinds of cell written to {out}")
