#!/usr/bin/env python3
# Port slacks under the view SDC and the source constraints

import sys

out = sys.argv[1]


def slacks(path):
    found = {}
    for line in open(path):
        name, setup, hold = line.split()
        found[name] = {"max": setup, "min": hold}
    return found


# Setup binds at the slow corner and hold at the fast one, where the view SDC takes each corner's
# own arrival, so there the two must agree up to the reference register's offset from the mean.
for corner, side in (("slow", "max"), ("fast", "min"), ("slow", "min"), ("fast", "max")):
    view = slacks(f"{out}/block_{corner}.txt")
    source = slacks(f"{out}/block_source_{corner}.txt")
    differences = []
    for name in sorted(view):
        if view[name][side] == "-" or source[name][side] == "-":
            continue
        differences.append((float(view[name][side]) - float(source[name][side]), name))
    differences.sort()
    print(f"read-back: {corner} {side}, view less source over {len(differences)} ports: "
          f"{differences[0][0]:+.2f} ps ({differences[0][1]}) to {differences[-1][0]:+.2f} ps ({differences[-1][1]})")
