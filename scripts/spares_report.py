#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

from layout_text import Unreadable, read_sizes, section

KINDS = {
    "sg13g2_inv_1": "inv",
    "sg13g2_nand2_1": "nand2",
    "sg13g2_nor2_1": "nor2",
    "sg13g2_a21oi_1": "aoi21",
    "sg13g2_o21ai_1": "oai21",
    "sg13g2_mux2_1": "mux2",
    "sg13g2_buf_2": "buf",
    "sg13g2_sdfrbpq_1": "flop",
    "sg13g2_tielo": "tie",
}
OUTPUTS = {"inv": "Y", "nand2": "Y", "nor2": "Y", "aoi21": "Y", "oai21": "Y", "mux2": "X", "buf": "X",
           "flop": "Q", "tie": "L_LO"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
                       r"(?:\s+\+\s+HALO\s+[\d\s]+)?\s*;")
SPARE = re.compile(r"spare_(\d+)_")
ROW_HEIGHT = 3.78


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unreadable("no UNITS DISTANCE MICRONS line")
    units = int(units.group(1))

    components = {}
    for entry in section(text, "COMPONENTS").split(";")[1:]:
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = COMPONENT.match(entry + " ;")
        if not match:
            raise Unreadable(f"unparsed component: {entry[:120]}")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)

    # pins of each net, routing aside
    nets = {}
    for entry in section(text, "NETS").split(";")[1:]:
        head = re.split(r"\s\+\s", entry, 1)[0].strip()
        if not head:
            continue
        match = re.match(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*$", head)
        if not match:
            raise Unreadable(f"unparsed net: {' '.join(head.split())[:120]}")
        nets[match.group(1).replace("\\", "")] = [
            (pin.group(1).replace("\\", ""), pin.group(2))
            for pin in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    return components, nets


def centre(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def report(args):
    sizes = read_sizes(args.lef)
    components, nets = read_def(args.def_file)
    for name, component in components.items():
        if component[0] not in sizes:
            raise Unreadable(f"{name}: master {component[0]} is in no LEF")
    driven = {}
    for pins in nets.values():
        for pin in pins:
            driven[pin] = pins

    # clusters, and the cells that a patch took
    clusters = defaultdict(list)
    for name, component in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        kind = KINDS.get(component[0])
        if kind is None:
            raise Unreadable(f"spare {name} has an unknown master {component[0]}")
        output = (name, OUTPUTS[kind])
        if kind == "tie":
            # a tie is used once its net reaches past its own cluster
            own = f"spare_{match.group(1)}_"
            used = any(not cell.startswith(own) for cell, _ in driven.get(output, []))
        else:
            used = output in driven
        clusters[int(match.group(1))].append((name, kind, used, centre(component, sizes)))
    if not clusters:
        raise Unreadable("no spare cell in the DEF")

    area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1]
               for cells in clusters.values() for name, *_ in cells)
    # standard cells: one row high, fill aside
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
                    if abs(sizes[c[0]][1] - ROW_HEIGHT) < 1e-6 and not re.match(r"sg13g2_(fill|decap)", c[0]))
    kinds = [kind for kind in KINDS.values()]

    print(f"spares: {len(clusters)} clusters, {sum(len(c) for c in clusters.values())} cells, "
          f"{area:.0f} um2 ({100 * area / cell_area:.2f}% of {cell_area:.0f} um2 of standard cells)")
    print()
    print(f"{'cluster':8} {'x um':>7} {'y um':>7} {'span um':>8}  " + " ".join(f"{k:>5}" for k in kinds))
    places = {}
    for number in sorted(clusters):
        cells = clusters[number]
        xs = [c[3][0] for c in cells]
        ys = [c[3][1] for c in cells]
        x = sum(xs) / len(xs)
        y = sum(ys) / len(ys)
        span = max(max(xs) - min(xs), max(ys) - min(ys))
        places[number] = (x, y)
        counts = []
        for kind in kinds:
            total = sum(1 for c in cells if c[1] == kind)
            free = sum(1 for c in cells if c[1] == kind and not c[2])
            counts.append(f"{free}/{total}" if free != total else f"{total}")
        print(f"spare_{number:02d} {x:7.1f} {y:7.1f} {span:8.1f}  " + " ".join(f"{c:>5}" for c in counts))
    used = [c for cells in clusters.values() for c in cells if c[2]]
    ties = sum(1 for c in used if c[1] == "tie")
    print(f"\nused spares: {len(used)} ({len(used) - ties} gates and flops, {ties} tie cells)")
    for number in sorted(clusters):
        names = sorted(c[0] for c in clusters[number] if c[2])
        if names:
            print(f"  spare_{number:02d}: {', '.join(names)}")

    # reach from each unit's registers
    print()
    print(f"{'unit':34} {'registers':>9} {'x um':>7} {'y um':>7}  distance to the nearest free cell of each kind, um")
    print(f"{'':34} {'':>9} {'':>7} {'':>7}  " + " ".join(f"{k:>5}" for k in kinds))
    for prefix in args.units.split():
        points = [centre(c, sizes) for name, c in components.items()
                  if name.startswith(prefix) and c[0].startswith("sg13g2_sdfrbpq") and not SPARE.match(name)]
        if not points:
            raise Unreadable(f"no register under {prefix}")
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        reach = []
        for kind in kinds:
            distances = [math.hypot(c[3][0] - x, c[3][1] - y) for cells in clusters.values()
                         for c in cells if c[1] == kind and not c[2]]
            reach.append(f"{min(distances):5.0f}" if distances else "    -")
        print(f"{prefix.rstrip('.'):34} {len(points):9d} {x:7.1f} {y:7.1f}  " + " ".join(reach))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--units", required=True, help="unit name prefixes, separated by spaces")
    args = parser.parse_args()
    try:
        report(args)
    except (Unreadable, OSError, ValueError) as error:
        sys.stdout.flush()
        sys.exit(f"SPARES FAIL {args.def_file}: {error}")


if __name__ == "__main__":
    main()
