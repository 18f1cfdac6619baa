#!/usr/bin/env python3
"""Fit the macros, capture bands and channels into the L-shaped core.

Where they do not fit, the aspect ratio moves and the utilization stays.
"""

import argparse
import json
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STATE_SRAM = "RM_IHPSG13_1P_64x64_c2_bm_bist"
LOG_SRAM = os.environ.get("LOG_MACRO", "RM_IHPSG13_1P_1024x64_c2_bm_bist")


def setting(name, kind=float):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"fit: setting {name} is missing")
    return kind(value)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_netlist(path):
    """Instances as (master, name, connections) of the flat top module."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances.append((master, name.strip(), pins))
    return instances


def is_signal(net):
    return net != "" and not re.fullmatch(r"\d+'[bhd][0-9a-fA-F_xz]+", net)


def tied_nets(instances):
    tied = set()
    for master, _, pins in instances:
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            tied.update(pins.values())
    return tied


def pad_slots(count, length):
    pitch = length / count
    return [pitch * (index + 0.5) for index in range(count)]


def layout(args, sizes, cell_area, pins_state, pins_log, aspect):
    utilization = setting("CORE_UTILIZATION")
    band = setting("BAND_DEPTH")
    halo = setting("MACRO_HALO")
    usage = setting("CHANNEL_USAGE")
    lengthwise = setting("CHANNEL_LENGTHWISE")
    pitch_v = setting("PITCH_VERTICAL")
    pitch_h = setting("PITCH_HORIZONTAL")

    # state SRAMs stand as columns, so their long side is upright
    state_h, state_w = sizes[STATE_SRAM]
    log_w, log_h = sizes[LOG_SRAM]
    macro_area = 8 * state_w * state_h + 2 * log_w * log_h

    # channels from the signal pins that face them
    state_channel = pins_state * lengthwise * pitch_v / (2 * usage) + 2 * halo
    log_channel = pins_log * pitch_h / (2 * usage) + 2 * halo
    state_channel = math.ceil(state_channel)
    log_channel = math.ceil(log_channel)

    l_area = (cell_area + macro_area) / utilization
    box_area = l_area * 9 / 8
    width = math.sqrt(box_area * aspect)
    height = box_area / width

    row = setting("ROW_HEIGHT")
    site = setting("SITE_WIDTH")
    width = math.ceil(width / site) * site
    height = math.ceil(height / row) * row
    # a frozen outline holds the core's size, as long as its L takes the cells
    # at no more than one point above the utilization aimed at
    frozen = os.environ.get("CORE_SIZE", "").split()
    if frozen:
        width, height = (float(value) for value in frozen)
        held = width * height * 8 / 9
        if held < (cell_area + macro_area) / (utilization + 0.01):
            sys.exit(f"fit: the frozen core {width} x {height} um holds the cells at "
                     f"{(cell_area + macro_area) / held:.1%}, above {utilization:.0%} by more than a point")
    notch_x = math.floor(width * 2 / 3 / site) * site
    notch_y = math.floor(height * 2 / 3 / row) * row

    # a pair is two columns, each with its channel on the pin side
    pair_w = 2 * (state_w + state_channel)
    parts = {"state": [], "log": [], "channels": [], "bands": []}
    problems = []

    # left groups: group 0 above group 1, beside the band, pins toward the group logic further in
    left_x = band + halo
    y_low = band + halo
    y_high = height - halo
    left_pads = pad_slots(len(args.pads_left), height)
    for group, first in ((0, 1), (1, 11)):
        centre = height - (left_pads[first] + left_pads[first + 8]) / 2
        y = centre - state_h / 2
        if group == 1:
            y = max(y, y_low)
        parts["state"].append((group, y))
    (g0, y0), (g1, y1) = parts["state"]
    if y0 < y1 + state_h + 2 * halo:
        y0 = y1 + state_h + 2 * halo
    if y0 + state_h > y_high:
        problems.append("left state columns overrun the core height")
    parts["state"] = []
    for group, y in ((0, y0), (1, y1)):
        x = left_x
        for column in range(2):
            parts["state"].append({"group": group, "column": column, "x": x, "y": y,
                                   "orient": "R90", "pins": "right"})
            x += state_w
            parts["channels"].append((x, y, x + state_channel, y + state_h))
            x += state_channel
    left_end = left_x + pair_w

    # log SRAMs stacked at the top of the left leg, pins down; the upper one's
    # wires leave its channel on both ends and turn down beside the stack.
    # Stacked beside the notch (LOG_STACK notch), the stack clears the left
    # groups' logic, and group 3's columns move past it where they would meet.
    # LOG_TOP_GAP keeps rows above the stack for the clock's root buffer and
    # the status flops, which stand below their pads.
    side_channel = math.ceil(pins_log * pitch_v / (2 * usage) / 2)
    if os.environ.get("LOG_STACK", "left") == "notch":
        log_x = notch_x - halo - log_w
        if log_x < left_end + 2 * halo + side_channel:
            problems.append("log SRAMs beside the notch meet the left state columns")
    else:
        log_x = left_end + 2 * halo + side_channel
    top_y = height - halo - log_h - setting("LOG_TOP_GAP")
    low_y = top_y - log_channel - log_h

    # bottom groups: columns stand on the band at the end of their pads nearer
    # the left leg, pins toward the group logic above the rest of the band
    bottom_pads = pad_slots(len(args.pads_bottom), width)
    starts = {2: bottom_pads[1] - 40, 3: bottom_pads[11] - 40}
    starts[2] = max(starts[2], left_end + 2 * halo)
    column_top = band + halo + state_h + 2 * halo
    if low_y < column_top and starts[3] < log_x + log_w + 2 * halo and starts[3] + pair_w > log_x - side_channel:
        starts[3] = log_x + log_w + 2 * halo
    if starts[3] < starts[2] + pair_w + 2 * halo:
        problems.append("bottom state columns of groups 2 and 3 meet")
    y = band + halo
    for group in (2, 3):
        x = starts[group]
        for column in range(2):
            parts["state"].append({"group": group, "column": column, "x": x, "y": y,
                                   "orient": "R90", "pins": "right"})
            x += state_w
            parts["channels"].append((x, y, x + state_channel, y + state_h))
            x += state_channel
    if x > width - halo:
        problems.append("bottom state columns overrun the core width")
    if y + state_h > notch_y and x > notch_x:
        problems.append("group 3 columns reach into the notch")

    parts["log"] = [{"index": 1, "x": log_x, "y": top_y, "orient": "R0", "pins": "down"},
                    {"index": 0, "x": log_x, "y": low_y, "orient": "R0", "pins": "down"}]
    parts["channels"].append((log_x, low_y + log_h, log_x + log_w, top_y))
    parts["channels"].append((log_x - side_channel, low_y, log_x, top_y + log_h))
    if log_x + log_w > notch_x - halo:
        problems.append("log SRAMs reach into the notch")
    for group in (2, 3):
        if low_y < column_top and log_x - side_channel < starts[group] + pair_w and log_x + log_w > starts[group]:
            problems.append(f"log SRAMs meet group {group}'s state columns")

    parts["bands"] = [(0, 0, band, height), (0, 0, width, band)]
    return {
        "aspect": aspect, "width": width, "height": height, "notch_x": notch_x,
        "notch_y": notch_y, "l_area": width * height - (width - notch_x) * (height - notch_y),
        "macro_area": macro_area, "cell_area": cell_area,
        "state_channel": state_channel, "log_channel": log_channel, "side_channel": side_channel,
        "parts": parts, "problems": problems,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()
    args.pads_left = os.environ["PADS_LEFT"].split()
    args.pads_bottom = os.environ["PADS_BOTTOM"].split()

    lefs = [os.path.join(KIT, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
            os.path.join(KIT, "sg13g2_sram/lef", STATE_SRAM + ".lef"),
            os.path.join(KIT, "sg13g2_sram/lef", LOG_SRAM + ".lef")]
    sizes = read_lef_sizes(lefs)

    instances = read_netlist(args.netlist)
    tied = tied_nets(instances)
    growth = setting("CELL_GROWTH")
    cell_area = 0.0
    pins = {STATE_SRAM: [], LOG_SRAM: []}
    for master, _, connections in instances:
        if master in pins:
            bits = []
            for net in connections.values():
                bits += [bit.strip() for bit in net.strip("{} ").split(",")] if net.startswith("{") else [net]
            pins[master].append(sum(1 for bit in bits if is_signal(bit) and bit not in tied))
        elif master in sizes:
            width, height = sizes[master]
            cell_area += width * height
    if len(pins[STATE_SRAM]) != 8 or len(pins[LOG_SRAM]) != 2:
        sys.exit(f"fit: expected 8 state and 2 log SRAMs, found {len(pins[STATE_SRAM])} and {len(pins[LOG_SRAM])}")
    cell_area *= growth

    aspect = setting("CORE_ASPECT")
    step = 0.02
    tried = []
    for attempt in range(60):
        for candidate in (aspect + attempt * step, aspect - attempt * step):
            if candidate <= 0.5 or candidate in tried:
                continue
            tried.append(candidate)
            plan = layout(args, sizes, cell_area, max(pins[STATE_SRAM]), max(pins[LOG_SRAM]), candidate)
            if not plan["problems"]:
                break
        else:
            continue
        break
    else:
        sys.exit("fit: no aspect ratio fits at this utilization: " + "; ".join(plan["problems"]))

    margin = setting("CORE_TO_PADS") + setting("IO_LENGTH") + setting("IO_BONDPAD_SIZE") + setting("IO_SEALRING_OFFSET")
    # core origin on the row and site grid, die edge on whole microns
    site = setting("SITE_WIDTH")
    row = setting("ROW_HEIGHT")
    origin_x = math.ceil(margin / site) * site
    origin_y = math.ceil(margin / row) * row
    plan["core_origin"] = [origin_x, origin_y]
    plan["die_width"] = math.ceil(plan["width"] + 2 * origin_x)
    plan["die_height"] = math.ceil(plan["height"] + 2 * origin_y)
    plan["state_pins"] = pins[STATE_SRAM]
    plan["log_pins"] = pins[LOG_SRAM]

    with open(args.json, "w") as out:
        json.dump(plan, out, indent=1)

    ox, oy = origin_x, origin_y
    lines = [
        f"set fit_die {{0 0 {plan['die_width']:.2f} {plan['die_height']:.2f}}}",
        f"set fit_core {{{ox:.2f} {oy:.2f} {ox + plan['width']:.2f} {oy + plan['height']:.2f}}}",
        f"set fit_notch {{{ox + plan['notch_x']:.2f} {oy + plan['notch_y']:.2f} "
        f"{ox + plan['width']:.2f} {oy + plan['height']:.2f}}}",
        "set fit_state {}",
    ]
    # macros on the manufacturing grid
    for slot in plan["parts"]["state"]:
        lines.append(f"lappend fit_state {{{slot['group']} {slot['column']} {ox + slot['x']:.2f} "
                     f"{oy + slot['y']:.2f} {slot['orient']}}}")
    lines.append("set fit_log {}")
    for slot in plan["parts"]["log"]:
        lines.append(f"lappend fit_log {{{slot['index']} {ox + slot['x']:.2f} {oy + slot['y']:.2f} {slot['orient']}}}")
    lines.append("set fit_channels {}")
    for x0, y0, x1, y1 in plan["parts"]["channels"]:
        lines.append(f"lappend fit_channels {{{ox + x0:.2f} {oy + y0:.2f} {ox + x1:.2f} {oy + y1:.2f}}}")
    lines.append("set fit_bands {}")
    for x0, y0, x1, y1 in plan["parts"]["bands"]:
        lines.append(f"lappend fit_bands {{{ox + x0:.2f} {oy + y0:.2f} {ox + x1:.2f} {oy + y1:.2f}}}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    print(f"fit: core {plan['width']:.0f} x {plan['height']:.0f} um (aspect {plan['aspect']:.2f}), "
          f"die {plan['die_width']:.0f} x {plan['die_height']:.0f} um, L {plan['l_area'] / 1e6:.3f} mm2, "
          f"cells {cell_area / 1e6:.3f} mm2, macros {plan['macro_area'] / 1e6:.3f} mm2, "
          f"channels {plan['state_channel']}, {plan['log_channel']} and {plan['side_channel']} um")


if __name__ == "__main__":
    main()
