"""Small layouts for the strict antenna check's own test.

Writes OUT.gds with top cell 'antenna' holding one gate of 0.13 um2:
  short       a 1 um2 Metal1 pad on the gate (ratio about 8): passes
  long        a 80 um2 Metal1 strip on the gate (ratio about 615): fails
  late_diode  the long strip, with a diode that only Metal2 joins: the kit's
              deck passes it, the strict deck must not
Run as: klayout -b -rd variant=VARIANT -rd out=OUT.gds -r bad_gds.py
"""
import sys

import pya as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


# Transistor: activ, a gate 0.13 um long and 1 um wide, a poly pad with a contact
box(1, 0.0, 0.0, 2.0, 1.0)
box(5, 0.935, -0.3, 1.065, 1.5)
box(5, 0.75, 1.5, 1.25, 2.0)
box(6, 0.92, 1.67, 1.08, 1.83)

if variant == "short":
    box(8, 0.5, 1.25, 1.5, 2.25)
elif variant in ("long", "late_diode"):
    box(8, 0.9, 1.65, 400.9, 1.85)
else:
    sys.exit(f"unknown variant {variant}")

# Diode: an n+ active island with its own Metal1, joined to the strip's far end on Metal2
if variant == "late_diode":
    box(1, 410.0, 0.0, 411.0, 1.0)
    box(6, 410.42, 0.42, 410.58, 0.58)
    box(8, 410.3, 0.3, 410.7, 0.7)
    box(19, 410.41, 0.41, 410.59, 0.59)
    box(19, 400.61, 1.66, 400.79, 1.84)
    box(10, 400.5, 0.3, 410.7, 1.95)

layout.write(out)
