#!/usr/bin/env python3
# GDS against the abstract

import os
import re
import sys

import klayout.db as db

build = os.environ.get("BUILD", "build")
gds_file = os.path.join(build, "views", "celle_alf.gds")
lef_file = os.path.join(build, "views", "celle_alf.lef")
failures = []

# read the macro, its size and its pin shapes from the abstract
print(f"read-back: abstract {lef_file}")
macro = None
size = None
pins = {}
pin = layer = None
for line in open(lef_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "MACRO":
        macro = words[1]
    elif words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        pin = words[1]
        pins[pin] = []
    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
        pin = None
    elif pin and words[0] == "LAYER":
        layer = words[1]
    elif pin and words[0] == "RECT":
        pins[pin].append((layer, db.DBox(*map(float, words[1:5]))))

# read the GDS
print(f"read-back: GDS {gds_file}")
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if [cell.name for cell in tops] != [macro]:
    failures.append(f"top cells {[cell.name for cell in tops]}, abstract macro {macro}")
top = tops[0]

# The outline is the die area layer (235/0) of the platform's layer map; it must be the abstract's
# size at the origin, and hold every shape.
outline = db.DBox(0, 0, *size)
die = [shape.dbox for shape in top.shapes(layout.layer(235, 0)).each()]
if die != [outline]:
    failures.append(f"die area {die}, abstract outline {outline}")
if top.dbbox() != outline:
    failures.append(f"the GDS spans {top.dbbox()}, beyond the outline {outline}")
print(f"read-back: top cell {top.name}, outline {outline.width():.3f} x {outline.height():.3f} um")

# Each pin must have one label, on its layer's label datatype (2), inside one of its shapes in the
# abstract and on a pin shape (datatype 251) of the GDS.
numbers = {"M4": 40, "M5": 50, "M7": 70}
labels = {}
pin_shapes = {number: db.Region(top.begin_shapes_rec(layout.layer(number, 251))) for number in numbers.values()}
for number in numbers.values():
    for shape in top.shapes(layout.layer(number, 2)).each(db.Shapes.STexts):
        text = shape.dtext
        labels.setdefault(text.string, []).append((number, db.DPoint(text.x, text.y)))
for name in sorted(set(labels) - set(pins)):
    failures.append(f"label {name} names no pin of the abstract")
for name, shapes in sorted(pins.items()):
    found = labels.get(name, [])
    if len(found) != 1:
        failures.append(f"pin {name} has {len(found)} labels")
        continue
    number, point = found[0]
    inside = [box for layer, box in shapes if numbers.get(layer) == number and box.enlarged(0.001).contains(point)]
    if not inside:
        failures.append(f"label {name} at {point} lies on no shape of its pin in the abstract")
    spot = db.Box.from_dbox(db.DBox(point, point).enlarged(0.001) * (1 / layout.dbu))
    if pin_shapes[number].interacting(db.Region(spot)).is_empty():
        failures.append(f"label {name} at {point} lies on no pin shape of the GDS")
print(f"read-back: {len(pins)} pins of the abstract, {sum(len(found) for found in labels.values())} labels in the GDS")

# the supply straps of the abstract against the GDS's pin shapes on M7
straps = sum(1 for name in ("VDD", "VSS") for layer, box in pins.get(name, []) if layer == "M7")
shapes = top.shapes(layout.layer(70, 251)).size()
if straps != shapes:
    failures.append(f"{straps} supply straps in the abstract, {shapes} M7 pin shapes in the GDS")
print(f"read-back: {straps} supply straps on M7 in the abstract, {shapes} in the GDS")

for failure in failures:
    print(f"read-back: FAIL {failure}")
if failures:
    sys.exit(f"read-back: {len(failures)} failures")
print("read-back: GDS passed")
