#!/usr/bin/env python3
"""Summarise the stricter antenna deck's report, with each marked gate's net.

A marker stands when it is a metal ratio (Ant.b) at or below --limit. Every
other marker fails, as does a report that is missing, can't be read or lacks
one of the deck's rules.
"""

import argparse
import collections
import math
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RATIO = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5",
                                "sum_m1_tm1", "sum_m1_tm2"]))
VIA_RATIO = dict(zip(VIAS, ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]))
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{metal}" for metal in METALS]
         + [f"Ant.d_{via}" for via in VIAS])
SEARCH_TILE = 50.0


def fail(message):
    print(f"antenna: {message}")
    print("ANTENNA FAIL")
    sys.exit(1)


# a crash is a failure too
def crashed(kind, error, trace):
    sys.__excepthook__(kind, error, trace)
    print("ANTENNA FAIL")
    sys.exit(1)


sys.excepthook = crashed


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--report", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--log")
parser.add_argument("--limit", type=float, default=220.0)
args = parser.parse_args()

# report
try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the report {args.report}: {error}")
if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    fail(f"{args.report} is not a report database")
top = (root.findtext("top-cell") or "").strip()

limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    found = re.search(r"[=:]\s*([0-9.]+)\.?\s*$", category.findtext("description") or "")
    if name and found:
        limits[name] = float(found.group(1).rstrip("."))
names = {category.findtext("name") for category in root.iter("category")}
missing = [rule for rule in RULES if rule not in names]
if missing:
    fail(f"the report lacks the rules {', '.join(missing)}")


def parse_trans(text):
    """A report's cell transformation, 'r90 *1 10,20' or 'm45 *1 0,0', as a function."""
    found = re.fullmatch(r"\s*([rm])(\d+)\s+\*([0-9.e+-]+)\s+([0-9.e+-]+),([0-9.e+-]+)\s*", text)
    if not found:
        fail(f"cannot read the cell transformation '{text}'")
    kind, angle, scale = found.group(1), int(found.group(2)), float(found.group(3))
    dx, dy = float(found.group(4)), float(found.group(5))

    def apply(x, y):
        if kind == "m":
            # mirror at the axis through the origin at half the angle given
            theta = math.radians(2 * angle)
            x, y = x * math.cos(theta) + y * math.sin(theta), x * math.sin(theta) - y * math.cos(theta)
        else:
            theta = math.radians(angle)
            x, y = x * math.cos(theta) - y * math.sin(theta), x * math.sin(theta) + y * math.cos(theta)
        return x * scale + dx, y * scale + dy
    return apply


# every placement of a report cell in the top cell
parents = collections.defaultdict(list)
for cell in root.iter("cell"):
    name = cell.findtext("name")
    if name is None:
        continue
    variant = cell.findtext("variant")
    for reference in cell.iter("reference"):
        parents[f"{name}:{variant}" if variant else name].append(
            (reference.findtext("parent"), parse_trans(reference.findtext("trans") or "")))


def to_top(cell, x, y, depth=0):
    if cell == top:
        return [(x, y)]
    if not parents.get(cell) or depth > 50:
        fail(f"marker cell {cell} has no placement in {top}")
    points = []
    for parent, trans in parents[cell]:
        points += to_top(parent, *trans(x, y), depth + 1)
    return points


Marker = collections.namedtuple("Marker", "rule x y ratio values")
markers = []
for item in root.find("items").iter("item"):
    rule = (item.findtext("category") or "").strip().strip("'")
    cell = (item.findtext("cell") or top).strip()
    values = {}
    shape = None
    for value in item.iter("value"):
        text = (value.text or "").strip()
        tagged = re.fullmatch(r"\[#(\w+)\]\s*float:\s*(\S+)", text)
        if tagged:
            values[tagged.group(1)] = float(tagged.group(2))
        elif re.match(r"(polygon|box|edge|edge-pair|path):", text):
            numbers = [float(number) for number in re.findall(r"-?[0-9.]+(?:e[+-]?\d+)?", text.split(":", 1)[1])]
            shape = list(zip(numbers[0::2], numbers[1::2]))
    if not shape:
        fail(f"a {rule} marker has no shape")
    xs = [point[0] for point in shape]
    ys = [point[1] for point in shape]
    centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    if rule.startswith("Ant.b_"):
        ratio = values.get(METAL_RATIO.get(rule[6:], ""))
    elif rule.startswith("Ant.d_"):
        ratio = values.get(VIA_RATIO.get(rule[6:], ""))
    else:
        ratio = None
    for x, y in to_top(cell, *centre):
        markers.append(Marker(rule, x, y, ratio, tuple(sorted(values.items()))))

