#!/usr/bin/env python3
"""Hold a placed design to the floorplan and scan targets of the specification."""

import argparse
import json
import os
import re
import sys

UTILIZATION_TOLERANCE = 0.03
CHAIN_BALANCE = 0.01
STATE_SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
LOG_SRAM = os.environ.get("LOG_MACRO", "RM_IHPSG13_1P_1024x64_c2_bm_bist")
FLOP = re.compile(r"sg13g2_(s?dfrbpq?|sdfbbp)_\d")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
LOCKUP = "sg13g2_dllrq_1"
PAD = re.compile(r"sg13g2_IOPad(\w+)")
SUPPLY_PADS = {"Vdd": "VDD", "Vss": "VSS", "IOVdd": "IOVDD", "IOVss": "IOVSS"}
OUTSIDE_CORE = re.compile(r"sg13g2_(IOPad\w+|Corner|Filler\d+)|bondpad\w*")
FILL = re.compile(r"sg13g2_(fill|decap)_\d+")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# where the pin edge of a macro whose pins lie on its bottom edge faces, by DEF orientation
PIN_SIDE = {"N": "down", "S": "up", "W": "right", "E": "left",
            "FN": "down", "FS": "up", "FW": "left", "FE": "right"}
ROTATED = {"W", "E", "FW", "FE"}


