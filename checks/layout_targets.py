#!/usr/bin/env python3
# Floorplan and scan targets on a placed layout

import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
CHANNEL = 15.0
CHANNEL_COMPACT = 14.0
HALO = 2.0
# A channel of revision F holds one row between the halos: an ICGx8DC between two tap cells.
CHANNEL_HALVES = 2 * HALO + 2.592 + 2 * 0.108
COMPACT_DIE_AREA = 41577.0
COMPACT_UTILIZATION = 0.75
KEEPOUT = (36.504, 36.72)
NORTH_RUN = 25.0
REGION_DENSITY = 0.60
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
THROUGH = re.compile(r"^(BUF|INV|HB|ICG)")

failures = []


def check(condition, text):
    print(("  ok    " if condition else "  FAIL  ") + text.rstrip())
    if not condition:
        failures.append(text)


def read_lef():
    """Size and output pins of every cell and macro"""
    sizes, outputs = {}, {}
    for path in glob.glob(os.path.join(PLATFORM, "lef/*.lef")):
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                outputs[master] = set()
            elif words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
    return sizes, outputs


def read_def(path):
    """Die, rows, components, pins, blockages and nets of a DEF"""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "wires": []}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) / units for v in die.groups()]
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, step = int(row.group(1)), int(row.group(2)), int(row.group(4)), int(row.group(6))
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if found:
            name, master, _, x, y, orientation = found.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orientation)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        found = re.search(r"-\s+(\S+).*?DIRECTION (\S+).*?LAYER (\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item, re.S)
        if found:
            name, direction, layer, x, y = found.groups()
            design["pins"][name] = (direction, layer, int(x) / units, int(y) / units)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for item in (section.group(1).split(";") if section else []):
        found = re.search(r"-\s+(PLACEMENT|LAYER\s+(\S+)).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item, re.S)
        if found:
            layer = found.group(2) or "PLACEMENT"
            design["blockages"].append((layer, [int(v) / units for v in found.groups()[2:]]))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if not found:
            continue
        name, body = found.groups()
        head = body.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)((?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)(?:\s+\S+)?)+)", body):
            xy = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            last = None
            for x, y in xy:
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last:
                    design["wires"].append((name, layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                last = (x, y)
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def keepout_clear(design, sizes, keepout):
    """Blockage on every signal layer, and no cell, macro or signal wire inside the keep-out"""
    components = design["components"]
    blocked = {layer for layer, box in design["blockages"] if layer != "PLACEMENT" and box[0] <= keepout[0] and box[1] <= keepout[1]
               and box[2] >= keepout[2] and box[3] >= keepout[3]}
    check(SIGNAL_LAYERS <= blocked, "every signal layer is blocked over the keep-out")
    inside = []
    for name, (master, x, y, orientation) in components.items():
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        if overlaps([x, y, x + w, y + h], keepout):
            inside.append(name)
    check(not inside, f"no cell or macro in the keep-out {' '.join(inside[:5])}")
    crossing = [net for net, layer, *box in design["wires"] if net not in {"VDD", "VSS"} and overlaps(box, keepout)]
    check(not crossing, f"no signal wire in the keep-out {' '.join(crossing[:5])}")


def released_floorplan(design, sizes):
    components = design["components"]
    # outline and keep-out
    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27]
    width, height = core[2] - core[0], core[3] - core[1]
    check(abs(width / height - 1.5) < 0.01, f"core {width:.2f} x {height:.2f} um is 3:2 wide")
    placement = [box for layer, box in design["blockages"] if layer == "PLACEMENT"]
    check(len(placement) == 1, "one placement blockage holds the keep-out")
    keepout = placement[0] if placement else [0, 0, 0, 0]
    side = keepout[2] - keepout[0]
    check(abs(keepout[2] - core[2]) < 0.01 and abs(keepout[1] - core[1]) < 0.01, "the keep-out is at the core's south-east corner")
    check(abs(side - height / 5) < 0.3 and abs(keepout[3] - keepout[1] - height / 5) < 0.3,
          f"the keep-out is {side:.2f} x {keepout[3] - keepout[1]:.2f} um, a fifth of the core height")
    keepout_clear(design, sizes, keepout)
    special = {"VDD", "VSS"}

    # utilization over the core less the keep-out, without taps
    area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values() if not m.startswith("TAPCELL"))
    free = width * height - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    utilization = area / free
    least_height = 2 * sizes["fakeram7_256x256"][1] + 14.0
    check(utilization <= 0.60, f"utilization {100 * utilization:.1f}% is at most 60%")
    check(utilization >= 0.53 or height < least_height + 0.6,
          f"utilization {100 * utilization:.1f}% is at least 53%, or the core is at its least height of {least_height:.1f} um")

    # pin sides
    die = design["die"]
    middle = (die[1] + die[3]) / 2
    macros = {n: c for n, c in components.items() if c[0].startswith("fake")}
    strip = max(x + sizes[m][0] for m, x, y, o in macros.values() if m == "fakeram7_256x256")
    rules = [(r"in0_", "W", lambda x, y: y > middle), (r"in1_", "W", lambda x, y: y < middle),
             (r"(clk|rst_n)$", "W", lambda x, y: abs(y - middle) < 5),
             (r"out0_", "E", lambda x, y: y > middle), (r"out1_", "E", lambda x, y: keepout[3] < y < middle),
             (r"(csr_|pclk|prst_n)", "N", lambda x, y: x < (die[0] + die[2]) / 2),
             (r"gate_", "N", lambda x, y: x > strip), (r"scan_", "S", lambda x, y: True)]
    wrong = []
    for name, (direction, layer, x, y) in design["pins"].items():
        if name in special:
            continue
        edge = "W" if x <= die[0] + 0.1 else "E" if x >= die[2] - 0.1 else "S" if y <= die[1] + 0.1 else "N" if y >= die[3] - 0.1 else "?"
        rule = [(side_, where) for pattern, side_, where in rules if re.match(pattern, name)]
        if not rule or rule[0][0] != edge or not rule[0][1](x, y) or layer not in SIGNAL_LAYERS:
            wrong.append(name)
    check(len(design["pins"]) >= 300 and not wrong, f"every pin on its side and layer ({len(design['pins'])} read) {' '.join(wrong[:5])}")

    # macros: halves, pin edges facing open channels, coefficient store on the centre line
    boxes = {}
    for name, (master, x, y, orientation) in macros.items():
        boxes[name] = [x, y, x + sizes[master][0], y + sizes[master][1]]
    pictures = sorted({n.split(".")[0] for n, c in macros.items() if c[0] != "fakeregfile_128x64"})
    for name, (master, x, y, orientation) in macros.items():
        box = boxes[name]
        faces_west = orientation in ("N", "FS")
        if master == "fakeregfile_128x64":
            check(box[1] < (core[1] + core[3]) / 2 < box[3] and faces_west, f"{name} sits on the centre line and faces west")
            continue
        north = name.split(".")[0] == pictures[0]
        flush = abs(box[3] - core[3]) < 0.1 if north else abs(box[1] - core[1]) < 0.1
        check(flush, f"{name} is flush with the {'north' if north else 'south'} edge")
        if master == "fakeram7_64x256":
            check(faces_west, f"{name} faces west, towards its window logic")
        edge = box[0] if faces_west else box[2]
        gap = edge - core[0] if faces_west else core[2] - edge
        for other, that in boxes.items():
            if other != name and that[1] < box[3] and box[1] < that[3]:
                distance = edge - that[2] if faces_west else that[0] - edge
                if distance >= 0:
                    gap = min(gap, distance)
        if not faces_west and box[1] < keepout[3]:
            gap = min(gap, keepout[0] - edge)
        check(gap >= CHANNEL - 0.01, f"{name} ({orientation}) faces a channel of {gap:.2f} um")


