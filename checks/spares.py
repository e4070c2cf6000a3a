#!/usr/bin/env python3
# Spare cells of a layout

import argparse
import glob
import os
import re
import sys
import time

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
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
LOGIC_KINDS = [kind for kind in KINDS if kind != "tielo"]
MACROS = {"fakeram7_256x256", "fakeram_256x128", "fakeram7_64x256", "fakeregfile_128x64"}
HALO = 2.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
SPARE = re.compile(r"^spare_([a-z]+[0-9]+)_([a-z0-9]+)_(0|[1-9][0-9]*)$")
THROUGH = re.compile(r"^(BUF|HB|INV)")
CLOCK_THROUGH = re.compile(r"^(BUF|HB|INV|ICG)")
SHOWN = 10
PORT_REGISTER = re.compile(r"^u_port(_reset)?\.")
FLOP = re.compile(r"^(SDF|DFF)")

failed = 0


class Unreadable(Exception):
    pass


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage()
        print(f"spares: cannot run, {message}")
        print("spares: FAIL, the check could not run")
        sys.exit(2)


def check(condition, text):
    global failed
    print(("  ok    " if condition else "  FAIL  ") + text)
    if not condition:
        failed += 1


# Print one line for a list of faults, then the first few of them. Every fault is a failed item.
def report(faults, good, bad):
    global failed
    if not faults:
        print("  ok    " + good)
        return
    print(f"  FAIL  {bad} ({len(faults)})")
    for fault in faults[:SHOWN]:
        print("          " + fault)
    if len(faults) > SHOWN:
        print(f"          and {len(faults) - SHOWN} more")
    failed += len(faults)


def read_lef():
    sizes, inputs, outputs = {}, {}, {}
    paths = sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef")))
    if not paths:
        raise Unreadable(f"no LEF files in {PLATFORM}/lef")
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, pin = words[1], None
                    inputs[master], outputs[master] = [], []
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "SIZE" and pin is None:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "INPUT":
                        inputs[master].append(pin)
                    elif words[1] == "OUTPUT":
                        outputs[master].append(pin)
    missing = [master for master in KINDS.values() if master not in sizes]
    if missing:
        raise Unreadable(f"no LEF size for {' '.join(missing)}")
    return sizes, inputs, outputs


# Return the body of a DEF section and the count in its first line.
def section(text, name, required=True):
    head = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not head:
        if required:
            raise Unreadable(f"no {name} section")
        return "", 0
    end = text.find(f"\nEND {name}", head.end())
    if end < 0:
        raise Unreadable(f"the {name} section has no end")
    return text[head.end():end], int(head.group(1))


def items(body):
    for item in body.split(";"):
        item = item.strip()
        if item:
            yield item


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    units = float(units.group(1))
    design = {"components": {}, "ports": {}, "keepout": [], "nets": {}}

    # read the components, with status and place in um
    body, count = section(text, "COMPONENTS")
    place = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for item in items(body):
        words = item.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"cannot read the component '{item[:60]}'")
        found = place.search(item)
        if found:
            status, x, y, orientation = found.groups()
            design["components"][words[1]] = (words[2], status, int(x) / units, int(y) / units, orientation)
        else:
            design["components"][words[1]] = (words[2], None, 0.0, 0.0, "N")
    if len(design["components"]) != count:
        raise Unreadable(f"read {len(design['components'])} of {count} components")

    # read the ports
    body, count = section(text, "PINS")
    for item in items(body):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"cannot read the pin '{item[:60]}'")
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", item)
        design["ports"][words[1]] = direction.group(1) if direction else "INPUT"
    if len(design["ports"]) != count:
        raise Unreadable(f"read {len(design['ports'])} of {count} pins")

    # read the keep-out
    body, count = section(text, "BLOCKAGES", required=False)
    rectangle = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for item in items(body):
        if re.match(r"-\s+PLACEMENT\b", item):
            for corners in rectangle.findall(item):
                x0, y0, x1, y1 = (int(value) / units for value in corners)
                design["keepout"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not design["keepout"]:
        raise Unreadable("no PLACEMENT blockage, so the keep-out is unknown")

    # Take the connections from the text ahead of the first option of each net, because the
    # routing that follows also holds parentheses.
    body, count = section(text, "NETS")
    term = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for item in items(body):
        words = item.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"cannot read the net '{item[:60]}'")
        head = words[2].split("+", 1)[0] if len(words) > 2 else ""
        design["nets"][words[1]] = [pair for pair in term.findall(head) if pair[0] != "*"]
    if len(design["nets"]) != count:
        raise Unreadable(f"read {len(design['nets'])} of {count} nets")
    return design


