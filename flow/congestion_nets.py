#!/usr/bin/env python3
# Nets through a congested area

# Usage: congestion_nets.py GUIDE DEF X0 Y0 X1 Y1 LEF...  (box in um; pin directions from the LEFs)
import collections
import re
import sys


def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_def(path):
    scale = 1000
    masters = {}
    places = {}
    nets = {}
    section = None
    current = None
    text = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                masters[current] = match.group(2)
            place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if place and current:
                places[current] = (int(place.group(2)), int(place.group(3)))
        elif section == "nets":
            if re.match(r"\s*-\s+\S+", line):
                current = line.split()[1]
                nets[current] = []
            if current is not None:
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line.split("+ ROUTED")[0]):
                    if not re.match(r"^-?\d+$", inst):
                        nets[current].append((inst.replace("\\", ""), pin))
            if line.rstrip().endswith(";"):
                current = None
    return scale, masters, places, nets


def read_guides(path, box, scale):
    x0, y0, x1, y1 = (round(v * scale) for v in box)
    found = collections.defaultdict(set)
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            gx0, gy0, gx1, gy1 = map(int, words[:4])
            if gx0 < x1 and gx1 > x0 and gy0 < y1 and gy1 > y0:
                found[net].add(words[4])
    return found


def unit(name):
    if name == "PIN":
        return "port"
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 1 else "top"


def main():
    guide, layout = sys.argv[1], sys.argv[2]
    box = [float(v) for v in sys.argv[3:7]]
    directions = read_directions(sys.argv[7:])
    scale, masters, places, nets = read_def(layout)
    found = read_guides(guide, box, scale)
    per_layer = collections.Counter(layer for layers in found.values() for layer in layers)
    print(f"box {box} um: {len(found)} nets with a guide in it")
    for layer in sorted(per_layer):
        print(f"  {layer}: {per_layer[layer]} nets")
    groups = collections.Counter()
    examples = {}
    sink_places = collections.defaultdict(list)
    located = {}
    for net, layers in found.items():
        drivers, sinks = set(), set()
        for inst, pin in nets.get(net, []):
            direction = directions.get((masters.get(inst, ""), pin), "")
            if inst == "PIN":
                (sinks if pin.startswith(("out", "gate_g", "gate_f", "csr_ack", "csr_r", "scan_out", "in0_ready", "in1_ready")) else drivers).add("port")
            elif direction == "OUTPUT":
                drivers.add(unit(inst))
            else:
                sinks.add(unit(inst))
                if inst in places:
                    sink_places[net].append(places[inst])
        key = (",".join(sorted(drivers)) or "?", ",".join(sorted(sinks)) or "?", ",".join(sorted(layers)))
        groups[key] += 1
        examples.setdefault(key, net)
        located.setdefault(key, []).extend(sink_places[net])
    print(f"{'nets':>5}  {'from':<28} {'to':<36} {'layers':<10} {'sinks x, y (um)':<22} example")
    for key, count in groups.most_common():
        driver, sink, layers = key
        points = located.get(key, [])
        if points:
            xs = sorted(x / scale for x, _ in points)
            ys = sorted(y / scale for _, y in points)
            where = f"{xs[0]:.0f}-{xs[-1]:.0f}, {ys[0]:.0f}-{ys[-1]:.0f}"
        else:
            where = "-"
        print(f"{count:>5}  {driver:<28} {sink:<36} {layers:<10} {where:<22} {examples[key]}")


if __name__ == "__main__":
    main()
