#!/usr/bin/env python3
# Layout picture for the README

import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
width_px = int(os.environ.get("IMAGE_WIDTH", "1000"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# read every cell's size from the kit's abstracts
sizes = {}
for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the placed cells, pins, keep-out and net connections from the DEF.
print(f"picture: reading {def_file}")
cells = {}
pins = []
keepout = None
nets = []
section = None
scale = 1000.0
connections = None
pin_name = None
for line in open(def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        scale = float(words[3])
    elif words[0] == "DIEAREA":
        numbers = [float(word) / scale for word in re.findall(r"-?\d+", line)]
        die = db.DBox(*numbers[:4])
    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
        section = words[0]
    elif words[0] == "END":
        section = None
    elif section == "COMPONENTS" and words[0] == "-":
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        width, height = sizes[words[2]]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        cells[words[1]] = (words[2], db.DBox(x, y, x + width, y + height))
    elif section == "PINS":
        if words[0] == "-":
            pin_name = words[1]
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if place and pin_name not in ("VDD", "VSS"):
            pins.append(db.DPoint(int(place.group(1)) / scale, int(place.group(2)) / scale))
    elif section == "BLOCKAGES" and "PLACEMENT" not in line:
        numbers = [float(word) / scale for word in re.findall(r"-?\d+", line)]
        keepout = db.DBox(*numbers[:4])
    elif section == "NETS":
        if words[0] == "-":
            connections = []
            nets.append(connections)
            line = line.split(None, 2)[2] if len(words) > 2 else ""
        if connections is not None:
            head = line.split("+")[0]
            connections.extend(name for name, pin in re.findall(r"\( (\S+) (\S+) \)", head) if name != "PIN")
            if "+" in line or line.rstrip().endswith(";"):
                connections = None
print(f"picture: {len(cells)} cells, {len(pins)} pins, {len(nets)} nets")

# Sort the cells by hierarchy. Filler, decap and tap cells are left out of the picture.
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
macro = re.compile(r"^fake")
group = {}
for name, (master, box) in cells.items():
    if physical.match(master) or macro.match(master):
        continue
    if name.startswith("u_picture0"):
        group[name] = 0
    elif name.startswith("u_picture1"):
        group[name] = 1
    elif name.startswith("u_"):
        group[name] = 2
    else:
        group[name] = None

# Synthesis and repair flatten the logic into cells with generated names (_12345_, buffers). Such
# a cell takes the group that most of the already grouped cells on its nets belong to, in rounds
# outward from the named cells, and keeps it. Nets of more than 32 pins (clock roots, scan enable,
# resets) say nothing about where a cell belongs and are left out. A tie, or a cell that no round
# reaches, counts as shared.
neighbours = collections.defaultdict(list)
for connections in nets:
    members = [name for name in connections if name in group]
    if len(members) > 32:
        continue
    for name in members:
        if group[name] is None:
            neighbours[name].extend(other for other in members if other != name)
open_cells = [name for name in group if group[name] is None]
waiting = set(open_cells)
rounds = 0
while waiting:
    choices = {}
    for name in waiting:
        votes = collections.Counter(group[other] for other in neighbours[name] if group[other] is not None)
        if votes:
            ranked = votes.most_common(2)
            choices[name] = ranked[0][0] if len(ranked) == 1 or ranked[0][1] > ranked[1][1] else 2
    if not choices:
        break
    group.update(choices)
    waiting -= set(choices)
    rounds += 1
for name in waiting:
    group[name] = 2
counts = collections.Counter(group.values())
print(f"picture: {len(open_cells)} generated cells grouped in {rounds} rounds, {len(waiting)} left over; "
      f"picture 0 {counts[0]}, picture 1 {counts[1]}, shared {counts[2]} cells")

# Draw each group on a layer of its own, with the macros, keep-out, pins and a legend below the die.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("celle_alf")
layers = {key: layout.layer(number, 0) for number, key in enumerate(
    ("picture 0", "picture 1", "shared", "SRAM macros", "keep-out", "pins", "die", "text"), start=1)}
regions = {key: db.Region() for key in layers}
to_dbu = db.DCplxTrans(1.0 / layout.dbu)
for name, (master, box) in cells.items():
    if macro.match(master):
        regions["SRAM macros"].insert(box.to_itype(layout.dbu))
    elif name in group:
        regions[("picture 0", "picture 1", "shared")[group[name]]].insert(box.to_itype(layout.dbu))
regions["keep-out"].insert(keepout.to_itype(layout.dbu))
regions["die"].insert(die.to_itype(layout.dbu))

# Mark each pin with a short bar outside the die edge, since the pins themselves are too small.
bar = 3.0
for point in pins:
    if point.x <= die.left + 1:
        mark = db.DBox(die.left - bar, point.y - 0.3, die.left, point.y + 0.3)
    elif point.x >= die.right - 1:
        mark = db.DBox(die.right, point.y - 0.3, die.right + bar, point.y + 0.3)
    elif point.y >= die.top - 1:
        mark = db.DBox(point.x - 0.3, die.top, point.x + 0.3, die.top + bar)
    else:
        mark = db.DBox(point.x - 0.3, die.bottom - bar, point.x + 0.3, die.bottom)
    regions["pins"].insert(mark.to_itype(layout.dbu))

# legend, one swatch and label for each layer
generator = db.TextGenerator.default_generator()
x = die.left
y = die.bottom - 16.0
for key in ("picture 0", "picture 1", "shared", "SRAM macros", "keep-out", "pins"):
    regions[key].insert(db.DBox(x, y, x + 6.0, y + 6.0).to_itype(layout.dbu))
    label = generator.text(key, layout.dbu, 5.0 / (generator.height() * generator.dbu()))
    label.move(db.Vector(int((x + 8.0) / layout.dbu), int(y / layout.dbu)))
    regions["text"].insert(label)
    x += 10.0 + label.bbox().width() * layout.dbu + 6.0

# Merge the cells into areas, but keep each macro's own outline.
for key, region in regions.items():
    top.shapes(layers[key]).insert(region if key == "SRAM macros" else region.merged())

# Render with KLayout's layout view and its layer colours.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("celle_alf").cell_index(), index)
colours = {
    "picture 0": (0x3a6fb0, 0), "picture 1": (0xd9822b, 0), "shared": (0x55a868, 0),
    "SRAM macros": (0x9a9a9a, 0), "keep-out": (0xb03030, 5), "pins": (0x202020, 0),
    "die": (0x404040, 1), "text": (0x202020, 0),
}
for key in ("die", "shared", "picture 0", "picture 1", "SRAM macros", "keep-out", "pins", "text"):
    colour, pattern = colours[key]
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layers[key])
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = colour
    node.frame_color = 0x404040 if key in ("SRAM macros", "die") else colour
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
frame = top.dbbox().enlarged(4.0)
height_px = round(width_px * frame.height() / frame.width())
view.save_image_with_options(png_file, width_px, height_px, 0, 1, 0, frame, False)
print(f"picture: wrote {png_file}, {width_px} x {height_px} px, {os.path.getsize(png_file) // 1024} kB")
