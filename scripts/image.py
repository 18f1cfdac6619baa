import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy
from layout_text import Unreadable, read_sizes, section

TRUNK_RULE = "clock_trunk"
TRUNK_CELLS = 11
STATE_SRAM = re.compile(r"u_core\.group\[(\d+)\]\.u_tracker\.u_sram_(high|low)\.u_macro$")
LOG_SRAM = re.compile(r"u_core\.u_fail_log\.u_log(\d+)\.u_macro$")
ROUTING = re.compile(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\S+)((?:\s+(?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)|MASK\s+\d+|TAPER|STYLE\s+\d+))+)")
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable("no UNITS or DIEAREA line")
    scale = 1.0 / int(units.group(1))
    design = {"die": db.DBox(*(int(value) * scale for value in die.groups()))}

    # core from the rows, notch from the routing blockage
    rows = [[int(value) for value in row.groups()]
            for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        raise Unreadable("no ROW line")
    heights = sorted({row[1] for row in rows})
    pitch = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = db.DBox()
    for x, y, sites, step in rows:
        core += db.DBox(x * scale, y * scale, (x + sites * step) * scale, (y + pitch) * scale)
    design["core"] = core
    notch = re.search(r"-\s+LAYER\s+Metal1\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)",
                      section(text, "BLOCKAGES") if "\nBLOCKAGES " in text else "")
    design["notch"] = db.DBox(*(int(value) * scale for value in notch.groups())) & core if notch else None

    # macros and pads
    design["macros"] = {}
    design["pads"] = {}
    for entry in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section(text, "COMPONENTS"), re.M):
        name, master, x, y, orient = entry.groups()
        name = name.replace("\\", "")
        if not master.startswith(("RM_IHPSG13", "sg13g2_IOPad")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(int(x) * scale, int(y) * scale, int(x) * scale + width, int(y) * scale + height)
        design["macros" if master.startswith("RM_") else "pads"][name] = box

    # clock trunk: nets with the trunk rule, or else the nets of the first tree cells
    nets = section(text, "NETS").split(";")
    trunk = [net for net in nets if re.search(rf"\+\s+NONDEFAULTRULE\s+{TRUNK_RULE}\b", net)]
    if not trunk:
        drivers = {f"clk_tree_{number}" for number in range(1, TRUNK_CELLS + 1)}
        trunk = [net for net in nets
                 if any(pin.group(1) in drivers for pin in re.finditer(r"\(\s*(\S+)\s+X\s*\)", net.split("+")[0]))]
    design["trunk"] = [route(net, scale) for net in trunk]
    return design


def route(net, scale):
    paths = []
    for segment in ROUTING.finditer(net):
        points = []
        x = y = None
        for point in POINT.finditer(segment.group(2)):
            x = x if point.group(1) == "*" else int(point.group(1)) * scale
            y = y if point.group(2) == "*" else int(point.group(2)) * scale
            points.append(db.DPoint(x, y))
        if len(points) > 1:
            paths.append(points)
    return paths


def blend(full_path, bare_path, dim, box):
    full = lay.Image(full_path)
    bare = lay.Image(bare_path)
    if full.width() == 0 or bare.width() == 0:
        raise Unreadable(f"{full_path} or {bare_path} is missing or empty")
    if (full.width(), full.height()) != (bare.width(), bare.height()):
        raise Unreadable(f"{full_path} and {bare_path} differ in size")
    channels = []
    for channel in range(3):
        mixed = dim * numpy.array(full.data(channel)) + (1 - dim) * numpy.array(bare.data(channel))
        channels.append(mixed.tolist())
    pixel = box.width() / full.width()
    trans = db.DCplxTrans(pixel, 0, False, db.DVector(box.left, box.bottom))
    picture = lay.Image(full.width(), full.height(), trans, *channels)
    picture.min_value = 0
    picture.max_value = 255
    return picture, full.width(), full.height()


def short_name(name):
    match = STATE_SRAM.match(name)
    if match:
        return f"g{match.group(1)} {match.group(2)}"
    match = LOG_SRAM.match(name)
    if match:
        return f"log{match.group(1)}"
    return name.split(".")[-2] if "." in name else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--full", required=True, help="layout picture with every net")
    parser.add_argument("--bare", required=True, help="the same picture without signal and clock nets")
    parser.add_argument("--dim", type=float, default=0.3, help="weight of the nets in the blend")
    parser.add_argument("--width", type=int, help="picture width in pixels, that of --full unless given")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        design = read_def(args.def_file, read_sizes(args.lef))
    except (Unreadable, OSError, KeyError) as error:
        sys.exit(f"image: {args.def_file}: {error}")
    if not design["trunk"]:
        print("image: no clock trunk net found, none is drawn")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    index = view.create_layout(False)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    try:
        picture, width, height = blend(args.full, args.bare, args.dim, design["die"])
    except (Unreadable, RuntimeError) as error:
        sys.exit(f"image: {error}")
    view.insert_image(picture)

    # overlay layers; a later one is drawn over an earlier one
    styles = [
        ("trunk", 0xff8c00, False, 1),
        ("outline", 0xffffff, True, 3),
        ("core", 0x00e5ff, True, 2),
        ("backing", 0x000000, False, 1),
        ("label", 0xffffff, False, 1),
        ("trunk_label", 0xff8c00, False, 1),
    ]
    layers = {}
    for number, (name, colour, hollow, line) in enumerate(styles, 1):
        layers[name] = top.shapes(layout.layer(number, 0, name))
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if hollow else 0
        properties.width = line
        view.insert_layer(view.end_layers(), properties)

    pixel = design["die"].width() / width
    for paths in design["trunk"]:
        for points in paths:
            layers["trunk"].insert(db.DPath(points, 7 * pixel, 3.5 * pixel, 3.5 * pixel))

    # L-shaped core and macro outlines
    core = db.Region(design["core"].to_itype(layout.dbu))
    if design["notch"]:
        core -= db.Region(design["notch"].to_itype(layout.dbu))
    layers["core"].insert(core)
    for box in design["macros"].values():
        layers["outline"].insert(box)

    generator = db.TextGenerator.default_generator()

    def label(text, centre, size, layer="label", vertical=False):
        region = generator.text(text, layout.dbu, size / generator.dheight())
        region.transform(db.ICplxTrans(1, 90 if vertical else 0, False, 0, 0))
        box = region.bbox()
        shift = db.Vector(int(centre.x / layout.dbu) - box.center().x, int(centre.y / layout.dbu) - box.center().y)
        region.move(shift)
        layers["backing"].insert(region.bbox().enlarged(int(size * 0.15 / layout.dbu)))
        layers[layer].insert(region)

    for name, box in design["macros"].items():
        vertical = box.height() > 2 * box.width()
        size = 1.2 * box.width() if vertical else min(0.35 * box.height(), 0.15 * box.width(), 120)
        label(short_name(name), box.center(), size, vertical=vertical)

    if design["notch"]:
        label("notch", design["notch"].center(), 90)
    clock_pad = design["pads"].get("u_pad_clk")
    if clock_pad:
        label("clk", clock_pad.center(), 90, "trunk_label")

    view.select_cell(top.cell_index(), index)
    view.max_hier()
    if args.width:
        width, height = args.width, round(height * args.width / width)
    view.save_image_with_options(args.out, width, height, 0, 1, 0, design["die"], False)


if __name__ == "__main__":
    main()