# run time from the deck's log
run_time = "not recorded"
if args.log:
    try:
        found = re.findall(r"^run time (\d+) s", open(args.log).read(), re.M)
        if found:
            seconds = int(found[-1])
            run_time = f"{seconds} s" if seconds < 120 else f"{seconds / 60:.1f} min"
    except OSError:
        pass


def stands(marker):
    return marker.rule.startswith("Ant.b_") and marker.ratio is not None and marker.ratio <= args.limit


# LEF: size and the pins that can lead to a gate
Macro = collections.namedtuple("Macro", "width height cover pins")
macros = {}
for lef in args.lef:
    try:
        lines = open(lef).read().splitlines()
    except OSError as error:
        fail(f"cannot read {lef}: {error}")
    macro = pin = layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1], "size": (0.0, 0.0), "cover": False, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["cover"] = words[1] == "COVER"
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
            macros[words[1]] = Macro(macro["size"][0], macro["size"][1], macro["cover"],
                                     {name: rects["rects"] for name, rects in macro["pins"].items()
                                      if rects["use"] not in ("POWER", "GROUND")
                                      and rects["direction"] != "OUTPUT" and rects["rects"]})
            macro = pin = None
        elif pin is not None:
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                pin["rects"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), layer))
            elif words[0] == "POLYGON":
                numbers = [float(word) for word in words[1:] if word != ";"]
                xs, ys = numbers[0::2], numbers[1::2]
                pin["rects"].append((min(xs), min(ys), max(xs), max(ys), layer))
macros = {name: macro for name, macro in macros.items() if isinstance(macro, Macro)}


def place(macro, orient, x, y):
    """The cell's local point (u, v) in the die, for a DEF orientation."""
    width, height = macro.width, macro.height
    return {
        "N": lambda u, v: (x + u, y + v),
        "S": lambda u, v: (x + width - u, y + height - v),
        "FN": lambda u, v: (x + width - u, y + v),
        "FS": lambda u, v: (x + u, y + height - v),
        "W": lambda u, v: (x + height - v, y + u),
        "E": lambda u, v: (x + v, y + width - u),
        "FW": lambda u, v: (x + height - v, y + width - u),
        "FE": lambda u, v: (x + v, y + u),
    }[orient]


