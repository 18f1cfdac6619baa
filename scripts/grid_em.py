#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import re
import sys

BUCKET = 20.0
TOLERANCE = 0.001
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    print(f"grid_em: {message}")
    print("GRID_EM FAIL")
    sys.exit(1)


def require(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{what} {path} is empty")


def read_text(path, what):
    require(path, what)
    with open(path, errors="replace") as lines:
        return lines.read()


def section(text, name, path):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(0)


# technology: layer order and DC limits
def read_technology(path):
    text = read_text(path, "technology LEF")
    layers = {}
    order = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
        name, body = match.groups()
        body = re.sub(r"#[^\n]*", "", body)
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        limit = None
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if density:
            try:
                limit = float(density.group(1))
            except ValueError:
                fail(f"{path}: {name} gives its DC current density as a table, which is not read: {density.group(1).strip()}")
        layers[name] = {"kind": kind.group(1), "limit": limit, "index": len(order)}
        order.append(name)
    if not order:
        fail(f"{path} defines no routing or cut layer")
    return layers, order


def cut_between(layers, order, lower, upper):
    for name in (lower, upper):
        if name not in layers or layers[name]["kind"] != "ROUTING":
            fail(f"unknown routing layer {name}")
    low, high = sorted((layers[lower]["index"], layers[upper]["index"]))
    cuts = [name for name in order[low + 1:high] if layers[name]["kind"] == "CUT"]
    routing = [name for name in order[low + 1:high] if layers[name]["kind"] == "ROUTING"]
    if len(cuts) != 1 or routing:
        fail(f"a via from {lower} to {upper} does not cross exactly one cut layer")
    return cuts[0]


# supply pin shapes of the cells and macros
def read_macros(paths):
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
            name, body = match.groups()
            body = re.sub(r"#[^\n]*", "", body)
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            origin = re.search(r"\bORIGIN\s+(\S+)\s+(\S+)\s*;", body)
            shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                shapes = []
                layer = None
                for statement in pin.group(2).split(";"):
                    words = statement.split()
                    while words and words[0] in ("PORT", "END"):
                        words = words[1:]
                    if not words:
                        continue
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] in ("RECT", "POLYGON"):
                        numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+(e-?\d+)?", word)]
                        if layer is None or len(numbers) < 4 or len(numbers) % 2:
                            fail(f"{path}: macro {name} pin {pin.group(1)}: unparsed shape: {statement.strip()}")
                        xs, ys = numbers[0::2], numbers[1::2]
                        shapes.append((layer, (min(xs) + shift[0], min(ys) + shift[1],
                                               max(xs) + shift[0], max(ys) + shift[1])))
                pins[pin.group(1)] = shapes
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}
    return macros


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


# a cell's shape, turned and then moved so that its outline starts at the placement point
def place(rect, size, orient, x, y):
    width, height = size
    shift_x, shift_y = (-min(a, b) for a, b in zip(turn(width, height, orient), turn(0, 0, orient)))
    x0, y0, x1, y1 = rect
    corners = []
    for px, py in ((x0, y0), (x1, y1)):
        px, py = turn(px, py, orient)
        corners.append((px + shift_x + x, py + shift_y + y))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# layout: vias, instances, supply pins and special wiring
