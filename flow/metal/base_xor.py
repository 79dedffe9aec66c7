"""XOR of the base layers of two merged GDS files, over the whole die.

A change in metal only may redraw the metal stack and nothing else: Metal1 to
Metal5, TopMetal1, TopMetal2, Via1 to Via4, TopVia1, TopVia2 and Passiv, with
every datatype that the kit's layer properties name for them (drawing, pin,
label, text, fill, nofill, slit and the extraction markers of that mask).
Every other layer of the layer properties is a base layer and must come out
alike: wells, implants, active, poly and contacts, and also the marker and
boundary layers and the few layers above Metal1 that are no part of the
routing stack (such as MIM and Vmim), since their masks stay as released. A
layer that the layer properties do not name fails the check.

Run as: klayout -b -rd base=GDS -rd changed=GDS -rd top=CELL -rd layers=LYP
        -rd threads=N -rd summary=FILE -rd classes=FILE -r base_xor.py
The classes file lists every layer of the layer properties as metal or base.
"""
import re
import sys
import time
import xml.etree.ElementTree as ET

import pya

METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv"]

lines = []


def write_summary(verdict):
    lines.append(verdict)
    with open(summary, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def error(text):
    write_summary(f"base_xor: FAIL error: {text}")
    sys.exit(1)


def kit_layers(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as reason:
        error(f"no readable layer properties {path}: {reason}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if source is None:
            continue
        match = re.fullmatch(r"\s*(\d+)/(\d+)\s*", source or "")
        if name is None or match is None:
            error(f"layer properties entry {name} has the source {source}, not LAYER/DATATYPE")
        key = (int(match.group(1)), int(match.group(2)))
        if key in names and names[key] != name:
            error(f"{key[0]}/{key[1]} is named both {names[key]} and {name}")
        names[key] = name
    return names


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as reason:
        error(f"cannot read {path}: {reason}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        error(f"{path} has the top cells {tops}, not {top} alone")
    return layout


def present(layout):
    keys = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def strings(layout, key):
    index = layout.find_layer(*key)
    found = set()
    if index is None:
        return found
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(pya.Shapes.STexts):
            found.add(shape.text_string)
    return found


started = time.time()
for setting in ("base", "changed", "top", "layers", "threads", "summary", "classes"):
    if setting not in globals():
        sys.exit(f"base_xor: no -rd {setting}=")
thread_count = int(threads)

# Layer classes from the kit
names = kit_layers(layers)
stack_names = {name.split(".")[0] for name in names.values()} & set(METAL_STACK)
if stack_names != set(METAL_STACK):
    error(f"the layer properties name none of {sorted(set(METAL_STACK) - stack_names)}")
metal = {key for key, name in names.items() if name.split(".")[0] in METAL_STACK}
base_layers = set(names) - metal
with open(classes, "w") as file:
    for key in sorted(names):
        file.write(f"{key[0]}/{key[1]} {names[key]} {'metal' if key in metal else 'base'}\n")

# Both layouts
base_layout = read(base)
changed_layout = read(changed)
if base_layout.dbu != changed_layout.dbu:
    error(f"database units differ: {base_layout.dbu} and {changed_layout.dbu}")
dbu = base_layout.dbu
read_time = time.time() - started
used = present(base_layout) | present(changed_layout)
unknown = sorted(used - set(names))
compared = sorted(used & base_layers)
lines.append(f"base {base}, changed {changed}, top {top}, {thread_count} threads")
lines.append(f"{'layer':<8}{'name':<22}{'base':>12}{'changed':>12}{'xor':>8}{'xor um2':>14}"
             f"{'base texts':>12}{'changed texts':>15}{'xor texts':>11}{'s':>7}  result")

# XOR of each base layer, flattened through the hierarchy in deep mode
store = pya.DeepShapeStore()
store.threads = thread_count
differ = []
for key in compared:
    layer_started = time.time()
    regions = []
    texts = []
    for layout in (base_layout, changed_layout):
        iterator = layout.cell(top).begin_shapes_rec(layout.layer(*key))
        regions.append(pya.Region(iterator, store))
        texts.append(pya.Texts(iterator, store))
    xor = regions[0] ^ regions[1]
    xor_count = xor.count()
    xor_area = xor.area() * dbu * dbu

    # Texts by string, each a small box at its place
    text_differ = 0
    for string in sorted(strings(base_layout, key) | strings(changed_layout, key)):
        marks = [text.with_text(string, False).polygons(1) for text in texts]
        text_differ += (marks[0] ^ marks[1]).count()

    counts = [region.count() for region in regions]
    text_counts = [text.count() for text in texts]
    same = xor_count == 0 and text_differ == 0 and counts[0] == counts[1] and text_counts[0] == text_counts[1]
    result = "same" if same else f"differs within {xor.bbox().to_dtype(dbu)}" if xor_count else "differs"
    layer = f"{key[0]}/{key[1]}"
    if not same:
        differ.append(layer)
    lines.append(f"{layer:<8}{names[key]:<22}{counts[0]:>12}{counts[1]:>12}"
                 f"{xor_count:>8}{xor_area:>14.4f}{text_counts[0]:>12}{text_counts[1]:>15}{text_differ:>11}"
                 f"{time.time() - layer_started:>7.1f}  {result}")

# Layers left out, and why
stack_used = sorted(used & metal)
lines.append(f"metal stack, not compared ({len(stack_used)}): " + " ".join(f"{l}/{d}" for l, d in stack_used))
lines.append(f"base layers of the kit in neither file: {len(base_layers) - len(compared)}")
lines.append(f"time: {time.time() - started:.1f} s, of which {read_time:.1f} s reading")

faults = []
if unknown:
    faults.append("layers that the kit does not name: " + " ".join(f"{l}/{d}" for l, d in unknown))
if not compared:
    faults.append("no base layer in either file")
if differ:
    faults.append(f"{len(differ)} base layers differ: " + " ".join(differ))
if faults:
    write_summary("base_xor: FAIL " + "; ".join(faults))
    sys.exit(1)
write_summary("base_xor: PASS")
