#!/usr/bin/env python3
# Layout picture of an ECO with its added cells or used spares marked

# Usage: eco_picture.py START_DEF ECO_DEF PNG
import collections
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
spare = re.compile(r"^spare_([a-z]+[0-9]+)_([a-z0-9]+)_\d+$")
through = re.compile(r"^(BUF|HB|INV)")


# macro sizes and pin directions from the kit's LEFs
def read_library():
    sizes, directions = {}, {}
    for name in os.listdir(lef_folder):
        if not name.endswith(".lef"):
            continue
        macro = pin = None
        for line in open(os.path.join(lef_folder, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[(macro, pin)] = words[1]
    return sizes, directions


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


# Read the pins of every net, from the text ahead of its routing.
def read_nets(path):
    nets = {}
    inside = False
    name = None
    term = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for line in open(path):
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        words = line.split(None, 2)
        if words[:1] == ["-"]:
            name = words[1]
            nets[name] = []
            line = words[2] if len(words) > 2 else ""
        if name is None:
            continue
        head = re.split(r"[+;]", line, 1)
        nets[name].extend(pair for pair in term.findall(head[0]) if pair[0] != "*")
        if len(head) > 1:
            name = None
    return nets


# Find the spares that a metal-only change took off their ties, with the pins that show it.
def used_spares(cells, nets, directions):
    pin_net = {pair: net for net, pairs in nets.items() for pair in pairs}

    def direction(cell, pin):
        return directions.get((cells[cell][0], pin)) if cell in cells else None

    def tie_of(net, group):
        return any(spare.match(cell) and spare.match(cell).groups() == (group, "tielo")
                   and direction(cell, pin) == "OUTPUT" for cell, pin in nets.get(net, []))

    # Follow a flop output through buffers and inverters, and return the loads that are not the chain.
    def beyond_chain(net):
        queue, seen, loads = [net], set(), []
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in nets.get(net, []):
                if cell == "PIN":
                    if not pin.startswith("scan_out"):
                        loads.append(f"port {pin}")
                elif direction(cell, pin) == "OUTPUT" or (pin == "SI" and cells[cell][0].startswith("SDF")):
                    continue
                elif through.match(cells[cell][0]) and pin == "A" and (cell, "Y") in pin_net:
                    queue.append(pin_net[(cell, "Y")])
                else:
                    loads.append(f"{cell} {pin}")
        return loads

    used = {}
    for name, (master, *_) in cells.items():
        found = spare.match(name)
        if not found or found.group(2) == "tielo":
            continue
        group, kind = found.groups()
        reasons = []
        for pin in sorted(pin for (cell, pin), way in directions.items() if cell == master and way == "INPUT"):
            if kind == "dff" and pin != "D":
                continue
            net = pin_net.get((name, pin))
            if net is None or not tie_of(net, group):
                reasons.append(f"{pin} on {net or 'no net'}")
        for pin in sorted(pin for (cell, pin), way in directions.items() if cell == master and way == "OUTPUT"):
            net = pin_net.get((name, pin))
            if net is None:
                continue
            loads = beyond_chain(net) if kind == "dff" else []
            if kind != "dff":
                reasons.append(f"{pin} on {net}")
            elif loads:
                reasons.append(f"{pin} drives {', '.join(loads[:2])}")
        if reasons:
            used[name] = (group, kind, reasons)
    return used


sizes, directions = read_library()
start, die, keepout = read_layout(start_def)
final, _, _ = read_layout(eco_def)
added = [name for name, (master, _, _, _) in final.items() if name not in start and not physical.match(master)]
print(f"eco picture: {len(added)} added cells of {len(final)} components")

# With no added cell the change is metal-only, so mark the spares that it took off their ties.
used = {}
groups = collections.defaultdict(db.DBox)
if not added:
    print(f"eco picture: no added cell, so reading the nets of {eco_def} for used spares")
    used = used_spares(final, read_nets(eco_def), directions)
    for name, (group, kind, reasons) in sorted(used.items()):
        print(f"eco picture: used {name} ({group} {kind}): {', '.join(reasons)}")
    for name, (master, x, y, orient) in final.items():
        found = spare.match(name)
        if found and found.group(1) in {group for group, _, _ in used.values()}:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            groups[found.group(1)] += db.DBox(x, y, x + width, y + height)
    print(f"eco picture: {len(used)} used spares in {len(groups)} groups")
found = re.search(r"(?:^|/)eco(\d+)(?:/|$)", os.path.dirname(os.path.abspath(eco_def)))
change = f"ECO {found.group(1)}" if found else "the change"

# Draw the start's logic, the macros, the keep-out and each added cell as a marker of 3 um.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("celle_alf")
if added:
    marked = ("added cells",)
else:
    marked = ("spare groups", "used spares")
keys = ("logic", "SRAM macros", "keep-out") + marked + ("die", "text")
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
generator = db.TextGenerator.default_generator()

# Mark each used spare by a square of 2.4 um in its group's outline. The groups can lie a few um
# apart, so their names go in a column beside the die, on the side nearer the group, with a leader
# line to the outline. Each column is sorted by height so that the leaders do not cross.
columns = {"west": [], "east": []}
for group, box in groups.items():
    outline = box.enlarged(3.0)
    regions["spare groups"].insert(db.Region(outline.to_itype(layout.dbu))
                                   - db.Region(outline.enlarged(-0.6).to_itype(layout.dbu)))
    side = "west" if outline.center().x < die.center().x else "east"
    columns[side].append((outline.center().y, group, outline))
row_pitch = 6.0
for side, entries in columns.items():
    entries.sort(key=lambda entry: (-entry[0], entry[1]))

    # spread the rows apart, then centre them on their groups
    rows = []
    for wanted, _, _ in entries:
        rows.append(min(wanted, rows[-1] - row_pitch) if rows else wanted)
    if rows:
        shift = sum(wanted - row for (wanted, _, _), row in zip(entries, rows)) / len(rows)
        shift = min(shift, die.top - 2.0 - rows[0])
        shift = max(shift, die.bottom + 2.0 - rows[-1])
        rows = [row + shift for row in rows]

    # write each label and draw its leader
    for (_, group, outline), row in zip(entries, rows):
        kinds = collections.Counter(kind for name, (other, kind, _) in used.items() if other == group)
        text = f"{group}: " + ", ".join(f"{kind} x{count}" if count > 1 else kind
                                         for kind, count in sorted(kinds.items()))
        label = generator.text(text, layout.dbu, 4.0 / (generator.height() * generator.dbu()))
        if side == "west":
            anchor = db.DPoint(die.left - 4.0, row)
            left = anchor.x - 1.5 - label.bbox().width() * layout.dbu
            start = db.DPoint(outline.left, min(max(row, outline.bottom + 1.0), outline.top - 1.0))
        else:
            anchor = db.DPoint(die.right + 4.0, row)
            left = anchor.x + 1.5
            start = db.DPoint(outline.right, min(max(row, outline.bottom + 1.0), outline.top - 1.0))
        label.move(db.Vector(int(left / layout.dbu), int((row - 2.0) / layout.dbu)))
        regions["text"].insert(label)
        leader = db.DPath([start, anchor], 0.5)
        regions["text"].insert(leader.polygon().to_itype(layout.dbu))

for name in used:
    master, x, y, orient = final[name]
    width, height = sizes[master]
    centre = db.DPoint(x + width / 2, y + height / 2)
    regions["used spares"].insert(db.DBox(centre.x - 1.2, centre.y - 1.2, centre.x + 1.2, centre.y + 1.2)
                                  .to_itype(layout.dbu))

# legend below the die
x = die.left
y = die.bottom - 16.0
legend_box = db.DBox(die)
legend = {"added cells": f"added cells ({len(added)})",
          "spare groups": f"their groups ({len(groups)})",
          "used spares": f"spares used by {change} ({len(used)})"}
for key in ("logic", "SRAM macros", "keep-out") + marked:
    regions[key].insert(db.DBox(x, y, x + 6.0, y + 6.0).to_itype(layout.dbu))
    label = generator.text(legend.get(key, key), layout.dbu, 5.0 / (generator.height() * generator.dbu()))
    label.move(db.Vector(int((x + 8.0) / layout.dbu), int(y / layout.dbu)))
    regions["text"].insert(label)
    legend_box += label.bbox().to_dtype(layout.dbu)
    x += 10.0 + label.bbox().width() * layout.dbu + 6.0
for key, region in regions.items():
    top.shapes(layers[key]).insert(region if key == "SRAM macros" else region.merged())

# render with the marked cells on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("celle_alf").cell_index(), index)
colours = {"die": 0x404040, "logic": 0xc8c8c8, "SRAM macros": 0x8a8a8a, "keep-out": 0xb03030,
           "added cells": 0xe0201a, "spare groups": 0xe8a070, "used spares": 0xe0201a, "text": 0x202020}
for key in ("die", "logic", "SRAM macros", "keep-out") + marked + ("text",):
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layers[key])
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = colours[key]
    node.frame_color = 0x202020 if key in ("added cells", "used spares", "SRAM macros", "die") else colours[key]
    node.dither_pattern = 1 if key == "die" else (5 if key == "keep-out" else 0)
    view.insert_layer(view.end_layers(), node)
view.max_hier()
frame = top.dbbox().enlarged(4.0)

# widen the image for the label columns and keep the die at the scale it has without them
if groups:
    width_px = round(width_px * frame.width() / legend_box.enlarged(4.0).width())
height_px = round(width_px * frame.height() / frame.width())
view.save_image_with_options(png_file, width_px, height_px, 0, 1, 0, frame, False)
print(f"eco picture: wrote {png_file}, {width_px} x {height_px} px")
