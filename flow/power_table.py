#!/usr/bin/env python3
"""Power by component from sign-off's instance report"""

import argparse
import collections
import csv
import re
import sys

MACRO_FIXED_MW = {"fakeram7_256x256": 5.0, "fakeram_256x128": 2.5, "fakeram7_64x256": 4.0, "fakeregfile_128x64": 1.5}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
CLOCK_BUFFER = re.compile(r"^clk(buf|load)_")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
parser.add_argument("netlist", help="the final netlist that the run read")
parser.add_argument("--title", default="", help="title of the table")
parser.add_argument("--each", action="store_true", help="a row for each macro and each picture's unit")
args = parser.parse_args()


def unit_of(name):
    """Name the unit of a register or gate from its hierarchical name."""
    parts = name.lstrip("\\").split(".")
    if parts[0].startswith("spare_"):
        return "spare cells"
    if len(parts) < 2:
        return None
    if parts[0].startswith("u_picture") and len(parts) > 2:
        sub = re.sub(r"\[\d+\]$", "", parts[1])
        return f"{parts[0]}.{sub}"
    if parts[0].startswith("u_picture"):
        return f"{parts[0]} control"
    return parts[0]


# read the instances and their power in mW
print(f"power table: reading {args.instances}", file=sys.stderr)
power = {}
cells = {}
with open(args.instances) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        power[row["instance"]] = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        cells[row["instance"]] = row["cell"]

# read the netlist's connections, so that each logic cell can take the unit of what it drives
print(f"power table: reading {args.netlist}", file=sys.stderr)
outputs = collections.defaultdict(list)
loads = collections.defaultdict(list)
with open(args.netlist) as handle:
    text = handle.read()
for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    cell, name, body = match.groups()
    name = name.lstrip("\\")
    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
        net = net.strip()
        if not net:
            continue
        if pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
            outputs[name].append(net)
        else:
            loads[net].append(name)

# label registers, gates and spares by name, then each logic cell by the units of its loads
label = {}
for name, cell in cells.items():
    key = name.lstrip("\\")
    if cell.startswith("fake") or CLOCK_BUFFER.match(key):
        continue
    unit = unit_of(key)
    if unit and (REGISTER.match(cell) or unit == "spare cells"):
        label[key] = unit
changed = True
passes = 0
while changed and passes < 100:
    changed = False
    passes += 1
    for name, nets in outputs.items():
        if name in label or name not in power and "\\" + name not in power:
            continue
        votes = collections.Counter(label[load] for net in nets for load in loads.get(net, ()) if load in label)
        if votes:
            label[name] = votes.most_common(1)[0][0]
            changed = True
print(f"power table: labelled the logic in {passes} passes", file=sys.stderr)

# sum by component
rows = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
macro_clock = collections.defaultdict(float)
for name, values in power.items():
    key = name.lstrip("\\")
    cell = cells[name]
    if cell.startswith(("DECAP", "FILLER", "TAP")):
        component = "fill, taps and decaps"
    elif cell.startswith("fake"):
        component = f"macro {key.replace('.u_macro', '')}" if args.each else f"macros {cell}"
    elif CLOCK_BUFFER.match(key):
        component = "clock tree buffers"
    elif REGISTER.match(cell):
        kind = "clock gates" if cell.startswith("ICG") else "registers"
        component = f"{label.get(key, 'top')} {kind}"
    else:
        component = f"{label.get(key, 'unlabelled')} logic"
    if not args.each:
        component = re.sub(r"^u_picture\d\.?", "pictures' ", component).replace("pictures'  ", "pictures' ")
    for index, value in enumerate(values):
        rows[component][index] += value

total = sum(values[3] for values in rows.values())
fixed = 0.0
for name, cell in cells.items():
    fixed += MACRO_FIXED_MW.get(cell, 0.0)

# print the table in reStructuredText
width = max(len(name) for name in rows) + 2
rule = "=" * width + " " + " ".join(["=" * 9] * 4)
if args.title:
    print(args.title)
    print("~" * len(args.title))
    print()
print(rule)
print(f"{'Component':<{width}} {'Internal':>9} {'Switching':>9} {'Leakage':>9} {'Total':>9}")
print(rule)
for name, values in sorted(rows.items(), key=lambda item: -item[1][3]):
    if values[3] < 0.0005:
        continue
    print(f"{name:<{width}} " + " ".join(f"{value:9.3f}" for value in values))
print(f"{'macro figures of the specification':<{width}} {'':>9} {'':>9} {'':>9} {fixed:9.3f}")
print(rule)
print(f"{'total':<{width}} {'':>9} {'':>9} {'':>9} {total + fixed:9.3f}")
print(rule)
