#!/usr/bin/env python3
# Block slacks under the view SDCs and the source constraints

import sys

out = sys.argv[1]
tolerance = 2.0
failures = 0


def slacks(path):
    found = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            raise SystemExit(f"read-back: FAIL {path}: unparsed line '{line.strip()}'")
        found[fields[0]] = {"max": fields[1], "min": fields[2]}
    return found


# A difference is the view's slack less the block's. Above the tolerance the view is looser than
# the block, which fails; below it the view is stricter, which is listed.
for mode in ("func", "shift"):
    for corner in ("slow", "typical", "fast"):
        view = slacks(f"{out}/block_{mode}_{corner}.txt")
        block = slacks(f"{out}/block_source_{mode}_{corner}.txt")
        if sorted(view) != sorted(block):
            print(f"read-back: FAIL {mode} {corner}: the view and source slack files list other ports")
            failures += 1
            continue
        for side in ("max", "min"):
            differences = []
            for name in sorted(view):
                have, want = view[name][side], block[name][side]
                if have == "-" and want == "-":
                    continue
                if have == "-" or want == "-":
                    print(f"read-back: FAIL {mode} {corner} {side} {name} is timed in only one of view ({have}) and block ({want})")
                    failures += 1
                    continue
                differences.append((float(have) - float(want), name))
            differences.sort()
            least, most = differences[0], differences[-1]
            print(f"read-back: {mode} {corner} {side}, view SDC less source over {len(differences)} checks: "
                  f"{least[0]:+.2f} ps ({least[1]}) to {most[0]:+.2f} ps ({most[1]})")
            for difference, name in differences:
                if difference > tolerance:
                    print(f"read-back: FAIL {mode} {corner} {side} {name} reads {difference:+.2f} ps looser in the view")
                    failures += 1
                elif difference < -tolerance:
                    print(f"read-back: {mode} {corner} {side} {name} reads {difference:+.2f} ps stricter in the view")

if failures:
    print(f"read-back: FAIL {failures} view SDC checks")
    sys.exit(1)
print("read-back: every view SDC check within the tolerance or stricter")