def paired_row(macros, boxes, die, core, middle):
    """Revision C's row of six row stores in back-to-back pairs, each pin edge facing a channel"""
    stores = sorted((boxes[n][0], n) for n, c in macros.items() if c[0] == "fakeram7_256x256")
    check(len(stores) == 6, f"six row stores ({len(stores)} read)")
    if len(stores) != 6:
        return None
    band_top = min(boxes[n][1] for _, n in stores)
    for index, (x, name) in enumerate(stores):
        master, _, y, orientation = macros[name]
        expected = "FN" if index % 2 == 0 else "N"
        check(abs(boxes[name][3] - (die[3] - 2.16)) < 0.1, f"{name} is flush with the north edge")
        check(orientation == expected, f"{name} is {orientation}, its pins facing {'east' if expected == 'FN' else 'west'}")
        check((boxes[name][0] < middle) == name.startswith("u_picture0"), f"{name} is in its picture's half")
    channels = [(boxes[stores[index][1]][2], boxes[stores[index + 1][1]][0]) for index in range(0, 6, 2)]
    for index, (east_face, west_face) in zip(range(0, 6, 2), channels):
        check(west_face - east_face >= CHANNEL_COMPACT - 0.01,
              f"channel between {stores[index][1]} and {stores[index + 1][1]} is {west_face - east_face:.3f} um")
    centres = [(west + east) / 2 for west, east in channels]
    return {"band_top": band_top, "boundary": centres[1],
            "band_split": boxes[stores[2][1]][2] + CHANNEL_COMPACT / 2, "north_runs": centres[1:3],
            "channels": [(f"channel {index + 1}", west, east) for index, (west, east) in enumerate(channels)]}


