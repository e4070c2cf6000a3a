#!/usr/bin/env python3
# Layout picture of an ECO with its added cells marked

# Usage: eco_picture.py START_DEF ECO_DEF PNG
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

start_def, eco_def, png_file = sys.argv[1:4]
width_px = int(os.environ.get("IMAGE_WIDTH", "1000"))
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


# macro sizes from the kit's LEFs
def read_sizes():
    sizes = {}
    for name in os.listdir(lef_folder):
        if not name.endswith(".lef"):
            continue
        macro = None
        for line in open(os.path.join(lef_folder, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# placed components, die and keep-out of a DEF
def read_layout(path):
    cells = {}
    die = keepout = None
    scale = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
            die = db.DBox(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif "RECT" in line and keepout is None and "PLACEMENT" in line:
            numbers = [float(value) / scale for value in re.findall(r"-?\d+", line.split("RECT")[1])]
            keepout = db.DBox(*numbers[:4])
        else:
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                cells[name] = (master, float(x) / scale, float(y) / scale, orient)
    return cells, die, keepout


sizes = read_sizes()
start, die, keepout = read_layout(start_def)
final, _, _ = read_layout(eco_def)
added = [name for name, (master, _, _, _) in final.items() if name not in start and not physical.match(master)]
print(f"eco picture: {len(added)} added cells of {len(final)} components")

# Draw the start's logic, the macros, the keep-out and each added cell as a marker of 3 um.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("celle_alf")
keys = ("logic", "SRAM macros", "keep-out", "added cells", "die", "text")
layers = {key: layout.layer(number, 0) for number, key in enumerate(keys, start=1)}
regions = {key: db.Region() for key in keys}
for name, (master, x, y, orient) in final.items():
    if physical.match(master) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(x, y, x + width, y + height)
    if master.startswith("fake"):
        regions["SRAM macros"].insert(box.to_itype(layout.dbu))
    elif name in added:
        centre = box.center()
        regions["added cells"].insert(db.DBox(centre.x - 1.5, centre.y - 1.5, centre.x + 1.5, centre.y + 1.5)
                                      .to_itype(layout.dbu))
    else:
        regions["logic"].insert(box.to_itype(layout.dbu))
if keepout:
    regions["keep-out"].insert(keepout.to_itype(layout.dbu))
regions["die"].insert(die.to_itype(layout.dbu))

# legend below the die
generator = db.TextGenerator.default_generator()
x = die.left
y = die.bottom - 16.0
for key in ("logic", "SRAM macros", "keep-out", "added cells"):
    regions[key].insert(db.DBox(x, y, x + 6.0, y + 6.0).to_itype(layout.dbu))
    label = generator.text(f"{key} ({len(added)})" if key == "added cells" else key, layout.dbu,
                           5.0 / (generator.height() * generator.dbu()))
    label.move(db.Vector(int((x + 8.0) / layout.dbu), int(y / layout.dbu)))
    regions["text"].insert(label)
    x += 10.0 + label.bbox().width() * layout.dbu + 6.0
for key, region in regions.items():
    top.shapes(layers[key]).insert(region if key == "SRAM macros" else region.merged())

# render with the added cells on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("celle_alf").cell_index(), index)
colours = {"die": 0x404040, "logic": 0xc8c8c8, "SRAM macros": 0x8a8a8a, "keep-out": 0xb03030,
           "added cells": 0xe0201a, "text": 0x202020}
for key in ("die", "logic", "SRAM macros", "keep-out", "added cells", "text"):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layers[key])
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = colours[key]
    node.frame_color = 0x202020 if key in ("added cells", "SRAM macros", "die") else colours[key]
    node.dither_pattern = 1 if key == "die" else (5 if key == "keep-out" else 0)
    view.insert_layer(view.end_layers(), node)
view.max_hier()
frame = top.dbbox().enlarged(4.0)
height_px = round(width_px * frame.height() / frame.width())
view.save_image_with_options(png_file, width_px, height_px, 0, 1, 0, frame, False)
print(f"eco picture: wrote {png_file}, {width_px} x {height_px} px")
