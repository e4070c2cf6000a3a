#!/usr/bin/env python3
# Timing view with its inputs held to the block

import argparse
import math
import re

parser = argparse.ArgumentParser()
parser.add_argument("raw", help="timing view as written")
parser.add_argument("block", help="input slacks of the block under its own constraints")
parser.add_argument("view", help="input slacks of the raw view under the view SDC")
parser.add_argument("output")
arguments = parser.parse_args()


def slacks(path):
    found = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"view margin: {path}: unparsed line '{line.strip()}'")
        found[fields[0]] = dict(zip(("max", "min"), fields[1:]))
    return found


block = slacks(arguments.block)
view = slacks(arguments.view)
if sorted(block) != sorted(view):
    raise SystemExit("view margin: the block and the view list other inputs")

# Raise the checks of each input whose slack in the view exceeds the block's, by that excess, so
# that the view is never looser than the block. Setup and recovery checks count for max, hold and
# removal checks for min.
raise_by = {}
for name in block:
    for side in ("max", "min"):
        have, want = view[name][side], block[name][side]
        if have == "-" or want == "-":
            if have != want:
                raise SystemExit(f"view margin: {name} {side} is timed in only one of block ({want}) and view ({have})")
            continue
        excess = float(have) - float(want)
        if excess > 0:
            raise_by[(name, side)] = math.ceil(excess * 100) / 100

text = open(arguments.raw).read()
output = []
pin = None
side = None
changed = set()
for line in text.split("\n"):
    found = re.match(r'\s*pin\("([^"]+)"\)', line)
    if found:
        pin = found.group(1)
        side = None
    found = re.match(r"\s*timing_type : (setup|recovery|hold|removal)_rising;", line)
    if found:
        side = "max" if found.group(1) in ("setup", "recovery") else "min"
    elif re.match(r"\s*timing_type :", line):
        side = None
    if side and (pin, side) in raise_by and re.match(r'\s*(values\(")?"?-?[\d.]+(,-?[\d.]+)*"', line.strip()):
        margin = raise_by[(pin, side)]
        line = re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group()) + margin:.2f}", line)
        changed.add((pin, side))
    output.append(line)

missing = set(raise_by) - changed
if missing:
    raise SystemExit(f"view margin: no check arc of {sorted(missing)} in {arguments.raw}")
open(arguments.output, "w").write("\n".join(output))
for (name, side), margin in sorted(raise_by.items()):
    print(f"view margin: {name} {'setup' if side == 'max' else 'hold'} raised by {margin:.2f} ps")
print(f"view margin: {len(raise_by)} checks raised, wrote {arguments.output}")