# DEF: placed cells near a marker, then the nets on the pins found
try:
    def_text = open(args.def_file)
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")
units = 1000.0
wanted = {}
for marker in markers:
    wanted.setdefault((int(marker.x // SEARCH_TILE), int(marker.y // SEARCH_TILE)), []).append(marker)
candidates = collections.defaultdict(list)
nets = {}
section = None
statement = []
connection = None
for line in def_text:
    words = line.split()
    if not words:
        continue
    if section is None:
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        continue
    if words[0] == "END" and words[1:2] == [section]:
        section = None
        continue

    if section == "COMPONENTS":
        statement += words
        if ";" not in words:
            continue
        name, master = statement[1], statement[2]
        macro = macros.get(master)
        status = [word for word in ("PLACED", "FIXED") if word in statement]
        if macro and not macro.cover and status:
            index = statement.index(status[0])
            x, y = float(statement[index + 2]) / units, float(statement[index + 3]) / units
            orient = statement[index + 5]
            turned = orient in ("E", "W", "FE", "FW")
            width, height = (macro.height, macro.width) if turned else (macro.width, macro.height)
            for tile_x in range(int(x // SEARCH_TILE), int((x + width) // SEARCH_TILE) + 1):
                for tile_y in range(int(y // SEARCH_TILE), int((y + height) // SEARCH_TILE) + 1):
                    for marker in wanted.get((tile_x, tile_y), []):
                        if x <= marker.x <= x + width and y <= marker.y <= y + height:
                            candidates[marker].append((width * height, name, master, orient, x, y))
        statement = []
        continue

    # a net's pins come before its first '+'; its routing is not read
    if words[0] == "-":
        net = words[1]
        connection = []
        words = words[2:]
    if connection is None:
        continue
    for index, word in enumerate(words):
        if word in ("+", ";"):
            for start in range(0, len(connection) - 3, 4):
                if connection[start] == "(" and connection[start + 3] == ")":
                    nets[(connection[start + 1], connection[start + 2])] = net
            connection = None
            break
        connection.append(word)
def_text.close()


def rect_distance(rect, x, y):
    dx = max(rect[0] - x, 0.0, x - rect[2])
    dy = max(rect[1] - y, 0.0, y - rect[3])
    return math.hypot(dx, dy)


def locate(marker):
    """The instance, its master, the nearest pin that can lead to a gate, and its net."""
    for _, name, master, orient, x, y in sorted(candidates.get(marker, [])):
        macro = macros[master]
        best = None
        transform = place(macro, orient, x, y)
        for pin, rects in macro.pins.items():
            for rect in rects:
                corners = [transform(rect[0], rect[1]), transform(rect[2], rect[3])]
                die_rect = (min(c[0] for c in corners), min(c[1] for c in corners),
                            max(c[0] for c in corners), max(c[1] for c in corners))
                distance = rect_distance(die_rect, marker.x, marker.y)
                if best is None or distance < best[0]:
                    best = (distance, pin)
        if best:
            return name, master, best[1], nets.get((name, best[1]), "no net")
    return "", "", "", "no cell"


def plain(name):
    return name.replace("\\", "")


# markers per rule
print(f"antenna: report {args.report}, deck run time {run_time}")
by_rule = collections.Counter(marker.rule for marker in markers)
failing = collections.Counter(marker.rule for marker in markers if not stands(marker))
print(f"{'rule':<18} {'limit':>8} {'markers':>8} {'failing':>9} {'worst ratio':>12}")
for rule in RULES:
    if by_rule[rule]:
        ratios = [marker.ratio for marker in markers if marker.rule == rule and marker.ratio is not None]
        worst = f"{max(ratios):.1f}" if ratios else "-"
        print(f"{rule:<18} {limits.get(rule, 0):>8g} {by_rule[rule]:>8} {failing[rule]:>9} {worst:>12}")
for rule in sorted(set(by_rule) - set(RULES)):
    print(f"{rule:<18} {limits.get(rule, 0):>8g} {by_rule[rule]:>8} {failing[rule]:>9} {'-':>12}")

# one line a marked gate, with the layers that mark it and its largest ratio
gates = collections.OrderedDict()
for marker in sorted(markers, key=lambda marker: (round(marker.x, 3), round(marker.y, 3), marker.rule)):
    gates.setdefault((round(marker.x, 3), round(marker.y, 3)), []).append(marker)
if gates:
    print()
    print(f"{'ratio':>8}  {'x (um)':>9} {'y (um)':>9}  {'rules':<28} {'instance':<36} {'master':<22} {'pin':<7} net")
for (x, y), group in gates.items():
    ratios = [marker.ratio for marker in group if marker.ratio is not None]
    layers = [marker.rule for marker in group]
    rules = layers[0] if len(layers) == 1 else f"{layers[0]} and {len(layers) - 1} more"
    metal = sorted((marker for marker in group if marker.rule.startswith("Ant.b_")),
                   key=lambda marker: METALS.index(marker.rule[6:]))
    if len(metal) == len(group) and len(metal) > 1:
        rules = f"{metal[0].rule}..{metal[-1].rule[6:]}"
    instance, master, pin, net = locate(group[0])
    ratio = f"{max(ratios):.1f}" if ratios else "-"
    print(f"{ratio:>8}  {x:>9.2f} {y:>9.2f}  {rules:<28} {plain(instance):<36} {master:<22} {pin:<7} {plain(net)}")

gate_count = len(gates)
over = sum(1 for group in gates.values() if any(not stands(marker) for marker in group))
net_count = len({locate(group[0])[3] for group in gates.values()})
if failing:
    print(f"ANTENNA FAIL: {len(markers)} markers on {gate_count} gates of {net_count} nets, "
          f"{over} gates beyond a ratio of {args.limit:g} or on another rule")
    sys.exit(1)
print(f"ANTENNA PASS: {len(markers)} markers on {gate_count} gates of {net_count} nets, "
      f"none beyond a ratio of {args.limit:g}")
