# A hand-off GDS with one top cell, and the blocks' layouts merged into it.
# Run as: klayout -zz -rd gds=FILE -rd top=NAME [-rd block=NAME -rd block_gds=FILE -rd copies=N] -r gds_check.py
# Each cell of the block's own GDS must stand in the merged file with the same
# outline and the same shapes on every layer. Shapes are compared merged,
# because the merge may repeat a via cell's shapes where both levels name it.
import sys

import pya


def fail(text):
    print(f"GDS FAIL {top}: {text}")
    sys.exit(1)


def shapes_by_layer(layout, cell):
    regions = {}
    for index in layout.layer_indexes():
        if cell.shapes(index).size():
            info = layout.get_info(index)
            regions[(info.layer, info.datatype)] = pya.Region(cell.shapes(index)).merged()
    return regions


def same_shapes(first, second):
    if first.keys() != second.keys():
        return False
    return all((first[key] ^ second[key]).is_empty() for key in first)


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"{gds} has the top cells {tops}, not {top} alone")
top_cell = layout.cell(top)
if top_cell.bbox().empty():
    fail(f"{top} is empty")

block_name = globals().get("block", "")
if not block_name:
    print(f"GDS PASS {top}: one top cell, {layout.cells()} cells, outline {top_cell.dbbox()}")
    sys.exit(0)

block = layout.cell(block_name)
if block is None:
    fail(f"no cell {block_name} in {gds}")
placed = sum(1 for instance in top_cell.each_inst() if instance.cell.name == block_name)
if placed != int(copies):
    fail(f"{block_name} placed {placed} times in {top}, {copies} expected")

own = pya.Layout()
own.read(block_gds)
own_tops = [cell.name for cell in own.top_cells()]
if own_tops != [block_name]:
    fail(f"{block_gds} has the top cells {own_tops}, not {block_name} alone")
checked = 0
for cell in own.each_cell():
    merged = layout.cell(cell.name)
    if merged is None:
        fail(f"cell {cell.name} of {block_gds} is not in {gds}")
    if merged.dbbox() != cell.dbbox():
        fail(f"cell {cell.name} has the outline {merged.dbbox()} in {gds} and {cell.dbbox()} in {block_gds}")
    if not same_shapes(shapes_by_layer(layout, merged), shapes_by_layer(own, cell)):
        fail(f"cell {cell.name} holds other shapes in {gds} than in {block_gds}")
    checked += 1
print(f"GDS PASS {top}: one top cell, {block_name} placed {placed} times, "
      f"{checked} cells of {block_gds} alike in outline and shapes")
