#!/usr/bin/env python3
# Hold buffers by endpoint class

import argparse
import collections
import os
import re
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
SRAM_CLASSES = {"fakeram7_256x256": "row stores", "fakeram_256x128": "row stores", "fakeram7_64x256": "delay lines"}
COEFFICIENT_STORE = "fakeregfile_128x64"
PORT_CLASSES = {"rclk": "coefficient store read", "wclk": "coefficient store write"}
SRAM_ORDER = ["row stores", "delay lines", "coefficient store read", "coefficient store write"]
CLASS_ORDER = SRAM_ORDER + ["register D", "register SI", "register SE", "clock gate enables", "output ports", "other"]
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|load_slew|wire)\d+$")
BUFFER = re.compile(r"^(BUF|HB|INV)")
INVERTER = re.compile(r"^INV")
TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|\S")

started = time.time()


def progress(message):
    print(f"hold buffers: {message} ({time.time() - started:.1f} s)", file=sys.stderr, flush=True)


def fail(message):
    print(f"hold buffers: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def short(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def read_lef(paths):
    """Area and pin directions of each LEF macro."""
    areas = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                areas[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == macro:
                    macro = None
                pin = None
    return areas, directions


def read_liberty_ports(path):
    """Clock pins of a macro, and the clock that times each of its other pins."""
    text = read_text(path)
    clocks = set()
    related = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        body = text[match.end():position]
        name = match.group(2)
        if re.search(r"\bclock\s*:\s*true", body):
            clocks.add(name)
        found = set(re.findall(r"\brelated_pin\s*:\s*\"?(\w+)", body))
        if len(found) > 1:
            fail(f"{path}: pin {name} is timed on {', '.join(sorted(found))}")
        if found:
            related[name] = found.pop()
    if not clocks:
        fail(f"{path} names no clock pin")
    return clocks, related


def read_netlist(path):
    """Cells, pin connections by bit, and the ports of a flat netlist."""
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    if tokens.count("module") != 1:
        fail(f"{path} holds {tokens.count('module')} modules, a flat netlist holds one")
    widths = {}
    ports = {}
    cells = {}
    connections = {}
    aliases = []

    def bits_of(expression):
        bits = []
        items = [[]]
        for token in expression:
            if token == ",":
                items.append([])
            elif token not in "{}":
                items[-1].append(token)
        for item in items:
            if not item:
                continue
            name = item[0].lstrip("\\")
            if "'" in name:
                size = name.split("'")[0]
                bits.extend([None] * (int(size) if size else 1))
            elif len(item) == 1 and name in widths:
                high, low = widths[name]
                step = 1 if low >= high else -1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            elif len(item) == 1:
                bits.append(name)
            elif len(item) == 2 and item[1].startswith("["):
                select = item[1][1:-1].split(":")
                if len(select) == 1:
                    bits.append(f"{name}[{int(select[0])}]")
                else:
                    high, low = int(select[0]), int(select[1])
                    step = 1 if low >= high else -1
                    bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                fail(f"{path}: cannot read the connection {' '.join(item)}")
        return bits

    # walk the module's statements
    position = tokens.index("module")
    position = tokens.index(";", position) + 1
    while position < len(tokens) and tokens[position] != "endmodule":
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            span = None
            names = statement[1:]
            if names and names[0].startswith("["):
                high, low = (int(value) for value in names[0][1:-1].split(":"))
                span = (high, low)
                names = names[1:]
            for name in names:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if span:
                    widths[name] = span
                if keyword != "wire":
                    ports[name] = keyword
        elif keyword == "assign":
            equal = statement.index("=")
            aliases.append((bits_of(statement[1:equal]), bits_of(statement[equal + 1:])))
        else:
            if len(statement) < 3 or statement[2] != "(":
                fail(f"{path}: cannot read the statement {' '.join(statement[:6])}")
            cell = keyword
            name = statement[1].lstrip("\\")
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ",":
                    index += 1
                    continue
                if statement[index] != "." or statement[index + 2] != "(":
                    fail(f"{path}: {name} has a connection by position")
                pin = statement[index + 1]
                depth = 1
                close = index + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(statement[close], 0)
                    close += 1
                bits = bits_of(statement[index + 3:close - 1])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                index = close
            cells[name] = cell
            connections[name] = pins

    # expand the port buses
    port_bits = {}
    for name, direction in ports.items():
        for bit in bits_of([name]):
            port_bits[bit] = direction
    return cells, connections, port_bits, aliases


parser = argparse.ArgumentParser(description="Hold buffers of a final netlist by the endpoints that they serve")
parser.add_argument("netlist", help="final netlist, flat Verilog")
parser.add_argument("--instances", help="power/instances.tsv of the sign-off run on that netlist")
parser.add_argument("--lef", action="append", help="LEF files for the cell areas and pin directions "
                    "(the platform's standard cells and the three SRAMs by default)")
parser.add_argument("--liberty", default=os.path.join(PLATFORM, "lib/NLDM"),
                    help="folder of the SRAMs' Liberty files")
args = parser.parse_args()

# read the cell views
lef_files = args.lef or [os.path.join(PLATFORM, f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")] + \
    [os.path.join(PLATFORM, f"lef/{macro}.lef") for macro in (*SRAM_CLASSES, COEFFICIENT_STORE)]
progress(f"reading {len(lef_files)} LEF files")
areas, directions = read_lef(lef_files)
sram_clocks = {}
for macro in (*SRAM_CLASSES, COEFFICIENT_STORE):
    clocks, related = read_liberty_ports(os.path.join(args.liberty, f"{macro}.lib"))
    sram_clocks[macro] = clocks
    if macro == COEFFICIENT_STORE:
        store_ports = related
        if set(PORT_CLASSES) - clocks:
            fail(f"{macro}.lib has clocks {', '.join(sorted(clocks))}, not rclk and wclk")
for clock, kind in PORT_CLASSES.items():
    inputs = sorted(pin for pin, related in store_ports.items()
                    if related == clock and directions[COEFFICIENT_STORE].get(pin) == "INPUT")
    progress(f"{kind} inputs timed on {clock}: {', '.join(inputs)}")

# read the netlist
progress(f"reading {args.netlist}")
cells, connections, port_bits, aliases = read_netlist(args.netlist)
holds = sorted((name for name in cells if name.startswith("hold")),
               key=lambda name: (len(name), name))
for name in holds:
    if not HOLD_BUFFER.match(name) or not BUFFER.match(cells[name]):
        fail(f"{name} ({cells[name]}) is not a hold buffer that repair named")
progress(f"{len(cells)} cells, {len(holds)} hold buffers")
if not holds:
    fail(f"{args.netlist} holds no hold buffer")

# connect drivers and loads
unknown = sorted({cell for cell in cells.values() if cell not in directions})
if unknown:
    fail(f"no LEF macro for {len(unknown)} cell types, first {unknown[0]}")
loads = collections.defaultdict(list)
outputs = {}
for name, pins in connections.items():
    pin_directions = directions[cells[name]]
    for pin, net in pins.items():
        direction = pin_directions.get(re.sub(r"\[\d+\]$", "", pin))
        if direction is None:
            fail(f"{name} ({cells[name]}) has no pin {pin}")
        if net is None:
            continue
        if direction == "OUTPUT":
            outputs.setdefault(name, []).append(net)
        else:
            loads[net].append((name, pin))
for targets, sources in aliases:
    for target, source in zip(targets, sources):
        if source is not None:
            loads[source].append(("assign", target))


def endpoint_class(name, pin):
    """Class of one load pin that ends a hold chain."""
    cell = cells[name]
    base = re.sub(r"\[\d+\]$", "", pin)
    if cell in SRAM_CLASSES and base not in sram_clocks[cell]:
        return SRAM_CLASSES[cell]
    if cell == COEFFICIENT_STORE and store_ports.get(base) in PORT_CLASSES and base not in sram_clocks[cell]:
        return PORT_CLASSES[store_ports[base]]
    if FLOP.match(cell) and pin in ("D", "SI", "SE"):
        return f"register {pin}"
    if CLOCK_GATE.match(cell) and pin in ("ENA", "SE"):
        return "clock gate enables"
    return "other"


# follow each hold buffer forward to its endpoints
progress("following the hold chains")
hold_set = set(holds)
reach = {}
walked = set()


def endpoints_of(net, trail):
    if net in reach:
        return reach[net]
    if net in trail:
        fail(f"the hold chain through {net} loops")
    found = set()
    if port_bits.get(net) == "output":
        found.add(("output ports", net))
    for name, pin in loads.get(net, ()):
        if name == "assign":
            found |= endpoints_of(pin, trail | {net})
        elif name in hold_set or REPAIR_BUFFER.match(name) and BUFFER.match(cells[name]):
            if name not in hold_set:
                walked.add(name)
            for output in outputs.get(name, ()):
                found |= endpoints_of(output, trail | {net})
        else:
            found.add((endpoint_class(name, pin), (name, pin)))
    reach[net] = found
    return found


sys.setrecursionlimit(100000)
classes = {}
for name in holds:
    nets = outputs.get(name, [])
    if len(nets) != 1:
        fail(f"{name} ({cells[name]}) has {len(nets)} connected outputs, expected 1")
    served = endpoints_of(nets[0], frozenset())
    if not served:
        fail(f"{name} output {nets[0]} reaches no endpoint")
    kinds = sorted({kind for kind, _ in served}, key=CLASS_ORDER.index)
    classes[name] = kinds[0] if len(kinds) == 1 else "mixed: " + " and ".join(kinds)

# count the hold buffers in front of each SRAM input pin
buffers_per_pin = collections.Counter()
for name in holds:
    for kind, endpoint in reach[outputs[name][0]]:
        if kind in SRAM_ORDER:
            buffers_per_pin[(kind, endpoint)] += 1
sram_pins = collections.Counter()
for name, pins in connections.items():
    for pin, net in pins.items():
        if net is not None and directions[cells[name]].get(re.sub(r"\[\d+\]$", "", pin)) == "INPUT":
            kind = endpoint_class(name, pin) if cells[name] in (*SRAM_CLASSES, COEFFICIENT_STORE) else None
            if kind in SRAM_ORDER:
                sram_pins[kind] += 1

# read the power of each instance
power = {}
if args.instances:
    progress(f"reading {args.instances}")
    if not os.path.isfile(args.instances):
        fail(f"{args.instances} is missing")
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TABLE_COLUMNS:
            fail(f"{args.instances} line 1: columns {' '.join(header)}, expected {' '.join(TABLE_COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(TABLE_COLUMNS):
                    raise ValueError(f"{len(fields)} fields")
                values = [float(value) for value in fields[2:]]
            except ValueError as error:
                fail(f"{args.instances} line {number} cannot be parsed ({error}): {line.strip()[:80]}")
            power[fields[0].lstrip("\\")] = (fields[1], values[3] * 1e3)
    progress(f"{len(power)} instances with power")
    for name in holds:
        if name not in power:
            fail(f"{name} is not in {args.instances}")
        if power[name][0] != cells[name]:
            fail(f"{name} is {cells[name]} in the netlist and {power[name][0]} in {args.instances}")

# sum by class
cell_types = sorted({cells[name] for name in holds}, key=lambda cell: (not cell.startswith("HB"), cell))
rows = {kind: {"buffers": 0, "cells": collections.Counter(), "area": 0.0, "power": 0.0} for kind in CLASS_ORDER}
for name in holds:
    row = rows.setdefault(classes[name], {"buffers": 0, "cells": collections.Counter(), "area": 0.0, "power": 0.0})
    row["buffers"] += 1
    row["cells"][cells[name]] += 1
    row["area"] += areas[cells[name]]
    row["power"] += power[name][1] if power else 0.0
order = CLASS_ORDER + sorted(kind for kind in rows if kind not in CLASS_ORDER)
total = sum(row["buffers"] for row in rows.values())
if total != len(holds) or len(classes) != len(holds):
    fail(f"the classes hold {total} buffers, the netlist {len(holds)}")

# print the table in reStructuredText
short_names = [short(cell) for cell in cell_types]
width = max(len(kind) for kind in order + ["total"]) + 2
columns = [("Buffers", 7)] + [(name, max(len(name), 5)) for name in short_names] + [("Area (um2)", 10)]
if power:
    columns.append(("Power (mW)", 10))
rule = "=" * width + " " + " ".join("=" * size for _, size in columns)
print(f"Hold buffers of {args.netlist}, areas from the cells' LEF sizes" +
      (f", power from {args.instances} (an estimate)" if power else ""))
print()
print(rule)
print(f"{'Class':<{width}} " + " ".join(f"{title:>{size}}" for title, size in columns))
print(rule)


def table_line(title, buffers, counts, area, watts):
    fields = [f"{buffers:>7}"] + [f"{counts[cell]:>{size}}" for cell, (_, size) in zip(cell_types, columns[1:])]
    fields.append(f"{area:>10.2f}")
    if power:
        fields.append(f"{watts:>10.4f}")
    print(f"{title:<{width}} " + " ".join(fields))


for kind in order:
    row = rows[kind]
    table_line(kind, row["buffers"], row["cells"], row["area"], row["power"])
print(rule)
table_line("total", total, collections.Counter(cells[name] for name in holds),
           sum(row["area"] for row in rows.values()), sum(row["power"] for row in rows.values()))
print(rule)

# print the SRAM input pins behind hold buffers
print()
rule = "=" * 26 + " " + " ".join(["=" * 10] * 3)
print(rule)
print(f"{'SRAM inputs':<26} {'Pins':>10} {'Buffered':>10} {'Mean':>10}")
print(rule)
for kind in SRAM_ORDER:
    counts = [count for (pin_kind, _), count in buffers_per_pin.items() if pin_kind == kind]
    mean = sum(counts) / len(counts) if counts else 0.0
    print(f"{kind:<26} {sram_pins[kind]:>10} {len(counts):>10} {mean:>10.2f}")
print(rule)
print("Buffered is the number of input pins with at least one hold buffer in front of them, and mean the hold")
print("buffers in front of each such pin. A buffer counts for every pin that its chain reaches.")

# list what the other class ends on, and what lies behind a logic inverter
other_kinds = collections.Counter()
behind = collections.defaultdict(collections.Counter)
for kind, endpoint in set().union(*reach.values()):
    if kind != "other":
        continue
    name, pin = endpoint
    key = f"{short(cells[name])} {pin}"
    other_kinds[key] += 1
    if INVERTER.match(cells[name]):
        for output in outputs.get(name, ()):
            behind[key].update({further for further, _ in endpoints_of(output, frozenset())})
if other_kinds:
    print()
    print("Input pins of the other class, with the classes behind each inverter:")
    for key, count in other_kinds.most_common():
        further = ", ".join(f"{kind} {number}" for kind, number in behind[key].most_common())
        print(f"  {key}: {count}" + (f", behind it {further}" if further else ""))
progress(f"walked through {len(walked)} other buffers that repair inserted")
progress(f"done, {total} hold buffers in {sum(1 for row in rows.values() if row['buffers'])} classes")