def read_vias(text, scale, path):
    vias = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS", path), re.S | re.M):
        name, body = match.groups()
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        metal = {}
        if layers:
            numbers = {}
            for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                               ("ORIGIN", 2), ("OFFSET", 4)):
                found = re.search(rf"\+\s*{key}\s+" + r"\s+".join([r"(-?\d+)"] * count), body)
                numbers[key] = [int(value) for value in found.groups()] if found else None
            if None in (numbers["CUTSIZE"], numbers["CUTSPACING"], numbers["ENCLOSURE"]):
                fail(f"{path}: via {name} lacks its cut size, spacing or enclosure")
            rows, columns = numbers["ROWCOL"] or (1, 1)
            origin = numbers["ORIGIN"] or (0, 0)
            offset = numbers["OFFSET"] or (0, 0, 0, 0)
            size_x, size_y = numbers["CUTSIZE"]
            space_x, space_y = numbers["CUTSPACING"]
            half_x = (columns * size_x + (columns - 1) * space_x) / 2
            half_y = (rows * size_y + (rows - 1) * space_y) / 2
            bottom, cut, top = layers.groups()
            enclosure = numbers["ENCLOSURE"]
            center_x, center_y = origin
            metal[bottom] = [(center_x + offset[0] - half_x - enclosure[0], center_y + offset[1] - half_y - enclosure[1],
                              center_x + offset[0] + half_x + enclosure[0], center_y + offset[1] + half_y + enclosure[1])]
            metal[top] = [(center_x + offset[2] - half_x - enclosure[2], center_y + offset[3] - half_y - enclosure[3],
                           center_x + offset[2] + half_x + enclosure[2], center_y + offset[3] + half_y + enclosure[3])]
            metal[cut] = [(center_x - half_x, center_y - half_y, center_x + half_x, center_y + half_y)]
            cuts = rows * columns
        else:
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
                metal.setdefault(layer, []).append((min(int(x0), int(x1)), min(int(y0), int(y1)),
                                                    max(int(x0), int(x1)), max(int(y0), int(y1))))
            if len(metal) != 3:
                fail(f"{path}: via {name} is neither generated nor three layers of rectangles")
            cut = None
            cuts = 0
        vias[name] = {"metal": {layer: [tuple(value / scale for value in rect) for rect in rects]
                                for layer, rects in metal.items()}, "cut": cut, "cuts": cuts}
    return vias


def read_layout(path, nets, layers, macros):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    vias = read_vias(text, scale, path)
    for via in vias.values():
        if via["cut"] is None:
            known = [layer for layer in via["metal"] if layers.get(layer, {}).get("kind") == "CUT"]
            if len(known) != 1:
                fail(f"{path}: a via's layers {sorted(via['metal'])} hold no single known cut layer")
            via["cut"] = known[0]
            via["cuts"] = len(via["metal"][known[0]])

    components = {}
    for name, macro, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section(text, "COMPONENTS", path), re.M):
        if orient not in ORIENTATIONS:
            fail(f"{path}: {name} has an unknown orientation {orient}")
        components[name.replace("\\", "")] = (macro, int(x) / scale, int(y) / scale, orient)

    special = section(text, "SPECIALNETS", path)
    pins = section(text, "PINS", path)
    grids = {}
    for net in nets:
        start = re.search(rf"^\s*-\s+{re.escape(net)}\s", special, re.M)
        if not start:
            fail(f"{path} has no special net {net}")
        end = re.search(r"^\s*-\s+\S", special[start.end():], re.M)
        body = special[start.start():start.end() + (end.start() if end else len(special))]
        grids[net] = read_net(net, body, scale, vias, components, macros, pins, path)
    return grids, components