def read_hot_spots(paths):
    boxes = []
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no hot-spot file {path}")
        with open(path) as source:
            for number, line in enumerate(source, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                try:
                    x0, y0, x1, y1 = (float(word) for word in words[:4])
                except ValueError:
                    raise Unreadable(f"cannot read {path} line {number}: {line.strip()}")
                label = " ".join(words[4:]) or f"{os.path.basename(path)} line {number}"
                boxes.append(((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), label))
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def natural(name):
    letters, digits = re.match(r"([a-z]*)(\d*)", name).groups()
    return letters, int(digits or 0), name


def main():
    parser = Arguments(prog="spares.py", description="Measure the spare cells of a placed or final DEF.")
    parser.add_argument("--final", action="store_true", help="the layout is routed and its scan chains are stitched")
    parser.add_argument("--hot-spots", action="append", default=[], metavar="FILE", help="boxes in um to keep spares out of")
    parser.add_argument("--max-share", type=float, default=2.0, metavar="PCT", help="largest spare area share in percent")
    parser.add_argument("--max-distance", type=float, default=30.0, metavar="UM", help="largest distance to a complete group")
    parser.add_argument("--used-allowed", action="store_true",
                        help="let spares that a metal-only change wired in pass the tie and open-output items")
    parser.add_argument("--inventory", action="store_true", help="print the unused and used spares of each group and kind")
    parser.add_argument("def_file", metavar="DEF")
    arguments = parser.parse_args()
    start = time.time()

    # read the library, the layout and the hot spots
    if not os.path.isfile(arguments.def_file):
        raise Unreadable(f"no DEF at {arguments.def_file}")
    sizes, inputs, outputs = read_lef()
    print(f"spares: read {len(sizes)} cells and macros from {PLATFORM}/lef")
    print(f"spares: reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    components, ports, nets = design["components"], design["ports"], design["nets"]
    print(f"spares: {len(components)} components, {len(ports)} ports, {len(nets)} nets, "
          f"{len(design['keepout'])} keep-out box, read in {time.time() - start:.1f} s")
    hot_spots = read_hot_spots(arguments.hot_spots)
    print(f"spares: {len(hot_spots)} hot spots from {len(arguments.hot_spots)} files")
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    if unknown:
        raise Unreadable(f"no LEF size for {' '.join(unknown[:5])}")

    def box(name):
        master, status, x, y, orientation = components[name]
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    # index the connections
    pin_net = {}
    for net, terms in nets.items():
        for pair in terms:
            pin_net[pair] = net

    def drives(component, pin):
        if component == "PIN":
            return ports.get(pin) == "INPUT"
        return pin in outputs.get(components[component][0], ()) if component in components else False

    def tied(net):
        return any(component != "PIN" and component in components and components[component][0].startswith("TIE")
                   and drives(component, pin) for component, pin in nets[net])

    def tied_in_group(net, group):
        return any(spares.get(component) == (group, "tielo") and drives(component, pin) for component, pin in nets[net])

    # Return why a spare counts as used: an input or flop D off its group's tie, a gate output on a
    # net, or a flop QN that reaches more than its chain.
    def usage(name):
        group, kind = spares[name]
        master = components[name][0]
        if kind == "tielo":
            return []
        reasons = []
        for pin in ["D"] if kind == "dff" else inputs[master]:
            net = pin_net.get((name, pin))
            if net is None:
                reasons.append(f"{pin} unconnected")
            elif not tied_in_group(net, group):
                reasons.append(f"{pin} on {net}")
        for pin in outputs[master]:
            net = pin_net.get((name, pin))
            if net is None or (kind == "dff" and tied(net)):
                continue
            if kind != "dff":
                reasons.append(f"{pin} on {net}")
            else:
                other = scan_loads(net, nets, pin_net, components, drives)[1]
                if other:
                    reasons.append(f"{pin} drives {', '.join(other[:3])}")
        return reasons

    # sort the spares into groups
    print("spares: sorting the spare cells into groups")
    spares, groups, misnamed = {}, {}, []
    for name, (master, *_) in components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        if not found or found.group(2) not in KINDS:
            misnamed.append(f"{name} does not follow spare_<group>_<kind>_<index>")
            continue
        group, kind = found.group(1), found.group(2)
        if master != KINDS[kind]:
            misnamed.append(f"{name} is a {master}, not a {KINDS[kind]}")
        spares[name] = (group, kind)
        groups.setdefault(group, {kind: [] for kind in KINDS})[kind].append(name)
    if not spares:
        check(False, f"no spare cells in {arguments.def_file}")
        print("spares: FAIL, 1 failed item")
        return 1
    if arguments.inventory:
        return inventory(spares, groups, misnamed, usage)
    used = {name: usage(name) for name in sorted(spares)} if arguments.used_allowed else {}
    used = {name: reasons for name, reasons in used.items() if reasons}

    # count by group and kind
    centres = {}
    for group, kinds in groups.items():
        boxes = [box(name) for names in kinds.values() for name in names if components[name][1]]
        if boxes:
            centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                              (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    order = sorted(groups, key=natural)
    width = max(len(group) for group in order + ["group"])
    print()
    print(f"{'group':<{width}} " + " ".join(f"{kind:>5}" for kind in KINDS) + "   centre (um)")
    for group in order:
        counts = " ".join(f"{len(groups[group][kind]):>5}" for kind in KINDS)
        x, y = centres.get(group, (float("nan"), float("nan")))
        print(f"{group:<{width}} {counts}   {x:7.2f} {y:7.2f}")
    totals = " ".join(f"{sum(len(groups[group][kind]) for group in order):>5}" for kind in KINDS)
    print(f"{'all':<{width}} {totals}")
    print()
    report(misnamed, "every spare follows the naming and master conventions", "spares break the naming or master conventions")
    complete = [group for group in order if all(groups[group][kind] for kind in LOGIC_KINDS) and group in centres]
    if len(complete) == len(order):
        check(True, f"all {len(order)} groups are complete, {len(spares)} spare cells")
    for group in order:
        if group not in complete:
            lacking = [kind for kind in LOGIC_KINDS if not groups[group][kind]]
            check(False, f"group {group} is incomplete, it has no {' '.join(lacking) or 'placed cell'}")

    # measure the area share
    print("spares: measuring the area share")
    spare_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in spares)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values()
                    if master not in MACROS and not PHYSICAL.match(master))
    share = 100 * spare_area / cell_area if cell_area else 100.0
    check(share <= arguments.max_share, f"spare area {spare_area:.2f} um2 of {cell_area:.2f} um2 standard-cell area, "
          f"share {share:.2f}% (limit {arguments.max_share:.2f}%)")

    # measure the distance to the nearest complete group
    print("spares: measuring the distance from every logic cell to the nearest complete group")
    points = [centres[group] for group in complete]
    edges = [10.0, 20.0, 30.0]
    histogram = [0] * (len(edges) + 1)
    worst, worst_name, unplaced = -1.0, None, []
    for name, (master, status, *_) in components.items():
        if master in MACROS or name.startswith("spare_") or NOT_LOGIC.match(master):
            continue
        if status is None:
            unplaced.append(name)
            continue
        if not points:
            continue
        left, bottom, right, top = box(name)
        x, y = (left + right) / 2, (bottom + top) / 2
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in points)
        histogram[sum(1 for edge in edges if distance > edge)] += 1
        if distance > worst:
            worst, worst_name = distance, name
    report([f"{name} has no place" for name in unplaced], "every logic cell is placed", "logic cells have no place")
    if not points or worst_name is None:
        check(False, f"no {'complete group' if not points else 'placed logic cell'}, so the distance was not measured")
    else:
        cells = sum(histogram)
        left, bottom, right, top = box(worst_name)
        x, y = (left + right) / 2, (bottom + top) / 2
        nearest = min(complete, key=lambda group: abs(x - centres[group][0]) + abs(y - centres[group][1]))
        print()
        print("distance      cells   share")
        labels = ["0 to 10 um", "10 to 20 um", "20 to 30 um", "beyond 30 um"]
        for label, count in zip(labels, histogram):
            print(f"{label:<12} {count:>6} {100 * count / max(cells, 1):6.1f}%")
        print()
        check(worst <= arguments.max_distance, f"largest distance {worst:.2f} um from {worst_name} at ({x:.2f}, {y:.2f}) "
              f"to group {nearest}, {cells} logic cells (limit {arguments.max_distance:.1f} um)")

    # Show how far a change must reach for two and for four cells of one kind. This is a figure for
    # the plan, not an item.
    if points and worst_name is not None:
        counts = {group: {kind: len(groups[group][kind]) for kind in LOGIC_KINDS} for group in complete}
        farthest = {kind: [0.0, 0.0] for kind in LOGIC_KINDS}
        for name, (master, status, *_) in components.items():
            if master in MACROS or name.startswith("spare_") or NOT_LOGIC.match(master) or status is None:
                continue
            left, bottom, right, top = box(name)
            x, y = (left + right) / 2, (bottom + top) / 2
            ranked = sorted((abs(x - centres[group][0]) + abs(y - centres[group][1]), group) for group in complete)
            for kind in LOGIC_KINDS:
                found = 0
                for distance, group in ranked:
                    before = found
                    found += counts[group][kind]
                    if before < 2 <= found:
                        farthest[kind][0] = max(farthest[kind][0], distance)
                    if found >= 4:
                        farthest[kind][1] = max(farthest[kind][1], distance)
                        break
        print()
        print("kind     two within  four within")
        for kind in LOGIC_KINDS:
            print(f"{kind:<8} {farthest[kind][0]:7.1f} um {farthest[kind][1]:8.1f} um")
        print()

    # A register of the port's clock needs a pclk flop within reach.
    print("spares: measuring the distance from every register of the port to the nearest pclk group")
    port_groups = [group for group in complete if group.startswith(("port", "pclk"))]
    registers = [name for name, (master, status, *_) in components.items()
                 if PORT_REGISTER.match(name) and FLOP.match(master) and status is not None]
    if not port_groups or not registers:
        check(False, f"{len(port_groups)} pclk groups and {len(registers)} port registers, so the distance was not measured")
    else:
        worst, worst_name = -1.0, None
        for name in registers:
            left, bottom, right, top = box(name)
            x, y = (left + right) / 2, (bottom + top) / 2
            distance = min(abs(x - centres[group][0]) + abs(y - centres[group][1]) for group in port_groups)
            if distance > worst:
                worst, worst_name = distance, name
        check(worst <= arguments.max_distance, f"largest distance {worst:.2f} um from port register {worst_name} "
              f"to a pclk group, {len(registers)} registers, {len(port_groups)} groups (limit {arguments.max_distance:.1f} um)")

    # Count each pin once, under the first fault found on it.
    seen = set()

    def fault(faults, component, pin, text):
        if (component, pin) not in seen:
            seen.add((component, pin))
            faults.append(text)

    # check the ties
    print("spares: checking ties and outputs")
    if arguments.used_allowed:
        print(f"spares: {len(used)} used spares, allowed off their ties and with outputs in use")
        for name, reasons in used.items():
            print(f"  used  {name}: {', '.join(reasons)}")
    untied, strays, open_faults, flop_faults = [], [], [], []
    for name, (group, kind) in sorted(spares.items()):
        master = components[name][0]
        if kind == "tielo":
            for pin in outputs[master]:
                net = pin_net.get((name, pin))
                for component, other in nets.get(net, []):
                    if (component, other) == (name, pin):
                        continue
                    if component == "PIN":
                        fault(strays, component, other, f"{net} of {name} reaches port {other}")
                    elif spares.get(component, ("",))[0] != group:
                        fault(strays, component, other, f"{net} of {name} reaches {component} {other}")
            continue
        tie_pins = ["D"] if kind == "dff" else inputs[master]
        for pin in tie_pins:
            net = pin_net.get((name, pin))
            if net is None:
                fault(untied, name, pin, f"{name} {pin} is unconnected")
            elif name not in used and not tied_in_group(net, group):
                fault(untied, name, pin, f"{name} {pin} is on {net}, which no tie cell of group {group} drives")

        # check the open outputs
        if kind != "dff":
            for pin in outputs[master] if name not in used else []:
                net = pin_net.get((name, pin))
                loads = [f"port {other}" if component == "PIN" else f"{component} {other}"
                         for component, other in nets.get(net, []) if (component, other) != (name, pin)]
                if loads:
                    fault(open_faults, name, pin, f"{name} {pin} is on {net} with {', '.join(loads[:3])}")
            continue

        # check the flop pins
        for pin in ("CLK", "SE", "SI", "QN"):
            net = pin_net.get((name, pin))
            if net is None:
                if pin in ("CLK", "SE") or arguments.final:
                    fault(flop_faults, name, pin, f"{name} {pin} is unconnected")
            elif tied(net):
                fault(flop_faults, name, pin, f"{name} {pin} is on the tie net {net}")
        # A register on pclk can only be a flop of a port or pclk group.
        net = pin_net.get((name, "CLK"))
        clock = "pclk" if group.startswith(("port", "pclk")) else "clk"
        if net is not None and not tied(net) and clock_source(net, nets, pin_net, components, drives) != clock:
            fault(flop_faults, name, "CLK", f"{name} CLK on {net} is not clocked from {clock}")
        net = pin_net.get((name, "QN"))
        if net is not None and not tied(net):
            scan, other = scan_loads(net, nets, pin_net, components, drives)
            if other and name not in used:
                fault(flop_faults, name, "QN", f"{name} QN drives {', '.join(other[:3])} besides the chain")
            elif arguments.final and not scan:
                fault(flop_faults, name, "QN", f"{name} QN on {net} reaches no scan input or scan_out port")
    aside = f", {len(used)} used spares aside" if arguments.used_allowed else ""
    report(untied, f"every spare input and flop D is tied within its group{aside}", "spare pins are not tied within their group")
    report(strays, "every tie net stays within its group", "tie nets reach pins outside their group")
    report(open_faults, f"every spare gate output is open{aside}", "spare gate outputs are not open")
    stage = "final" if arguments.final else "placed"
    report(flop_faults, f"every spare flop is clocked and fits the {stage} scan chains", "spare flop pins are wrongly connected")

    # check status and places
    print("spares: checking places")
    loose, placed_faults = [], []
    halos = []
    for name, (master, status, *_) in components.items():
        if master in MACROS and status:
            left, bottom, right, top = box(name)
            halos.append(((left - HALO, bottom - HALO, right + HALO, top + HALO), name))
    for name in sorted(spares):
        status = components[name][1]
        if status != "FIXED":
            loose.append(f"{name} is {status or 'UNPLACED'}")
        if status is None:
            continue
        cell = box(name)
        for keepout in design["keepout"]:
            if overlaps(cell, keepout):
                placed_faults.append(f"{name} at ({cell[0]:.3f}, {cell[1]:.3f}) is in the keep-out")
        for halo, macro in halos:
            if overlaps(cell, halo):
                placed_faults.append(f"{name} at ({cell[0]:.3f}, {cell[1]:.3f}) is in the halo of {macro}")
        for spot, label in hot_spots:
            if overlaps(cell, spot):
                placed_faults.append(f"{name} at ({cell[0]:.3f}, {cell[1]:.3f}) is in the hot spot {label}")
    report(loose, "every spare is FIXED", "spares are not FIXED")
    report(placed_faults, f"no spare in the keep-out, a {HALO:.0f} um macro halo or a hot spot ({len(hot_spots)} read)",
           "spare places overlap the keep-out, a macro halo or a hot spot")

    print(f"spares: checked in {time.time() - start:.1f} s")
    print(f"spares: FAIL, {failed} failed item{'s' if failed > 1 else ''}" if failed else "spares: PASS")
    return 1 if failed else 0


