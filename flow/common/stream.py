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
#
# A block's GDS also holds the via cells of its own DEF, and the top's DEF
# may name a via of other size alike: the x16 top's VIA_VIA45_1_2_58_58 is
# 480 nm wide and the slice's 432 nm. Skipped, the block would be drawn
# with the top's via. A cell of the block whose name is taken by a drawn
# cell of other shapes is renamed after the block first.
def same_cell(ours, mine, theirs, other):
    if ours.child_instances() != theirs.child_instances():
        return False
    for index in other.layer_indexes():
        shapes = theirs.shapes(index)
        mine_index = mine.find_layer(other.get_info(index))
        if shapes.is_empty():
            continue
        if mine_index is None:
            return False
        if not (pya.Region(shapes) ^ pya.Region(ours.shapes(mine_index))).is_empty():
            return False
    for index in mine.layer_indexes():
        shapes = ours.shapes(index)
        if not shapes.is_empty() and other.find_layer(mine.get_info(index)) is None:
            return False
    return True


merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for number, path in enumerate(gds.split()):
    block = pya.Layout()
    block.read(path)
    tops = block.top_cells()
    prefix = tops[0].name if len(tops) == 1 else re.sub(r"\W", "_", path.split("/")[-1].split(".")[0])
    renamed = []
    for cell in block.each_cell():
        drawn = layout.cell(cell.name)
        if drawn is None or drawn.is_empty() or drawn.is_ghost_cell():
            continue
        if not same_cell(drawn, layout, cell, block):
            renamed.append(cell.name)
            cell.name = f"{prefix}_{cell.name}"
    if renamed:
        print(f"stream: {len(renamed)} cells of {path} renamed, since the top draws them otherwise: {sorted(renamed)[:5]}")
        path = f"{out}.block{number}.gds"
        block.write(path)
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
