#!/usr/bin/env python3
# Spare group places

# Usage: spare_plan.py DEF HOT_SPOTS PLAN
# Reads a globally placed layout and writes the place of every spare cell, in database units.
import glob
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
MACROS = {"fakeram7_256x256", "fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64"}
HALO = 2.0
# A channel that takes two pin edges has room for a group only with less clearance.
PIN_EDGE_CLEARANCE = float(os.environ.get("SPARE_PIN_EDGE_CLEARANCE", "5.0"))
HOT_SPOT_MARGIN = 5.0
REACH = 26.0
CORE_EDGE_CLEARANCE = 8.0
GROUP_ROWS = 4
GAP_SITES = 2
EDGE_OFFSET = 3.0
EDGE_STEP = 4.0

KINDS = {
    "dff": "SDFHx1_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "hold": "HB4xp67_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R",
    "or2": "OR2x2_ASAP7_75t_R",
    "and3": "AND3x1_ASAP7_75t_R",
    "and4": "AND4x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}

BASIC = {"dff": 1, "inv": 2, "buf": 1, "hold": 1, "nand2": 1, "nor2": 1, "and2": 2, "or2": 1, "and3": 1,
         "and4": 1, "aoi22": 1, "oai22": 1, "ao22": 1, "xor2": 1, "tielo": 2}
PAIR = dict(BASIC, dff=2)
PORT = dict(PAIR, inv=4, nor2=3, or2=2, and3=3, and4=3, ao22=3)
RECORD = dict(PAIR, and2=8)

# area groups: name, contents, flop clock, count, register name patterns of the area
RECORD_BITS = r"\.own\.u_record\.groups\[(0\]\.stored\[[012]|1\]\.stored\[15)\]"
AREAS = [
    ("port", PORT, "pclk", 4, [r"^u_port\.(address_pin|write_pin|state|error_write|csr_rdata)\[?",
                               r"^u_port\.g_geometry\[\d\]\.control_value\["]),
    ("copy", PAIR, "clk", 2, [r"^u_slots\.g_slot\[0\]\.(control_copy|width_copy)\["]),
    ("copy", PAIR, "clk", 2, [r"^u_slots\.g_slot\[1\]\.(control_copy|width_copy)\["]),
]

# one record group for each CTU record of each picture, at the record's mode and ALF enable bits,
# or at the registers that a revision names in SPARE_RECORDS, one pattern a group
RECORDS = os.environ.get("SPARE_RECORDS", "").split() or [
    r"^u_picture0\.u_loader\.entries\[1\]" + RECORD_BITS, r"^u_picture0\.u_loader\.entries\[3\]" + RECORD_BITS,
    r"^u_picture1\.u_loader\.entries\[1\]" + RECORD_BITS, r"^u_picture1\.u_loader\.entries\[3\]" + RECORD_BITS]
for pattern in RECORDS:
    AREAS.append(("record", RECORD, "clk", 1, [pattern]))

# Revision C carries ECO 2's gate logic, the only area that ECO 2 emptied of flops, AND2 and AND4,
# so it asks for gate groups with SPARE_GATE_GROUPS.
GATE = dict(PAIR, and2=4, and4=3, aoi22=3)
GATE_GROUPS = int(os.environ.get("SPARE_GATE_GROUPS", "0"))
if GATE_GROUPS:
    AREAS.append(("gate", GATE, "clk", GATE_GROUPS, [r"^u_gate\.(later_slot|wait_low|picture_whole|request_slot)"]))

# registers of the register port's clock, which only a flop on pclk can serve
PORT_REGISTERS = r"^u_port(_reset)?\."


def read_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef/*.lef")):
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for found in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, orient, count, step = found.groups()
        rows.append((int(y), int(x), int(x) + int(count) * int(step), orient, int(step)))
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section, re.M):
        name, master, status, x, y, orient = found.groups()
        components.append((name.replace("\\", ""), master, status, int(x), int(y), orient))
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for found in re.finditer(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
        pins.append((int(found.group(1)), int(found.group(2))))
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for found in re.finditer(r"-\s+PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blockages.append(tuple(int(v) for v in found.groups()))
    return units, rows, components, pins, blockages


def footprint(master, orient, sizes, units):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return round(width * units), round(height * units)


def main(def_path, hot_spot_path, plan_path):
    sizes = read_sizes()
    units, rows, components, pins, blockages = read_def(def_path)
    print(f"spare plan: {len(components)} cells and {len(rows)} row segments in {def_path}")
    row_height = round(sizes["SDFHx1_ASAP7_75t_R"][1] * units)
    site = rows[0][4]

    # boxes where no spare may stand
    forbidden = [(box, "keep-out") for box in blockages]
    for name, master, status, x, y, orient in components:
        if master not in MACROS:
            continue
        width, height = footprint(master, orient, sizes, units)
        halo = round(HALO * units)
        forbidden.append(((x - halo, y - halo, x + width + halo, y + height + halo), f"halo of {name}"))
        clearance = round((HALO + PIN_EDGE_CLEARANCE) * units)
        if orient in ("N", "FS"):
            edge = (x - clearance, y - halo, x, y + height + halo)
        else:
            edge = (x + width, y - halo, x + width + clearance, y + height + halo)
        forbidden.append((edge, f"pin edge of {name}"))
    # Keep a band along the core's edges for the port registers and buffers, which stand by their pins.
    core = (min(row[1] for row in rows), min(row[0] for row in rows),
            max(row[2] for row in rows), max(row[0] for row in rows) + row_height)
    band = round(CORE_EDGE_CLEARANCE * units)
    forbidden += [((core[0], core[1], core[0] + band, core[3]), "west edge"),
                  ((core[2] - band, core[1], core[2], core[3]), "east edge"),
                  ((core[0], core[1], core[2], core[1] + band), "south edge"),
                  ((core[0], core[3] - band, core[2], core[3]), "north edge")]
    margin = round(HOT_SPOT_MARGIN * units)
    for line in open(hot_spot_path):
        words = line.split("#")[0].split()
        if not words:
            continue
        x0, y0, x1, y1 = (round(float(v) * units) for v in words[:4])
        forbidden.append(((x0 - margin, y0 - margin, x1 + margin, y1 + margin), "hot spot " + " ".join(words[4:])))
    print(f"spare plan: {len(forbidden)} boxes kept clear")

    # free site intervals of each row, less fixed cells and kept-clear boxes
    free = {}
    orients = {}
    for y, x0, x1, orient, step in rows:
        free.setdefault(y, []).append([x0, x1])
        orients[y] = orient

    def cut(y, start, end):
        kept = []
        for low, high in free.get(y, []):
            if end <= low or start >= high:
                kept.append([low, high])
                continue
            if start > low:
                kept.append([low, start])
            if end < high:
                kept.append([end, high])
        free[y] = kept

    for name, master, status, x, y, orient in components:
        if status == "FIXED" and master not in MACROS:
            width, height = footprint(master, orient, sizes, units)
            cut(y, x, x + width)
    for (x0, y0, x1, y1), reason in forbidden:
        for y in list(free):
            if y < y1 and y + row_height > y0:
                cut(y, x0, x1)
    row_ys = sorted(free)

    def snap_down(value):
        return value - value % site

    def snap_up(value):
        return value + (-value) % site

    # Pack a group's cells into its rows, widest first, in the narrowest block that takes them.
    def pack(cells):
        widths = {cell: footprint(cell[1], "N", sizes, units)[0] for cell in cells}
        total = sum(widths.values())
        block = snap_up(math.ceil(total / GROUP_ROWS))
        while True:
            loads = [0] * GROUP_ROWS
            rows_of = {}
            for cell in sorted(cells, key=lambda item: (-widths[item], item[0])):
                row = min(range(GROUP_ROWS), key=lambda index: (loads[index], index))
                if loads[row] + widths[cell] > block:
                    break
                rows_of[cell] = (row, loads[row])
                loads[row] += widths[cell]
            else:
                return block, rows_of
            block += site

    # the free block of GROUP_ROWS rows whose centre is nearest a point
    def nearest_block(width, x, y):
        best = None
        padded = width + 2 * GAP_SITES * site
        for index in range(len(row_ys) - GROUP_ROWS + 1):
            ys = row_ys[index:index + GROUP_ROWS]
            if ys[-1] - ys[0] != (GROUP_ROWS - 1) * row_height:
                continue
            centre_y = ys[0] + GROUP_ROWS * row_height / 2
            if best and abs(centre_y - y) > best[0]:
                continue
            spans = [list(span) for span in free[ys[0]]]
            for other in ys[1:]:
                spans = [[max(a[0], b[0]), min(a[1], b[1])] for a in spans for b in free[other]
                         if max(a[0], b[0]) < min(a[1], b[1])]
            for low, high in spans:
                if high - low < padded:
                    continue
                start = min(max(snap_down(round(x - width / 2)), snap_up(low) + GAP_SITES * site),
                            snap_down(high) - width - GAP_SITES * site)
                if start < low + GAP_SITES * site or start + width > high - GAP_SITES * site:
                    continue
                distance = abs(start + width / 2 - x) + abs(centre_y - y)
                if best is None or distance < best[0]:
                    best = (distance, start, ys)
        return best

    groups = []
    cells_out = []

    def place_group(name, role, contents, clock, x, y):
        cells = []
        for kind, count in contents.items():
            for index in range(count):
                cells.append((f"spare_{name}_{kind}_{index}", KINDS[kind], kind))
        width, rows_of = pack(cells)
        found = nearest_block(width, x, y)
        if found is None:
            sys.exit(f"spare plan: no free block of {width / units:.2f} um for group {name}")
        distance, start, ys = found
        for y_row in ys:
            cut(y_row, start - GAP_SITES * site, start + width + GAP_SITES * site)
        logic = [cell for cell in cells if cell[2] != "tielo"]
        ties = {cell[0]: index % 2 for index, cell in enumerate(logic)}
        for cell in cells:
            row, offset = rows_of[cell]
            y_row = ys[row]
            tie = "-" if cell[2] == "tielo" else f"spare_{name}_tie_{1 if cell[2] == 'dff' else ties[cell[0]]}"
            flop_clock = clock if cell[2] == "dff" else "-"
            cells_out.append((cell[0], cell[1], start + offset, y_row, orients[y_row], name, cell[2], tie, flop_clock))
        centre = ((start + width / 2) / units, (ys[0] + GROUP_ROWS * row_height / 2) / units)
        groups.append((name, role, centre, (x / units, y / units)))
        print(f"spare plan: group {name} ({role}) at {centre[0]:.2f} {centre[1]:.2f} um, "
              f"{distance / units:.2f} um from its aim, {len(cells)} cells in {width / units:.2f} um")
        return centre

    # area groups beside the registers that ECO 1 connected
    counters = {}
    for role, contents, clock, count, patterns in AREAS:
        members = [(x, y, master) for name, master, status, x, y, orient in components
                   if any(re.search(pattern, name) for pattern in patterns)]
        if not members:
            sys.exit(f"spare plan: no register matches the {role} area {patterns}")
        centre_x = sum(footprint(m, "N", sizes, units)[0] / 2 + x for x, y, m in members) / len(members)
        centre_y = sum(row_height / 2 + y for x, y, m in members) / len(members)
        print(f"spare plan: {role} area of {len(members)} cells centred at {centre_x / units:.2f} {centre_y / units:.2f} um")
        for _ in range(count):
            index = counters.get(role, 0)
            counters[role] = index + 1
            place_group(f"{role}{index}", role, contents, clock, centre_x, centre_y)

    # logic cells that a group must reach
    logic = []
    for name, master, status, x, y, orient in components:
        if master in MACROS or status == "FIXED" or master.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
            continue
        width, height = footprint(master, orient, sizes, units)
        logic.append(((x + width / 2) / units, (y + height / 2) / units))

    # Port buffers come beside the pins, and hold buffers beside the macros' pin edges, after this
    # stage. Reach those places too.
    inset = round(EDGE_OFFSET * units)
    macro_boxes = [box for box, reason in forbidden if reason.startswith("halo")]
    for x, y in pins:
        x = min(max(x, core[0] + inset), core[2] - inset)
        y = min(max(y, core[1] + inset), core[3] - inset)
        pin_x = x
        for x0, y0, x1, y1 in macro_boxes:
            if x0 < x < x1 and y0 < y < y1:
                x = x0 - inset if x - x0 < x1 - x else x1 + inset

        # Over macros that stand back to back, or flush with the core's edge, the side step can land
        # in another macro or outside the rows. Take the nearest free place below or beside them.
        def blocked(px, py):
            return (not (core[0] <= px <= core[2] and core[1] <= py <= core[3])
                    or any(x0 < px < x1 and y0 < py < y1 for x0, y0, x1, y1 in macro_boxes))
        if blocked(x, y):
            candidates = [(bx, by) for x0, y0, x1, y1 in macro_boxes
                          for bx, by in ((x0 - inset, y), (x1 + inset, y), (x, y0 - inset), (x, y1 + inset))
                          if not blocked(bx, by)]
            # Channels narrower than twice the side step leave no place beside the macros: take the
            # place below them.
            if not candidates:
                candidates = [(pin_x, y0 - inset) for x0, y0, x1, y1 in macro_boxes if not blocked(pin_x, y0 - inset)]
            x, y = min(candidates, key=lambda point: abs(point[0] - x) + abs(point[1] - y))
        logic.append((x / units, y / units))
    for name, master, status, x, y, orient in components:
        if master not in MACROS:
            continue
        width, height = footprint(master, orient, sizes, units)
        edge = x - inset if orient in ("N", "FS") else x + width + inset
        for step in range(0, height + 1, round(EDGE_STEP * units)):
            logic.append((edge / units, (y + step) / units))

    # Repair buffers the long nets of a side's pins along that side of the core, away from the pins
    # themselves. Where SPARE_EDGES names sides, reach every free place along them too.
    for side in os.environ.get("SPARE_EDGES", "").split():
        along = range(core[0] + inset, core[2] - inset + 1, round(EDGE_STEP * units)) if side in ("south", "north") \
            else range(core[1] + inset, core[3] - inset + 1, round(EDGE_STEP * units))
        for position in along:
            point = {"south": (position, core[1] + inset), "north": (position, core[3] - inset),
                     "west": (core[0] + inset, position), "east": (core[2] - inset, position)}[side]
            if not any(x0 < point[0] < x1 and y0 < point[1] < y1 for x0, y0, x1, y1 in macro_boxes + blockages):
                logic.append((point[0] / units, point[1] / units))
    print(f"spare plan: {len(logic)} logic cells, pins and macro pin edge points to reach within {REACH:.0f} um")

    # bins whose centre can take a basic group's block
    bin_size = 5.0
    basic_width = pack([(kind, KINDS[kind], kind) for kind, count in BASIC.items() for _ in range(count)])[0]
    usable = set()
    for index in range(len(row_ys) - GROUP_ROWS + 1):
        ys = row_ys[index:index + GROUP_ROWS]
        if ys[-1] - ys[0] != (GROUP_ROWS - 1) * row_height:
            continue
        spans = [list(span) for span in free[ys[0]]]
        for other in ys[1:]:
            spans = [[max(a[0], b[0]), min(a[1], b[1])] for a in spans for b in free[other]
                     if max(a[0], b[0]) < min(a[1], b[1])]
        bin_y = int((ys[0] + GROUP_ROWS * row_height / 2) / units // bin_size)
        for low, high in spans:
            first = (low + (GAP_SITES * site + basic_width / 2)) / units
            last = (high - (GAP_SITES * site + basic_width / 2)) / units
            if first <= last:
                for bin_x in range(int(first // bin_size), int(last // bin_size) + 1):
                    usable.add((bin_x, bin_y))
    print(f"spare plan: {len(usable)} bins of {bin_size:.0f} um can take a basic group")

    # Add groups where most points are still out of reach of a serving group, until none is.
    def cover(points, role, contents, clock, serving):
        tried = set()
        while True:
            centres = [centre for name, kind, centre, aim in groups if kind in serving]
            open_cells = [(x, y) for x, y in points
                          if all(abs(x - gx) + abs(y - gy) > REACH for gx, gy in centres)]
            if not open_cells:
                return
            counts = {}
            for x, y in open_cells:
                key = (int(x // bin_size), int(y // bin_size))
                counts[key] = counts.get(key, 0) + 1
            span = int(REACH // bin_size) - 1
            scores = {}
            for (bx, by), number in counts.items():
                for dx in range(-span, span + 1):
                    for dy in range(abs(dx) - span, span - abs(dx) + 1):
                        key = (bx + dx, by + dy)
                        scores[key] = scores.get(key, 0) + number
            candidates = [(score, key) for key, score in scores.items() if key not in tried and key in usable]
            if candidates:
                score, (cx, cy) = max(candidates)
                aim = ((cx + 0.5) * bin_size, (cy + 0.5) * bin_size)
                tried.add((cx, cy))
            else:
                aim = open_cells[0]
            index = counters.get(role, 0)
            counters[role] = index + 1
            if index >= 150:
                sys.exit(f"spare plan: more than 150 {role} groups, still out of reach: {open_cells[:5]}")
            place_group(f"{role}{index}", role, contents, clock, aim[0] * units, aim[1] * units)
            print(f"spare plan: {len(open_cells)} points were out of reach of a {role} group")

    # Put a pair of pclk flops within reach of every register of the port's clock.
    port_registers = []
    for name, master, status, x, y, orient in components:
        if re.search(PORT_REGISTERS, name) and re.match(r"^(SDF|DFF)", master):
            width, height = footprint(master, orient, sizes, units)
            port_registers.append(((x + width / 2) / units, (y + height / 2) / units))
    print(f"spare plan: {len(port_registers)} registers on the port's clock")
    cover(port_registers, "pclk", PAIR, "pclk", ("port", "pclk"))

    # Reach every other place with basic groups.
    cover(logic, "grid", BASIC, "clk", ("port", "pclk", "copy", "record", "gate", "grid"))

    # Drop each grid group, last first, whose cells all stay within reach of the others.
    for name, role, centre, aim in list(reversed(groups)):
        if role != "grid":
            continue
        others = [group for group in groups if group[0] != name]
        if all(any(abs(x - gx) + abs(y - gy) <= REACH for _, _, (gx, gy), _ in others) for x, y in logic):
            groups[:] = others
            cells_out[:] = [cell for cell in cells_out if cell[5] != name]
            print(f"spare plan: group {name} dropped, every cell stays within reach without it")

    with open(plan_path, "w") as plan:
        plan.write(f"# spare cells, written by flow/spare_plan.py from {os.path.basename(def_path)}\n")
        for name, role, (x, y), (aim_x, aim_y) in groups:
            plan.write(f"group {name} {role} {x:.3f} {y:.3f} {aim_x:.3f} {aim_y:.3f}\n")
        for cell in cells_out:
            plan.write("cell " + " ".join(str(value) for value in cell) + "\n")
    area = sum(sizes[cell[1]][0] * sizes[cell[1]][1] for cell in cells_out)
    print(f"spare plan: {len(groups)} groups, {len(cells_out)} cells, {area:.2f} um2, written to {plan_path}")


if __name__ == "__main__":
    main(*sys.argv[1:4])