def halves_row(macros, boxes, die, core, middle):
    """Revision F's row of twelve halves, each row store's two pin edges facing one channel"""
    stores = {}
    for name, (master, x, y, orientation) in macros.items():
        found = re.match(r"(.*)\.u_(low|high)_half$", name)
        if master == "fakeram_256x128" and found:
            stores.setdefault(found.group(1), {})[found.group(2)] = name
    count = sum(len(pair) for pair in stores.values())
    complete = len(stores) == 6 and all(len(pair) == 2 for pair in stores.values())
    check(complete and count == 12, f"twelve row store halves, two for each of six row stores ({count} read in {len(stores)})")
    if not complete:
        return None
    halves = [name for pair in stores.values() for name in pair.values()]
    band_top = min(boxes[n][1] for n in halves)

    # halves flush north, low half MY and high half R0
    for store in sorted(stores):
        for half, expected in (("low", "FN"), ("high", "N")):
            name = stores[store][half]
            orientation = macros[name][3]
            check(abs(boxes[name][3] - (die[3] - 2.16)) < 0.1, f"{name} is flush with the north edge")
            check(orientation == expected, f"{name} is {orientation}, its pins facing {'east' if expected == 'FN' else 'west'}")

    # follow each half's pin edge to the macro or core edge that it faces
    def facing(name):
        box = boxes[name]
        faces_west = macros[name][3] in ("N", "FS")
        edge = box[0] if faces_west else box[2]
        gap, neighbour = (edge - core[0], None) if faces_west else (core[2] - edge, None)
        for other, that in boxes.items():
            if other != name and that[1] < box[3] and box[1] < that[3]:
                distance = edge - that[2] if faces_west else that[0] - edge
                if 0 <= distance < gap:
                    gap, neighbour = distance, other
        return gap, neighbour

    # one channel for each row store, between its own halves
    order = sorted(stores, key=lambda store: boxes[stores[store]["low"]][0])
    channels = []
    for store in order:
        low, high = stores[store]["low"], stores[store]["high"]
        low_gap, low_neighbour = facing(low)
        high_gap, high_neighbour = facing(high)
        shared = low_neighbour == high and high_neighbour == low
        check(shared, f"{store} has both pin edges on one channel" + ("" if shared else
              f" (the low half faces {low_neighbour or 'the core edge'}, the high half {high_neighbour or 'the core edge'})"))
        check(min(low_gap, high_gap) >= CHANNEL_HALVES - 0.001,
              f"{store}'s channel is {min(low_gap, high_gap):.3f} um, at least {CHANNEL_HALVES:.2f} um")
        channels.append((boxes[low][2], boxes[high][0]))

    # neighbouring row stores back to back, picture 0 west of picture 1
    extent = {store: (min(boxes[n][0] for n in stores[store].values()), max(boxes[n][2] for n in stores[store].values()))
              for store in order}
    for west, east in zip(order, order[1:]):
        gap = extent[east][0] - extent[west][1]
        check(abs(gap) < 0.01 or gap >= CHANNEL_COMPACT - 0.01,
              f"{west} and {east} stand back to back, {gap:.3f} um apart, closed or at least {CHANNEL_COMPACT:.0f} um")
    pictures = [store.split(".")[0] for store in order]
    check(pictures == sorted(pictures) and pictures.count("u_picture0") == 3,
          "picture 0's row stores stand west of picture 1's, three each")
    seams = [(extent[west][1] + extent[east][0]) / 2 for west, east in zip(order, order[1:])]

    # Measure each channel over its rows between the halos, which leave 2.9 of its 6.9 um. Over the
    # whole channel the 60% bound would allow more cells than the rows hold.
    return {"band_top": band_top, "boundary": seams[2], "band_split": seams[2], "north_runs": [seams[2], seams[4]],
            "channels": [(f"channel {index + 1} (rows between the halos)", west + HALO, east - HALO)
                         for index, (west, east) in enumerate(channels)]}