def read_net(net, body, scale, vias, components, macros, pins, path):
    shapes = collections.defaultdict(list)
    via_sites = collections.defaultdict(list)
    head = body.split("+", 1)[0]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)

    # wires and vias
    wiring = body[len(head):]
    statements = re.split(r"\+\s*(?=ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|USE|SOURCE|WEIGHT|ORIGINAL|PATTERN|"
                          r"ESTCAP|VOLTAGE|PROPERTY)|\bNEW\b", wiring)
    for statement in statements:
        words = statement.replace(";", " ").split()
        if not words or words[0] in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE",
                                     "PROPERTY"):
            continue
        if words[0] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            words = words[2:] if words[0] == "SHIELD" else words[1:]
        if words[0] == "RECT":
            found = re.fullmatch(r"RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*",
                                 " ".join(words))
            if not found:
                fail(f"{path}: {net}: unparsed rectangle: {' '.join(words)}")
            x0, y0, x1, y1 = (int(value) / scale for value in found.groups()[1:])
            shapes[found.group(1)].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            continue
        if words[0] == "POLYGON":
            fail(f"{path}: {net}: polygons in special wiring are not read")
        layer, width = words[0], words[1]
        if not re.fullmatch(r"\d+", width):
            fail(f"{path}: {net}: unparsed wiring: {statement.strip()}")
        width = int(width) / scale
        rest = " ".join(words[2:])
        rest = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", rest)
        points = []
        for point in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)", rest):
            x = points[-1][0] if point.group(1) == "*" else int(point.group(1)) / scale
            y = points[-1][1] if point.group(2) == "*" else int(point.group(2)) / scale
            extension = 0.0 if point.group(3) is None else int(point.group(3)) / scale
            points.append((x, y, extension))
        tail = re.sub(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)", " ", rest).split()
        if not points or len(tail) > 1 or (tail and tail[0] not in vias):
            fail(f"{path}: {net}: unparsed wiring: {statement.strip()}")
        for (x0, y0, extension0), (x1, y1, extension1) in zip(points, points[1:]):
            if x0 != x1 and y0 != y1:
                fail(f"{path}: {net}: a diagonal {layer} wire from ({x0}, {y0}) to ({x1}, {y1})")
            half = width / 2
            if y0 == y1:
                left, right = sorted(((x0, extension0), (x1, extension1)))
                shapes[layer].append((left[0] - left[1], y0 - half, right[0] + right[1], y0 + half))
            else:
                low, high = sorted(((y0, extension0), (y1, extension1)))
                shapes[layer].append((x0 - half, low[0] - low[1], x0 + half, high[0] + high[1]))
        if tail:
            via = vias[tail[0]]
            x, y = points[-1][:2]
            for via_layer, rects in via["metal"].items():
                placed = [(x + x0, y + y0, x + x1, y + y1) for x0, y0, x1, y1 in rects]
                if via_layer == via["cut"]:
                    box = (min(r[0] for r in placed), min(r[1] for r in placed),
                           max(r[2] for r in placed), max(r[3] for r in placed))
                    via_sites[via_layer].append({"box": box, "cuts": via["cuts"], "name": tail[0],
                                                 "metal": {}, "current": 0.0, "resistors": 0})
                else:
                    shapes[via_layer].extend(placed)
            site = via_sites[via["cut"]][-1]
            for via_layer, rects in via["metal"].items():
                if via_layer != via["cut"]:
                    site["metal"][via_layer] = [(x + x0, y + y0, x + x1, y + y1) for x0, y0, x1, y1 in rects]

    # pins of the cells, macros and pads on the net
    every = {pin for instance, pin in connections if instance == "*"}
    named = collections.defaultdict(set)
    for instance, pin in connections:
        if instance not in ("*", "PIN"):
            named[instance.replace("\\", "")].add(pin)
    for instance in named:
        if instance not in components:
            fail(f"{path}: {net} names an instance {instance} that is not placed")
    unknown = set()
    for instance, (macro, x, y, orient) in components.items():
        wanted = every | named.get(instance, set())
        if macro not in macros:
            if named.get(instance):
                unknown.add(macro)
            continue
        for pin in wanted & macros[macro]["pins"].keys():
            for layer, rect in macros[macro]["pins"][pin]:
                shapes[layer].append(place(rect, macros[macro]["size"], orient, x, y))
    if unknown:
        fail(f"{net} reaches macros that no LEF given defines: {', '.join(sorted(unknown))}")

    # the net's own pins, which sign-off feeds as the sources
    sources = []
    for pin in re.finditer(r"^\s*-\s+\S+\s+\+\s*NET\s+(\S+)(.*?)(?=^\s*-\s|\Z)", pins, re.S | re.M):
        if pin.group(1) != net:
            continue
        for port in re.split(r"\+\s*PORT\b", pin.group(2)):
            boxes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\+\s*MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if boxes and not placed:
                fail(f"{path}: a pin of {net} is not placed")
            for layer, x0, y0, x1, y1 in boxes:
                x, y = int(placed.group(1)), int(placed.group(2))
                orient = placed.group(3)
                if orient not in ORIENTATIONS:
                    fail(f"{path}: a pin of {net} has an unknown orientation {orient}")
                corners = [turn(int(px), int(py), orient) for px, py in ((x0, y0), (x1, y1))]
                x0, x1 = sorted(corner[0] for corner in corners)
                y0, y1 = sorted(corner[1] for corner in corners)
                box = ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)
                shapes[layer].append(box)
                sources.append((layer, box))
    return {"shapes": dict(shapes), "vias": dict(via_sites), "sources": sources}


