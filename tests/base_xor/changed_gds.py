"""Changed copies of a merged GDS for the base layer XOR's own test.

  moved   one standard cell instance of the top cell moved east by one site
          (0.48 um): the XOR must fail
  metal2  a 2 x 2 um Metal2 box added at the centre of the top cell: the XOR
          must pass
  unknown the same box on layer 200/0, which the kit does not name: the XOR
          must fail
Run as: klayout -b -rd gds=FILE -rd top=NAME -rd variant=VARIANT -rd out=FILE -r changed_gds.py
"""
import sys

import pya

SITE_WIDTH = 0.48
CONTACT = pya.LayerInfo(6, 0)
METAL2 = pya.LayerInfo(10, 0)
UNKNOWN = pya.LayerInfo(200, 0)

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"changed_gds: no cell {top} in {gds}")

if variant == "moved":
    # A logic cell, whose contacts show the move on the base layers
    contact = layout.find_layer(CONTACT)
    if contact is None:
        sys.exit(f"changed_gds: no contacts in {gds}")
    candidates = [
        instance for instance in top_cell.each_inst()
        if instance.cell.name.startswith("sg13g2_") and not instance.is_regular_array()
        and not any(kind in instance.cell.name for kind in ("fill", "decap", "antenna"))
        and not instance.cell.bbox_per_layer(contact).empty()
    ]
    if not candidates:
        sys.exit(f"changed_gds: {top} places no logic cell with contacts")
    instance = min(candidates, key=lambda item: (item.dtrans.disp.x, item.dtrans.disp.y))
    before = instance.dtrans.disp
    instance.transform(pya.DTrans(SITE_WIDTH, 0.0))
    print(f"changed_gds: {instance.cell.name} at {before} moved to {instance.dtrans.disp}")
elif variant in ("metal2", "unknown"):
    layer = METAL2 if variant == "metal2" else UNKNOWN
    centre = top_cell.dbbox().center()
    box = pya.DBox(centre.x - 1.0, centre.y - 1.0, centre.x + 1.0, centre.y + 1.0)
    top_cell.shapes(layout.layer(layer)).insert(box)
    print(f"changed_gds: box {box} on {layer} added to {top}")
else:
    sys.exit(f"changed_gds: unknown variant {variant}")

layout.write(out)