def compact_floorplan(design, sizes, halves=False):
    components = design["components"]

    # outline and keep-out
    core = [min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27]
    die = design["die"]
    width, height = die[2] - die[0] - 4.32, die[3] - die[1] - 4.32
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    check(abs(width / height - 1.5) < 0.01, f"core {width:.2f} x {height:.2f} um is 3:2 wide")
    check(die_area <= COMPACT_DIE_AREA, f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {die_area:.1f} um2, "
          f"at most {COMPACT_DIE_AREA:.0f} um2")
    placement = [box for layer, box in design["blockages"] if layer == "PLACEMENT"]
    check(len(placement) == 1, "one placement blockage holds the keep-out")
    keepout = placement[0] if placement else [0, 0, 0, 0]
    core_east, core_south = die[2] - 2.16, die[1] + 2.16
    check(abs(keepout[2] - core_east) < 0.01 and abs(keepout[1] - core_south) < 0.01,
          "the keep-out is at the core's south-east corner")
    check(keepout[2] - keepout[0] >= KEEPOUT[0] - 0.001 and keepout[3] - keepout[1] >= KEEPOUT[1] - 0.001,
          f"the keep-out is {keepout[2] - keepout[0]:.3f} x {keepout[3] - keepout[1]:.3f} um, "
          f"at least the monitor's {KEEPOUT[0]} x {KEEPOUT[1]} um")
    keepout_clear(design, sizes, keepout)
    special = {"VDD", "VSS"}

    # utilization over the core less the keep-out, without taps, fill and decaps
    area = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values() if not m.startswith(("TAPCELL", "FILLER", "DECAP")))
    free = width * height - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    utilization = area / free
    check(utilization <= COMPACT_UTILIZATION, f"utilization {100 * utilization:.1f}% is at most {100 * COMPACT_UTILIZATION:.0f}%")

    # macros: one row of row stores flush north, with the channels between them
    macros = {n: c for n, c in components.items() if c[0].startswith("fake")}
    boxes = {n: [x, y, x + sizes[m][0], y + sizes[m][1]] for n, (m, x, y, o) in macros.items()}
    middle = (die[0] + die[2]) / 2
    row = (halves_row if halves else paired_row)(macros, boxes, die, core, middle)
    if row is None:
        return
    band_top = row["band_top"]
    for name, (master, x, y, orientation) in macros.items():
        box = boxes[name]
        if master == "fakeram7_64x256":
            check(abs(box[1] - core_south) < 0.1 and orientation in ("N", "FS"), f"{name} is flush south and faces west")
            check((box[0] < middle) == name.startswith("u_picture0"), f"{name} is in its picture's half")
            check(box[3] < band_top, f"{name} is in the band below the row stores")
        elif master == "fakeregfile_128x64":
            check(box[0] < row["boundary"] < box[2] + 0.1 and orientation == "N",
                  f"{name} stands on the boundary of the halves and faces west")

    # pin sides: west and east pins within the band, north and south as released
    keepout_top = keepout[3]
    band_centre = (die[1] + band_top) / 2
    east_centre = (keepout_top + band_top) / 2
    north_runs = row["north_runs"]
    rules = [(r"in0_", "W", lambda x, y: band_centre < y < band_top), (r"in1_", "W", lambda x, y: y < band_centre),
             (r"(clk|rst_n)$", "W", lambda x, y: abs(y - band_centre) < 5),
             (r"out0_", "E", lambda x, y: east_centre < y < band_top), (r"out1_", "E", lambda x, y: keepout_top < y < east_centre),
             (r"(csr_|pclk|prst_n)", "N", lambda x, y: abs(x - north_runs[0]) < NORTH_RUN),
             (r"gate_", "N", lambda x, y: abs(x - north_runs[1]) < NORTH_RUN), (r"scan_", "S", lambda x, y: True)]
    wrong = []
    for name, (direction, layer, x, y) in design["pins"].items():
        if name in special:
            continue
        edge = "W" if x <= die[0] + 0.1 else "E" if x >= die[2] - 0.1 else "S" if y <= die[1] + 0.1 else "N" if y >= die[3] - 0.1 else "?"
        rule = [(side, where) for pattern, side, where in rules if re.match(pattern, name)]
        if not rule or rule[0][0] != edge or not rule[0][1](x, y) or layer not in SIGNAL_LAYERS:
            wrong.append(name)
    check(len(design["pins"]) >= 300 and not wrong, f"every pin on its side and layer ({len(design['pins'])} read) {' '.join(wrong[:5])}")

    # local density of each region
    regions = {"picture 0 band": [core[0], core_south, row["band_split"], band_top],
               "picture 1 band": [row["band_split"], core_south, core_east, band_top]}
    for region, west, east in row["channels"]:
        regions[region] = [west, band_top, east, die[3] - 2.16]
    for region, box in regions.items():
        blocked_area = sum(max(0, min(box[2], b[2]) - max(box[0], b[0])) * max(0, min(box[3], b[3]) - max(box[1], b[1]))
                           for b in list(boxes.values()) + [keepout])
        cells = 0.0
        for name, (master, x, y, orientation) in components.items():
            if master.startswith(("fake", "TAPCELL", "FILLER", "DECAP")):
                continue
            w, h = sizes[master]
            if box[0] <= x + w / 2 < box[2] and box[1] <= y + h / 2 < box[3]:
                cells += w * h
        room = (box[2] - box[0]) * (box[3] - box[1]) - blocked_area
        check(cells / room <= REGION_DENSITY, f"{region}: {cells:.0f} um2 of cells in {room:.0f} um2, density {100 * cells / room:.1f}%, "
              f"at most {100 * REGION_DENSITY:.0f}%")