def read_settings(path):
    text = open(path).read().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return macros


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "x": int(x) / units, "y": int(y) / units,
                                "orient": orient, "status": status}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1)] = {"master": match.group(2), "status": "UNPLACED"}
    nets = {}
    wires = {}
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.S | re.M)
        if not section:
            continue
        for entry in section.group(1).split(";\n"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, body = match.groups()
            nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
            if kind == "NETS":
                wires[name] = [(layer, segment_boxes(points, units))
                               for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\w+)([^A-Z+;]*)", body)]
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    return {"units": units, "die": die, "components": components, "nets": nets, "wires": wires,
            "blockages": blockages.group(1) if blockages else ""}


def segment_boxes(text, units):
    """Boxes of the straight pieces of one routed path, with * taken from the point before."""
    boxes = []
    previous = None
    for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", text):
        x = previous[0] if x == "*" else int(x) / units
        y = previous[1] if y == "*" else int(y) / units
        if previous is not None:
            boxes.append((min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
        previous = (x, y)
    return boxes


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    # boxes that only touch do not overlap; sums of microns carry rounding
    margin = 1e-6
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--fit", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--wires", action="store_true",
                        help="on a routed DEF, only the signal wires' layers and the notch")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    fit = json.load(open(args.fit))
    design = read_def(args.def_file)
    sizes = read_lef_macros(args.lef)
    components = design["components"]
    nets = design["nets"]
    failures = []

    def fail(text):
        failures.append(text)

    def report():
        for text in failures:
            print(f"check_floorplan: FAIL {text}")
        if failures:
            sys.exit(1)
        print("check_floorplan: pass")

    # the notch
    ox, oy = fit["core_origin"]
    core = (ox, oy, ox + fit["width"], oy + fit["height"])
    notch = (ox + fit["notch_x"], oy + fit["notch_y"], core[2], core[3])

    # signal wires on Metal1 to Metal5, none through the notch
    routed = 0
    for name, paths in design["wires"].items():
        routed += bool(paths)
        bad = [layer for layer, _ in paths if layer not in SIGNAL_LAYERS]
        if bad:
            fail(f"net {name} is routed on {bad[0]}")
        # a wire that ends on the notch's edge does not enter it
        if any(overlaps((box[0], box[1], box[2] + 1e-3, box[3] + 1e-3), notch) for _, boxes in paths for box in boxes):
            fail(f"net {name} is routed through the notch")
    if args.wires:
        print(f"check_floorplan: {routed} of {len(design['wires'])} nets have wires, "
              f"layers {', '.join(sorted({layer for paths in design['wires'].values() for layer, _ in paths}))}")
        if routed == 0:
            fail("the DEF holds no routed signal wire")
        report()
        return

    # placed at all
    unplaced = [name for name, component in components.items() if component["status"] == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

    # the L
    l_area = (core[2] - core[0]) * (core[3] - core[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    used = 0.0
    in_notch = []
    for name, component in components.items():
        if component["status"] == "UNPLACED" or OUTSIDE_CORE.fullmatch(component["master"]):
            continue
        box = box_of(component, sizes)
        if not FILL.fullmatch(component["master"]):
            used += (box[2] - box[0]) * (box[3] - box[1])
        if overlaps(box, notch):
            in_notch.append(name)
    utilization = used / l_area
    print(f"check_floorplan: utilization of the L {utilization:.3f} "
          f"(target {settings['CORE_UTILIZATION']}, tolerance {UTILIZATION_TOLERANCE})")
    if abs(utilization - float(settings["CORE_UTILIZATION"])) > UTILIZATION_TOLERANCE:
        fail(f"utilization of the L is {utilization:.3f}")
    if in_notch:
        fail(f"{len(in_notch)} instances lie in the notch, such as {in_notch[0]}")
    blocked = re.findall(r"LAYER\s+(\w+).*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         design["blockages"], re.S)
    units = design["units"]
    for layer in SIGNAL_LAYERS:
        covered = any(found == layer and overlaps(tuple(int(v) / units for v in box), notch)
                      and int(box[0]) / units <= notch[0] + 1 and int(box[2]) / units >= notch[2] - 1
                      for found, *box in blocked)
        if not covered:
            fail(f"no routing obstruction on {layer} over the notch")

    # routing layers of the flow
    low, high = settings["SIGNAL_LAYERS"].split("-")
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
        fail(f"signal layers {settings['SIGNAL_LAYERS']} reach beyond Metal1 to Metal5")

    # pads on their planned sides, in the planned order
    pin_of = {}
    for name, connections in nets.items():
        pins = [pin for kind, pin in connections if kind == "PIN"]
        for instance, pin in connections:
            if instance != "PIN" and pin in ("pad",) and pins:
                pin_of[instance] = pins[0]
    die = design["die"]
    sides = {"LEFT": [], "RIGHT": [], "BOTTOM": [], "TOP": []}
    for name, component in components.items():
        match = PAD.fullmatch(component["master"])
        if not match or component["status"] == "UNPLACED":
            continue
        kind = match.group(1)
        token = SUPPLY_PADS.get(kind, pin_of.get(name, "?"))
        token = token.replace("\\", "")
        x, y = component["x"], component["y"]
        distances = {"LEFT": x - die[0], "RIGHT": die[2] - x, "BOTTOM": y - die[1], "TOP": die[3] - y}
        side = min(distances, key=distances.get)
        sides[side].append((x if side in ("BOTTOM", "TOP") else y, token))
    planned = {"LEFT": list(reversed(settings["PADS_LEFT"].split())),
               "RIGHT": settings["PADS_RIGHT"].split(),
               "BOTTOM": settings["PADS_BOTTOM"].split(),
               "TOP": settings["PADS_TOP"].split()}
    for side, found in sides.items():
        order = [token for _, token in sorted(found)]
        if order != planned[side]:
            fail(f"{side.lower()} pads are {' '.join(order)}")

    # macro orientation, pins toward the cells on their functional port (the BIST port is shared)
    connected = {}
    for name, connections in nets.items():
        members = [instance for instance, _ in connections if instance != "PIN"]
        for instance, pin in connections:
            if components.get(instance, {}).get("master") in (STATE_SRAM, LOG_SRAM) and not pin.startswith("A_BIST"):
                connected.setdefault(instance, []).extend(
                    other for other in members
                    if other != instance and components.get(other, {}).get("status") != "UNPLACED"
                    and not OUTSIDE_CORE.fullmatch(components[other]["master"]))
    for name, component in components.items():
        if component["master"] not in (STATE_SRAM, LOG_SRAM):
            continue
        orient = component["orient"]
        if component["master"] == STATE_SRAM and orient not in ROTATED:
            fail(f"state SRAM {name} is not a column ({orient})")
        if component["master"] == LOG_SRAM and PIN_SIDE[orient] != "down":
            fail(f"log SRAM {name} faces {PIN_SIDE[orient]}")
        others = connected.get(name, [])
        if not others:
            fail(f"SRAM {name} connects to no placed cell")
            continue
        box = box_of(component, sizes)
        mean_x = sum(components[other]["x"] for other in others) / len(others)
        mean_y = sum(components[other]["y"] for other in others) / len(others)
        side = PIN_SIDE[orient]
        toward = {"left": mean_x < box[0] + (box[2] - box[0]) / 2,
                  "right": mean_x > box[0] + (box[2] - box[0]) / 2,
                  "down": mean_y < box[1] + (box[3] - box[1]) / 2,
                  "up": mean_y > box[1] + (box[3] - box[1]) / 2}[side]
        if not toward:
            fail(f"SRAM {name} has its pins {side}, away from the cells that it connects to")

    # scan chains from the scan inputs to the scan outputs
    # buffers, inverters and hold delays that repair put on a chain are passed
    driver_of = {}
    input_net = {}
    for name, connections in nets.items():
        for instance, pin in connections:
            if pin in ("Q", "p2c", "X", "Y"):
                driver_of[name] = instance
            if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", components.get(instance, {}).get("master", "")):
                input_net[instance] = name
    source = {}
    for name, connections in nets.items():
        driver = driver_of.get(name)
        while driver in input_net:
            driver = driver_of.get(input_net[driver])
        if driver is None:
            continue
        for instance, pin in connections:
            if pin in ("SCD", "D") and instance in components:
                source[(instance, pin)] = driver
    following = {}
    for (instance, pin), driver in source.items():
        master = components[instance]["master"]
        if pin == "SCD" or (pin == "D" and master == LOCKUP):
            following.setdefault(driver, []).append(instance)
    flops = {name for name, component in components.items() if FLOP.fullmatch(component["master"])}
    plain = [name for name in flops if not SCAN_FLOP.fullmatch(components[name]["master"])]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    chains = []
    for chain in range(2):
        pad = next((instance for instance, pin in pin_of.items() if pin == f"scan_in[{chain}]"), None)
        if pad is None:
            fail(f"no pad for scan_in[{chain}]")
            continue
        members = []
        current = pad
        seen = set()
        while True:
            nexts = [instance for instance in following.get(current, [])
                     if instance not in seen and (SCAN_FLOP.fullmatch(components[instance]["master"])
                                                  or components[instance]["master"] == LOCKUP)]
            if not nexts:
                break
            current = nexts[0]
            seen.add(current)
            if current in flops:
                members.append(current)
        chains.append(members)
        end = members[-1] if members else None
        driven = False
        for name, connections in nets.items():
            pads = [instance for instance, pin in connections if pin == "c2p"]
            if any(pin_of.get(pad, "") == f"scan_out[{chain}]" for pad in pads):
                driver = driver_of.get(name)
                while driver in input_net:
                    driver = driver_of.get(input_net[driver])
                driven = end is not None and driver == end
        if not driven:
            fail(f"chain {chain} does not end at scan_out[{chain}]")
        if end and re.fullmatch(settings["SCAN_SYNC_FIRST"].replace("*", ".*"), end):
            fail(f"chain {chain} ends on a synchronizer's first stage ({end})")
    # spare flops, whose clock is tied, stay off the chains
    tied = {name for name, connections in nets.items() if any(pin in ("L_LO", "L_HI") for _, pin in connections)}
    spares = {instance for name in tied for instance, pin in nets[name] if pin == "CLK" and instance in flops}
    if spares:
        print(f"check_floorplan: {len(spares)} spare flops with a tied clock stand off the chains")
    covered = set().union(*chains) if chains else set()
    if covered != flops - spares:
        fail(f"{len(flops - spares - covered)} flops are on no chain")
    if len(chains) == 2:
        lengths = [len(chain) for chain in chains]
        print(f"check_floorplan: scan chains of {lengths[0]} and {lengths[1]} flops")
        if abs(lengths[0] - lengths[1]) > max(2, CHAIN_BALANCE * sum(lengths)):
            fail(f"scan chains of {lengths[0]} and {lengths[1]} flops are not balanced")

    report()


if __name__ == "__main__":
    main()