# Print what a change can still take from each group, and what it has used.
def inventory(spares, groups, misnamed, usage):
    print("spares: sorting the spares into unused and used")
    order = sorted(groups, key=natural)
    used = {name: usage(name) for name in sorted(spares, key=lambda name: natural(name[6:]))}
    used = {name: reasons for name, reasons in used.items() if reasons}
    width = max(len(group) for group in order + ["unused"])
    print()
    print("unused spares")
    print(f"{'group':<{width}} " + " ".join(f"{kind:>5}" for kind in LOGIC_KINDS))
    for group in order:
        print(f"{group:<{width}} " + " ".join(f"{sum(name not in used for name in groups[group][kind]):>5}"
                                             for kind in LOGIC_KINDS))
    for label, chosen in (("unused", lambda name: name not in used), ("used", lambda name: name in used),
                          ("all", lambda name: True)):
        print(f"{label:<{width}} " + " ".join(f"{sum(chosen(name) for group in order for name in groups[group][kind]):>5}"
                                             for kind in LOGIC_KINDS))
    print()
    print(f"used spares ({len(used)})")
    if used:
        size = max(len(name) for name in used)
        print(f"{'group':<{width}} {'kind':<6} {'cell':<{size}} pins off the tie or output net")
        for name, reasons in used.items():
            group, kind = spares[name]
            print(f"{group:<{width}} {kind:<6} {name:<{size}} {', '.join(reasons)}")
    print()
    report(misnamed, "every spare follows the naming and master conventions", "spares break the naming or master conventions")
    unused = sum(len(groups[group][kind]) for group in order for kind in LOGIC_KINDS) - len(used)
    print(f"spares: FAIL, {failed} failed item{'s' if failed > 1 else ''}" if failed else
          f"spares: inventory done, {unused} unused and {len(used)} used spares in {len(order)} groups")
    return 1 if failed else 0