def main(path, compact=False, halves=False):
    sizes, outputs = read_lef()
    design = read_def(path)
    components = design["components"]
    print(f"layout targets: {path}")

    if compact:
        compact_floorplan(design, sizes, halves)
    else:
        released_floorplan(design, sizes)

    # scan chains
    driver = {}
    readers = {}
    pins_of = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                if design["pins"].get(pin, ("INPUT",))[0] == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    readers.setdefault(net, []).append(("PIN", pin))
            elif pin in outputs.get(components.get(component, ("",))[0], ()):
                driver[net] = (component, pin)
            else:
                readers.setdefault(net, []).append((component, pin))
            pins_of[(component, pin)] = net

    def source(net):
        while net in driver:
            component, pin = driver[net]
            if component == "PIN":
                return driver[net]
            master = components[component][0]
            if not THROUGH.match(master):
                return driver[net]
            net = pins_of.get((component, "CLK" if master.startswith("ICG") else "A"))
        return None

    def domain(flop):
        found = source(pins_of.get((flop, "CLK")))
        return found[1] if found and found[0] == "PIN" else None

    def first_stage(flop):
        found = source(pins_of.get((flop, "D")))
        if not found or found[0] == "PIN":
            return False
        master = components[found[0]][0]
        return bool(re.match(r"^(DFF|SDF)", master)) and domain(found[0]) != domain(flop)

    # follow a net through buffers and inverters to the scan inputs and scan_out ports that it reaches
    def reached(net):
        queue, seen, found = [net], set(), []
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for component, pin in readers.get(net, []):
                if component == "PIN":
                    found.append(pin) if pin.startswith("scan_out") else None
                elif pin == "SI":
                    found.append(component)
                elif THROUGH.match(components[component][0]) and not components[component][0].startswith("ICG"):
                    queue.append(pins_of.get((component, "Y")))
        return found

    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    chained = set()
    lengths = {"clk": [], "pclk": []}
    for index in range(17):
        chain = []
        found = reached(pins_of.get(("PIN", f"scan_in[{index}]")))
        while len(found) == 1 and found[0] in scan_flops and found[0] not in chain:
            chain.append(found[0])
            found = reached(pins_of.get((found[0], "QN")))
        clock = "pclk" if index == 16 else "clk"
        clocks = {domain(flop) for flop in chain}
        check(found == [f"scan_out[{index}]"], f"chain {index} runs from scan_in to scan_out, {len(chain)} flops")
        check(clocks == {clock}, f"chain {index} stays on {clock}")
        if chain:
            check(not first_stage(chain[-1]), f"chain {index} does not end on a synchronizer's first stage")
        lengths[clock].append(len(chain))
        chained |= set(chain)
    check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops are in a chain")
    spread = max(lengths["clk"]) - min(lengths["clk"]) if lengths["clk"] else 0
    check(spread <= 0.1 * max(lengths["clk"] or [1]), f"the 16 core chains hold {min(lengths['clk'] or [0])} to {max(lengths['clk'] or [0])} flops")

    # routing layers
    special = {"VDD", "VSS"}
    check(not [w for w in design["wires"] if w[0] not in special and w[1] not in SIGNAL_LAYERS and not w[1].startswith("V")],
          "signal wires stay on M1 to M7")
    settings = open(os.path.join(os.path.dirname(__file__), "..", "flow", "constraints.tcl")).read()
    layers = re.search(r"set_routing_layers -signal M(\d)-M(\d) -clock M(\d)-M(\d)", settings)
    check(layers is not None and max(int(v) for v in layers.groups()) <= 7 and min(int(v) for v in layers.groups()) >= 1,
          "the flow routes signals and clocks within M1 to M7")

    print(f"layout targets: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    halves = "--halves" in arguments
    compact = "--compact" in arguments or halves
    arguments = [a for a in arguments if a not in ("--compact", "--halves")]
    sys.exit(main(arguments[0], compact, halves))
