#!/usr/bin/env python3
# Layout picture with the spare groups marked

# Usage: spare_picture.py DEF PNG
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
width_px = int(os.environ.get("IMAGE_WIDTH", "1000"))
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
spare = re.compile(r"^spare_([a-z]+)(\d+)_")
branch = re.compile(r"^clkbuf_sram_")
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")

# cell sizes from the kit's LEFs
sizes = {}
for name in os.listdir(lef_folder):
    if name.endswith(".lef"):
        macro = None
        for line in open(os.path.join(lef_folder, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))

# Sort the placed cells into logic, macros and the boxes of the spare groups.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("celle_alf")
keys = ("logic", "SRAM macros", "keep-out", "area groups", "grid groups", "die", "text", "SRAM clock buffers",
        "high halves")
layers = {key: layout.layer(number, 0) for number, key in enumerate(keys, start=1)}
regions = {key: db.Region() for key in keys}
groups = collections.defaultdict(db.DBox)
kinds = {}
places = {}
branch_nets = collections.defaultdict(list)
net = None
scale = 1000.0
for line in open(def_file):
    if line.startswith("NETS"):
        net = ""
    elif net is not None:
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
        if net.startswith("clknet_sram_"):
            branch_nets[net] += re.findall(r"\(\s*(\S+)\s+\S+\s*\)", line)
        continue
    if line.startswith("UNITS DISTANCE MICRONS"):
        scale = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(value) / scale for value in re.findall(r"-?\d+", line)]
        regions["die"].insert(db.DBox(*numbers[:4]).to_itype(layout.dbu))
    elif "PLACEMENT" in line and "RECT" in line:
        numbers = [float(value) / scale for value in re.findall(r"-?\d+", line.split("RECT")[1])]
        regions["keep-out"].insert(db.DBox(*numbers[:4]).to_itype(layout.dbu))
    else:
        match = component.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if physical.match(master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(float(x) / scale, float(y) / scale, float(x) / scale + width, float(y) / scale + height)
        places[name] = box.center()
        found = spare.match(name)
        if found:
            group = found.group(1) + found.group(2)
            groups[group] += box
            kinds[group] = "grid groups" if found.group(1) == "grid" else "area groups"
        elif name.endswith("u_high_half"):
            regions["high halves"].insert(box.to_itype(layout.dbu))
        elif master.startswith("fake"):
            regions["SRAM macros"].insert(box.to_itype(layout.dbu))
        else:
            regions["logic"].insert(box.to_itype(layout.dbu))
print(f"spare picture: {len(groups)} spare groups in {def_file}")

# Draw each SRAM clock buffer, where the layout has them, with a line to every sink.
for sinks in branch_nets.values():
    driver = [sink for sink in sinks if branch.match(sink)]
    for sink in sinks:
        if driver and sink != driver[0] and sink in places:
            path = db.DPath([places[driver[0]], places[sink]], 1.2)
            regions["SRAM clock buffers"].insert(path.polygon().to_itype(layout.dbu))
    if driver:
        centre = places[driver[0]]
        regions["SRAM clock buffers"].insert(db.DBox(centre.x - 2.5, centre.y - 2.5, centre.x + 2.5, centre.y + 2.5)
                                              .to_itype(layout.dbu))
branches = sum(1 for sinks in branch_nets.values() if any(branch.match(sink) for sink in sinks))
if branches:
    print(f"spare picture: {branches} SRAM clock buffers")

# Mark each group by a square of 5 um on its centre.
for group, box in groups.items():
    centre = box.center()
    regions[kinds[group]].insert(db.DBox(centre.x - 2.5, centre.y - 2.5, centre.x + 2.5, centre.y + 2.5)
                                 .to_itype(layout.dbu))

# legend below the die
die = regions["die"].bbox().to_dtype(layout.dbu)
generator = db.TextGenerator.default_generator()
x = die.left
y = die.bottom - 16.0
counts = collections.Counter(kinds.values())
halves = regions["high halves"].count()
second_line = "high halves" if halves else "SRAM clock buffers"
for key in ("logic", "SRAM macros", "keep-out", "area groups", "grid groups", "high halves", "SRAM clock buffers"):
    if key == "SRAM clock buffers" and not branches:
        continue
    if key == "high halves" and not halves:
        continue
    text = f"spare {key} ({counts[key]})" if key.endswith("groups") else key
    text = f"{key} ({branches})" if key == "SRAM clock buffers" else text
    text = f"row store {key} ({halves})" if key == "high halves" else text
    label = generator.text(text, layout.dbu, 5.0 / (generator.height() * generator.dbu()))
    if key == second_line:
        x = die.left
        y -= 10.0
    regions[key].insert(db.DBox(x, y, x + 6.0, y + 6.0).to_itype(layout.dbu))
    label.move(db.Vector(int((x + 8.0) / layout.dbu), int(y / layout.dbu)))
    regions["text"].insert(label)
    x += 10.0 + label.bbox().width() * layout.dbu + 6.0
for key, region in regions.items():
    top.shapes(layers[key]).insert(region if key in ("SRAM macros", "high halves") else region.merged())

# render with the groups on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("celle_alf").cell_index(), index)
colours = {"die": 0x404040, "logic": 0xc8c8c8, "SRAM macros": 0x8a8a8a, "keep-out": 0xb03030,
           "area groups": 0xe0201a, "grid groups": 0x1f5fd0, "text": 0x202020, "SRAM clock buffers": 0x1a9a3a,
           "high halves": 0x5a5a5a}
for key in ("die", "logic", "SRAM macros", "high halves", "keep-out", "area groups", "grid groups", "SRAM clock buffers",
            "text"):
    if key == "high halves" and not halves:
        continue
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layers[key])
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = colours[key]
    node.frame_color = 0x202020 if key in ("area groups", "grid groups", "SRAM macros", "high halves", "die") else colours[key]
    node.dither_pattern = 1 if key == "die" else (5 if key == "keep-out" else 0)
    view.insert_layer(view.end_layers(), node)
view.max_hier()
frame = top.dbbox().enlarged(4.0)
height_px = round(width_px * frame.height() / frame.width())
view.save_image_with_options(png_file, width_px, height_px, 0, 1, 0, frame, False)
print(f"spare picture: wrote {png_file}, {width_px} x {height_px} px")
