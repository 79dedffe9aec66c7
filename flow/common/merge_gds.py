# GDS of a routed block: its DEF with the cells' own layouts merged in.
# Run as: klayout -zz -rd tech=LYT -rd lefs='A.lef B.lef' -rd in_def=D.def -rd top=TOP
#   -rd cells='A.gds B.gds' -rd out=OUT.gds [-rd allow_empty=REGEX] [-rd blocks='NAME ...'] -r merge_gds.py
import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The LEFs and the layer map are named in full, since the technology would
# look for them beside the DEF and lose the vias with only a warning
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), options.lefdef_config.map_file)
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are empty shells, except the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in cells.split():
    layout.read(name)

# The DEF reader places a hardened block's cell at its DEF location with the
# orientation applied about the cell's origin, so a mirrored or rotated block
# lands outside its place. DEF gives the lower-left corner of the placed
# outline: each block instance is moved there.
moved = 0
for name in globals().get("blocks", "").split():
    block = layout.cell(name)
    if block is None:
        print(f"merge: block {name} is not in the DEF")
        sys.exit(1)
    outline = block.bbox()
    for instance in layout.cell(top).each_inst():
        if instance.cell_index != block.cell_index():
            continue
        trans = instance.trans
        corner = outline.transformed(trans).p1
        shift = pya.Vector(trans.disp.x - corner.x, trans.disp.y - corner.y)
        if shift != pya.Vector(0, 0):
            instance.trans = pya.Trans(shift) * trans
            moved += 1
print(f"merge: {moved} block instances moved to their DEF outline")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(globals().get("allow_empty", "") or "^$")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"merge: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"merge: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out)
print(f"merge: wrote {out}, {merged.cells()} cells")
