#!/usr/bin/env python3
# Block pins of two layouts

import re
import sys


def read_pins(path):
    """Direction, use and ports of every pin, in microns"""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"same pins: {path} has no PINS section")
    pins = {}
    for item in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if not found:
            continue
        name, body = found.groups()
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", body)
        use = re.search(r"\+\s+USE\s+(\S+)", body)

        # The net that a pin joins is internal and changes with scan stitching, so it is left out.
        ports = []
        for port in re.split(r"\+\s+PORT\b", body)[1:] or [body]:
            shapes = []
            for kind, layer, points in re.findall(r"\+\s+(LAYER|POLYGON)\s+(\S+)((?:\s+\(\s*-?\d+\s+-?\d+\s*\))+)", port):
                xy = tuple(int(v) / units for v in re.findall(r"-?\d+", points))
                shapes.append((kind, layer, xy))
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            where = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)) if place else None
            ports.append((tuple(sorted(shapes)), where))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, tuple(sorted(ports, key=repr)))
    return pins


def describe(pin):
    direction, use, ports = pin
    text = []
    for shapes, where in ports:
        layers = " ".join(f"{layer} {xy}" for kind, layer, xy in shapes[:2])
        text.append(f"{layers} at {where[:2] if where else None} {where[2] if where else ''}".strip())
    return f"{direction} {use} " + "; ".join(text)


def main(reference_path, path):
    reference = read_pins(reference_path)
    pins = read_pins(path)
    print(f"same pins: {len(pins)} pins of {path}")
    print(f"same pins: against {len(reference)} pins of {reference_path}")

    # compare pin by pin
    differences = []
    for name in sorted(set(reference) | set(pins)):
        if name not in pins:
            differences.append(f"{name} is missing")
        elif name not in reference:
            differences.append(f"{name} is new")
        elif pins[name] != reference[name]:
            differences.append(f"{name} differs: {describe(pins[name])}, against {describe(reference[name])}")
    for line in differences[:10]:
        print(f"  FAIL  {line}")
    if len(differences) > 10:
        print(f"  FAIL  and {len(differences) - 10} more")

    print(f"same pins: {len(differences)} differences")
    return 1 if differences else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit("usage: same_pins.py REFERENCE.def LAYOUT.def")
    sys.exit(main(sys.argv[1], sys.argv[2]))