# spatial lookup
class Index:
    def __init__(self, rects):
        self.rects = rects
        self.cells = collections.defaultdict(list)
        for number, (x0, y0, x1, y1) in enumerate(rects):
            for column in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
                for row in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                    self.cells[(column, row)].append(number)

    def containing(self, x, y):
        for number in self.cells.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), ()):
            x0, y0, x1, y1 = self.rects[number]
            if x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE:
                yield number


def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def gap(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


# per-segment currents of sign-off's ir check
COLUMNS = ["node0 layer", "node0 x location", "node0 y location", "node1 layer", "node1 x location",
           "node1 y location", "current"]


def read_currents(path):
    require(path, "current file")
    with open(path, newline="") as lines:
        rows = csv.reader(lines)
        header = [name.strip().lower() for name in next(rows, [])]
        if header != COLUMNS:
            fail(f"{path}: the header {header} is not the seven columns of nodes and current")
        segments = []
        for number, row in enumerate(rows, 2):
            if not "".join(row).strip():
                continue
            try:
                if len(row) != 7:
                    raise ValueError
                segment = (row[0].strip(), float(row[1]), float(row[2]), row[3].strip(), float(row[4]),
                           float(row[5]), float(row[6]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {','.join(row)}")
            if not all(math.isfinite(value) for value in segment[1:3] + segment[4:]):
                fail(f"{path}:{number}: a value is not finite: {','.join(row)}")
            segments.append(segment)
    if not segments:
        fail(f"{path} holds no segment")
    return segments


def judge(net, segments, grid, layers, order, scale):
    indexes = {layer: Index(rects) for layer, rects in grid["shapes"].items()}
    via_indexes = {layer: Index([site["box"] for site in sites]) for layer, sites in grid["vias"].items()}
    results = []
    for layer0, x0, y0, layer1, x1, y1, amperes in segments:
        for layer in (layer0, layer1):
            if layer not in layers or layers[layer]["kind"] != "ROUTING":
                fail(f"{net}: a segment on the unknown layer {layer}")
        current = abs(amperes) * scale * 1e3

        if layer0 == layer1:
            if layers[layer0]["limit"] is None:
                fail(f"{net}: the technology LEF gives {layer0} no DC current density")
            index = indexes.get(layer0)
            if index is None:
                fail(f"{net}: a {layer0} segment at ({x0}, {y0}) on a layer that the layout's {net} has no shape on")
            across = 1 if abs(x1 - x0) >= abs(y1 - y0) else 0

            def extent(number):
                rect = index.rects[number]
                return rect[2 + across] - rect[across]

            first = set(index.containing(x0, y0))
            second = set(index.containing(x1, y1))
            if not first or not second:
                x, y = (x0, y0) if not first else (x1, y1)
                fail(f"{net}: no {layer0} shape of the layout holds the node at ({x:.4f}, {y:.4f})")
            both = first & second
            if both:
                width = max(extent(number) for number in both)
            else:
                width = min(max(extent(number) for number in first), max(extent(number) for number in second))
            limit = layers[layer0]["limit"] * width
            results.append({"net": net, "layer": layer0, "kind": "wire", "current": current, "limit": limit,
                            "ratio": current / limit if limit > 0 else math.inf, "width": width,
                            "where": f"({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})"})
            continue

        # a via resistor goes to the via whose cuts lie nearest its two nodes
        cut = cut_between(layers, order, layer0, layer1)
        if layers[cut]["limit"] is None:
            fail(f"{net}: the technology LEF gives {cut} no DC current density")
        sites = grid["vias"].get(cut)
        if not sites:
            fail(f"{net}: a via from {layer0} to {layer1} at ({x0}, {y0}) where the layout's {net} has no {cut} via")
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        candidates = [number for x, y in ((x0, y0), (x1, y1), (middle_x, middle_y))
                      for number in via_indexes[cut].containing(x, y)]
        if not candidates:
            for radius in (1, 2, 4):
                column, row = math.floor(middle_x / BUCKET), math.floor(middle_y / BUCKET)
                candidates = [number for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                              for number in via_indexes[cut].cells.get((column + dx, row + dy), ())]
                if candidates:
                    break
        if not candidates:
            fail(f"{net}: no {cut} via of the layout near the via resistor at ({x0}, {y0})-({x1}, {y1})")

        def distance(number):
            site = sites[number]
            lower = site["metal"].get(layer0, [site["box"]])
            upper = site["metal"].get(layer1, [site["box"]])
            return (min(gap(rect, x0, y0) for rect in lower) + min(gap(rect, x1, y1) for rect in upper),
                    gap(site["box"], middle_x, middle_y))

        best = min(set(candidates), key=distance)
        reach = distance(best)[0]
        if reach > 2 * BUCKET:
            fail(f"{net}: the nearest {cut} via lies {reach:.1f} um from the via resistor at ({x0}, {y0})-({x1}, {y1})")
        sites[best]["current"] += current
        sites[best]["resistors"] += 1
    for cut, sites in grid["vias"].items():
        for site in sites:
            if not site["resistors"]:
                continue
            box = site["box"]
            limit = layers[cut]["limit"] * site["cuts"]
            results.append({"net": net, "layer": cut, "kind": "via", "current": site["current"], "limit": limit,
                            "ratio": site["current"] / limit if limit > 0 else math.inf, "cuts": site["cuts"],
                            "where": f"({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f})"})
    return results


# current through each supply pad, from its bond pad's feed
def pad_currents(net, segments, grid, components, macros, pad_cells, scale):
    pads = []
    for layer, box in grid["sources"]:
        current = 0.0
        for layer0, x0, y0, layer1, x1, y1, amperes in segments:
            if inside(box, x0, y0) != inside(box, x1, y1):
                current += abs(amperes)
        nearest = None
        for name, (macro, x, y, orient) in components.items():
            if macro not in pad_cells or macro not in macros:
                continue
            outline = place((0.0, 0.0) + macros[macro]["size"], macros[macro]["size"], orient, x, y)
            center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            reach = gap(outline, *center)
            if nearest is None or reach < nearest[0]:
                nearest = (reach, name, macro)
        if nearest is None:
            fail(f"{net}: no {' or '.join(pad_cells)} instance in the layout for the feed at {box}")
        pads.append({"net": net, "pad": nearest[1], "cell": nearest[2], "current": current * scale * 1e3,
                     "where": f"({(box[0] + box[2]) / 2:.1f}, {(box[1] + box[3]) / 2:.1f})"})
    if not pads:
        fail(f"{net} has no pin in the layout, so no pad feeds it")
    return pads


# the net's power and resistor count as sign-off's solver logged them
def read_solver_log(path):
    text = read_text(path, "solver log")
    power = re.search(r"^Total power\s*:\s*(\S+)\s*W", text, re.M)
    resistors = re.search(r"^Number of resistors\s*:\s*(\d+)", text, re.M)
    if not power or not resistors:
        fail(f"{path} gives no total power or number of resistors")
    try:
        return float(power.group(1)), int(resistors.group(1))
    except ValueError:
        fail(f"{path}: unparsed total power {power.group(1)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder, with NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's final DEF")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--lef", nargs="*", default=[], help="cell, pad and macro LEF files of the layout")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--pad-cells", nargs="+", default=["sg13g2_IOPadVdd", "sg13g2_IOPadVss"])
    parser.add_argument("--pad-rating-ma", type=float, default=None,
                        help="current rating of a supply pad cell, where the kit states one")
    parser.add_argument("--scale", type=float, default=1.25, help="power against sign-off's workload power")
    parser.add_argument("--supply", type=float, default=1.2, help="VDD at the corner that sign-off's ir check uses")
    parser.add_argument("--conditions", default="105 C for 11 years with under 0.01% failures "
                        "(SG13G2 Process Specification, section 2.15)", help="where the kit's limits apply")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    layers, order = read_technology(args.tech_lef)
    macros = read_macros(args.lef)
    grids, components = read_layout(args.def_file, args.nets, layers, macros)

    results = []
    pads = []
    for net in args.nets:
        segments = read_currents(f"{args.ir}/{net}.current.csv")
        watts, resistors = read_solver_log(f"{args.ir}/{net}.log")
        print(f"grid_em: {net}: {len(segments)} segments in {args.ir}/{net}.current.csv")
        if len(segments) != resistors:
            fail(f"{net}: {len(segments)} segments against the {resistors} resistors that {args.ir}/{net}.log counts")
        results.extend(judge(net, segments, grids[net], layers, order, args.scale))
        fed = pad_currents(net, segments, grids[net], components, macros, args.pad_cells, args.scale)
        pads.extend(fed)

        # the pads' feed must account for the net's whole current
        drawn = watts / args.supply * args.scale * 1e3
        total = sum(pad["current"] for pad in fed)
        if abs(total - drawn) > 0.01 * drawn:
            fail(f"{net}: the pads feed {total:.3f} mA of the {drawn:.3f} mA that {watts:.3g} W draws at {args.supply} V")

    print(f"grid_em: currents at {args.scale:g} times sign-off's power, against the technology LEF's "
          f"DC current density (mA/um of width, mA per via cut), which holds at {args.conditions}")
    print()
    print(f"worst {args.worst} segments")
    print(f"{'net':<5} {'layer':<10} {'kind':<5} {'location (um)':<44} {'width/cuts':>10} {'mA':>8} "
          f"{'limit mA':>9} {'ratio':>7}")
    ranked = sorted(results, key=lambda result: -result["ratio"])
    for result in ranked[:args.worst]:
        size = f"{result['width']:.3f} um" if result["kind"] == "wire" else f"{result['cuts']} cuts"
        print(f"{result['net']:<5} {result['layer']:<10} {result['kind']:<5} {result['where']:<44} {size:>10} "
              f"{result['current']:8.4f} {result['limit']:9.3f} {result['ratio']:7.4f}")

    print()
    print("margin per layer")
    print(f"{'layer':<10} {'kind':<5} {'judged':>8} {'largest mA':>11} {'worst ratio':>12} {'margin':>8}")
    for layer in order:
        mine = [result for result in results if result["layer"] == layer]
        if not mine:
            continue
        worst = max(mine, key=lambda result: result["ratio"])
        print(f"{layer:<10} {mine[0]['kind']:<5} {len(mine):>8} {max(r['current'] for r in mine):11.4f} "
              f"{worst['ratio']:12.4f} {1 / worst['ratio'] if worst['ratio'] else math.inf:7.1f}x")

    print()
    print("supply pads")
    print(f"{'pad':<16} {'cell':<18} {'net':<5} {'feed at (um)':<18} {'mA':>8}  rating")
    rating = f"{args.pad_rating_ma:g} mA" if args.pad_rating_ma else "none stated"
    for pad in pads:
        print(f"{pad['pad']:<16} {pad['cell']:<18} {pad['net']:<5} {pad['where']:<18} {pad['current']:8.3f}  {rating}")
    for net in args.nets:
        total = sum(pad["current"] for pad in pads if pad["net"] == net)
        print(f"grid_em: {net}: {total:.3f} mA over {sum(pad['net'] == net for pad in pads)} pads, "
              f"which is the net's power at {args.supply} V within 1%")
    if not args.pad_rating_ma:
        print(f"grid_em: the kit states no current rating for {' or '.join(args.pad_cells)}, "
              f"so the pads' currents are reported and not judged")
    print()

    reasons = []
    for result in ranked:
        if result["ratio"] <= 1.0:
            break
        size = f"{result['width']:.3f} um wide" if result["kind"] == "wire" else f"{result['cuts']} cuts"
        reasons.append(f"{result['net']} {result['layer']} {result['where']} {size} carries "
                       f"{result['current']:.4f} mA against {result['limit']:.4f} mA")
    if args.pad_rating_ma:
        for pad in pads:
            if pad["current"] > args.pad_rating_ma:
                reasons.append(f"pad {pad['pad']} carries {pad['current']:.3f} mA against {args.pad_rating_ma:g} mA")
    for reason in reasons[:20]:
        print(f"grid_em: over the limit: {reason}")
    if len(reasons) > 20:
        print(f"grid_em: and {len(reasons) - 20} more over the limit")
    worst = ranked[0]
    summary = f"worst ratio {worst['ratio']:.4f} on {worst['layer']} of {worst['net']}, {len(results)} wires and vias"
    if reasons:
        print(f"GRID_EM FAIL {len(reasons)} over the limit, {summary}")
        return 1
    print(f"GRID_EM PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