# Follow a clock net back through buffers, inverters and clock gates to the port that drives it.
def clock_source(net, nets, pin_net, components, drives):
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = [pair for pair in nets[net] if drives(*pair)]
        if len(drivers) != 1:
            return None
        component, pin = drivers[0]
        if component == "PIN":
            return pin
        master = components[component][0]
        if not CLOCK_THROUGH.match(master):
            return None
        net = pin_net.get((component, "CLK" if master.startswith("ICG") else "A"))
    return None


# Follow a flop output forward through buffers and inverters. Return the scan loads and the others.
def scan_loads(net, nets, pin_net, components, drives):
    queue, seen, scan, other = [net], set(), [], []
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for component, pin in nets[net]:
            if drives(component, pin):
                continue
            if component == "PIN":
                (scan if pin.startswith("scan_out") else other).append(f"port {pin}")
                continue
            master = components[component][0] if component in components else ""
            if pin == "SI" and master.startswith("SDF"):
                scan.append(f"{component} SI")
            elif THROUGH.match(master) and pin == "A" and pin_net.get((component, "Y")) is not None:
                queue.append(pin_net[(component, "Y")])
            else:
                other.append(f"{component} {pin}")
    return scan, other


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"spares: cannot run, {error}")
        print("spares: FAIL, the check could not run")
        sys.exit(2)
