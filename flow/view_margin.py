#!/usr/bin/env python3
# Timing view with its ports held to the block

import argparse
import math
import re

parser = argparse.ArgumentParser()
parser.add_argument("raw", help="timing view as written")
parser.add_argument("block", help="port slacks of the block under its own constraints")
parser.add_argument("view", help="port slacks of the raw view under the view SDC")
parser.add_argument("output")
arguments = parser.parse_args()


def slacks(path):
    found = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit(f"view margin: {path}: unparsed line '{line.strip()}'")
        found[fields[0]] = {"direction": fields[1], "max": fields[2], "min": fields[3]}
    return found


# The block's database also lists its supply ports, which carry no timing.
block = slacks(arguments.block)
view = slacks(arguments.view)
for name in set(block) ^ set(view):
    timed = block.get(name, view.get(name))
    if timed["max"] != "-" or timed["min"] != "-":
        raise SystemExit(f"view margin: {name} is timed in only one of the block and the view")
block = {name: slacks for name, slacks in block.items() if name in view}

# the excess of each check that the view reads looser than the block, in ps
excess = {}
for name in block:
    for side in ("max", "min"):
        have, want = view[name][side], block[name][side]
        if have == "-" or want == "-":
            if have != want:
                raise SystemExit(f"view margin: {name} {side} is timed in only one of block ({want}) and view ({have})")
            continue
        if float(have) > float(want):
            excess[(name, side)] = math.ceil((float(have) - float(want)) * 100) / 100

# Split the view into the timing groups of each pin, keeping their kind and first delay value.
lines = open(arguments.raw).read().split("\n")
groups = {}
pin = None
group = None
for index, line in enumerate(lines):
    found = re.match(r'\s*(pin|bus)\("([^"]+)"\)', line)
    if found or re.match(r"\s*timing\(\)", line):
        if group:
            group["end"] = index
            group = None
    if found:
        pin = found.group(2)
        continue
    if re.match(r"\s*timing\(\)", line) and pin:
        group = {"start": index, "kind": None, "first": None, "end": len(lines)}
        groups.setdefault(pin, []).append(group)
        continue
    found = re.match(r"\s*timing_type : (\w+);", line)
    if found and pin in groups:
        groups[pin][-1]["kind"] = found.group(1)
    found = re.match(r'\s*values\("(-?[\d.]+)', line)
    if found and pin in groups and groups[pin][-1]["first"] is None:
        groups[pin][-1]["first"] = float(found.group(1))

# An input's check is raised by the excess: setup and recovery for max, hold and removal for min.
# An output has a clock-to-output arc for its late and one for its early paths, and the late one is
# raised for max, the early one lowered for min.
shifts = []
for (name, side), margin in sorted(excess.items()):
    pin_groups = groups.get(name, [])
    if block[name]["direction"] == "input":
        kinds = ("setup_rising", "recovery_rising") if side == "max" else ("hold_rising", "removal_rising")
        chosen = [group for group in pin_groups if group["kind"] in kinds]
        sign = 1
    else:
        arcs = sorted((group for group in pin_groups if group["kind"] == "rising_edge"), key=lambda group: group["first"])
        if len(arcs) < 2:
            raise SystemExit(f"view margin: {name} has no separate early and late clock-to-output arcs")
        chosen = [arcs[-1]] if side == "max" else [arcs[0]]
        sign = 1 if side == "max" else -1
    if not chosen:
        raise SystemExit(f"view margin: no {side} timing group of {name} in {arguments.raw}")
    for group in chosen:
        shifts.append((group, sign * margin))
    print(f"view margin: {name} {'late' if side == 'max' else 'early'} check moved by {margin:.2f} ps")

# Move the delay or constraint values of each chosen group, and no transition table.
for group, amount in shifts:
    table = None
    for index in range(group["start"], group["end"]):
        found = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\(", lines[index])
        if found:
            table = found.group(1)
        if table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint") and \
                re.match(r'\s*(values\()?"-?[\d.]', lines[index]):
            lines[index] = re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group()) + amount:.2f}", lines[index])
open(arguments.output, "w").write("\n".join(lines))
print(f"view margin: {len(shifts)} checks moved, wrote {arguments.output}")
