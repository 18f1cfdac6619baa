#!/usr/bin/env python3
import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy as np

PANEL = 420
MARGIN = 24
BAR = 14
TEXT = (20, 20, 20)
EMPTY = (236, 236, 236)

# 5 x 7 glyphs, one string of five bits a row
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000", "%": "11001 11010 00010 00100 01000 01011 10011",
    ":": "00000 01100 01100 00000 01100 01100 00000", " ": "00000 00000 00000 00000 00000 00000 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000", "x": "00000 00000 10001 01010 00100 01010 10001",
    "V": "10001 10001 10001 10001 10001 01010 00100", "D": "11100 10010 10001 10001 10001 10010 11100",
    "S": "01111 10000 10000 01110 00001 00001 11110", "m": "00000 00000 11010 10101 10101 10001 10001",
    "u": "00000 00000 10001 10001 10001 10011 01101", "a": "00000 00000 01110 00001 01111 10001 01111",
    "t": "01000 01000 11100 01000 01000 01001 00110", "w": "00000 00000 10001 10001 10101 10101 01010",
    "o": "00000 00000 01110 10001 10001 10001 01110", "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110", "p": "00000 00000 11110 10001 11110 10000 10000",
    "k": "10000 10000 10010 10100 11000 10100 10010", "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110", "i": "00100 00000 01100 00100 00100 00100 01110",
    "n": "00000 00000 10110 11001 10001 10001 10001", "l": "01100 00100 00100 00100 00100 00100 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000", "c": "00000 00000 01110 10000 10000 10001 01110",
    "g": "00000 01111 10001 10001 01111 00001 01110", "y": "00000 00000 10001 10001 01111 00001 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001", "b": "10000 10000 10110 11001 10001 10001 11110",
}


def fail(message):
    print(f"ir_map: {message}")
    print("IR_MAP FAIL")
    sys.exit(1)


# supply voltage at each pin
def read_points(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
    with open(path, newline="") as lines:
        rows = list(csv.reader(lines))
    header = [name.strip().lower() for name in rows[0]] if rows else []
    names = {name: index for index, name in enumerate(header)}

    def column(*choices):
        for choice in choices:
            for name, index in names.items():
                if re.fullmatch(choice, name):
                    return index
        return None

    voltage = column(r"v", r"volts?", r"voltage(_v)?")
    x, y = column(r"x( location)?"), column(r"y( location)?")
    if None in (voltage, x, y):
        fail(f"{path}: no voltage and location columns in its header {header}")

    points = []
    for number, row in enumerate(rows[1:], 2):
        if not row or not "".join(row).strip():
            continue
        try:
            points.append((float(row[x]), float(row[y]), float(row[voltage])))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line: {','.join(row)}")
    if not points:
        fail(f"{path} holds no segment or pin")
    return np.array(points)


def die_area(path):
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) / scale for value in re.findall(r"-?\d+", line)]
                return min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])
    fail(f"{path} has no DIEAREA")


# picture
def colour(fraction):
    stops = np.array([[49, 54, 149], [69, 117, 180], [116, 173, 209], [171, 217, 233], [254, 224, 144],
                      [253, 174, 97], [244, 109, 67], [215, 48, 39], [165, 0, 38]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def write_text(image, x, y, text, scale=1, ink=TEXT):
    for character in text:
        rows = GLYPHS.get(character, GLYPHS[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top, left = y + row * scale, x + column * scale
                    image[top:top + scale, left:left + scale] = ink
        x += 6 * scale
    return x


def write_png(path, image, comment):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def panel(drops, die, top_drop, width, height):
    """Worst drop in each pixel, on one colour scale for both nets."""
    left, bottom, right, top = die
    columns = ((drops[:, 0] - left) / (right - left) * (width - 1)).round().astype(int).clip(0, width - 1)
    rows = ((top - drops[:, 1]) / (top - bottom) * (height - 1)).round().astype(int).clip(0, height - 1)
    worst = np.full((height, width), -1.0)
    np.maximum.at(worst, (rows, columns), drops[:, 2])
    image = np.empty((height, width, 3), dtype=np.uint8)
    image[:] = EMPTY
    filled = worst >= 0
    image[filled] = colour(worst[filled] / top_drop)
    return image


def mark(image, column, row, size=9):
    height, width, _ = image.shape
    for offset in range(-size, size + 1):
        for thick in (-1, 0, 1):
            for x, y in ((column + offset, row + thick), (column + thick, row + offset)):
                if 0 <= x < width and 0 <= y < height:
                    image[y, x] = (0, 0, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder, with NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, for the die's outline")
    parser.add_argument("--supply", type=float, default=1.2, help="VDD at the corner that sign-off's ir check uses")
    parser.add_argument("--scale", type=float, default=1.25, help="power against sign-off's workload power")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="drop allowed at the scaled power")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # A static drop scales with the current, and the current with the power,
    # so sign-off's voltages are scaled rather than solved again.
    drops = {}
    for net in args.nets:
        points = read_points(f"{args.ir}/{net}.voltage.csv")
        ground = net.upper().startswith(("VSS", "GND"))
        drop = points[:, 2] - 0.0 if ground else args.supply - points[:, 2]
        if drop.min() < -0.01 * args.supply:
            fail(f"{net}: a voltage of {points[:, 2].max() if not ground else points[:, 2].min():.4f} V lies "
                 f"outside the supply of {0.0 if ground else args.supply} V")
        drops[net] = np.column_stack([points[:, :2], drop.clip(min=0.0) * args.scale])

    if args.def_file:
        die = die_area(args.def_file)
    else:
        every = np.vstack(list(drops.values()))
        die = (every[:, 0].min(), every[:, 1].min(), every[:, 0].max(), every[:, 1].max())
    width = PANEL
    height = max(1, round(PANEL * (die[3] - die[1]) / (die[2] - die[0])))
    top_drop = max(drops[net][:, 2].max() for net in args.nets) or 1e-6

    image = np.full((height + 3 * MARGIN + 2 * BAR + 12, len(args.nets) * (width + MARGIN) + MARGIN, 3), 255, np.uint8)
    failed = False
    for index, net in enumerate(args.nets):
        left = MARGIN + index * (width + MARGIN)
        picture = panel(drops[net], die, top_drop, width, height)
        worst = drops[net][drops[net][:, 2].argmax()]
        column = round((worst[0] - die[0]) / (die[2] - die[0]) * (width - 1))
        row = round((die[3] - worst[1]) / (die[3] - die[1]) * (height - 1))
        mark(picture, column, row)
        image[MARGIN:MARGIN + height, left:left + width] = picture
        image[MARGIN - 1, left - 1:left + width + 1] = TEXT
        image[MARGIN + height, left - 1:left + width + 1] = TEXT
        image[MARGIN - 1:MARGIN + height + 1, left - 1] = TEXT
        image[MARGIN - 1:MARGIN + height + 1, left + width] = TEXT
        percent = 100 * worst[2] / args.supply
        write_text(image, left, 8, f"{net}  worst {1e3 * worst[2]:.2f} mV ({percent:.2f}%) at ({worst[0]:.0f}, {worst[1]:.0f}) um")
        print(f"{net}: worst drop {1e3 * worst[2]:.3f} mV ({percent:.3f}% of {args.supply} V) at "
              f"({worst[0]:.1f}, {worst[1]:.1f}) um, at {args.scale} times sign-off's power, "
              f"{len(drops[net])} supply pins")
        failed |= percent > args.limit_pct

    # colour scale
    bar_top = MARGIN + height + MARGIN
    bar_width = image.shape[1] - 2 * MARGIN
    image[bar_top:bar_top + BAR, MARGIN:MARGIN + bar_width] = colour(np.linspace(0, 1, bar_width))[None, :, :]
    write_text(image, MARGIN, bar_top + BAR + 4, "0 mV")
    label = f"{1e3 * top_drop:.2f} mV"
    write_text(image, MARGIN + bar_width - 6 * len(label), bar_top + BAR + 4, label)
    note = f"static drop at {args.scale:g} x sign-off power"
    write_text(image, MARGIN + (bar_width - 6 * len(note)) // 2, bar_top + BAR + 4, note)

    write_png(args.out, image, "generated by scripts/ir_map.py from sign-off's per-pin supply voltages")
    print(f"ir_map: {args.out}, {image.shape[1]} x {image.shape[0]} pixels, {os.path.getsize(args.out)} bytes")
    print(f"IR_MAP {'FAIL' if failed else 'PASS'} limit {args.limit_pct}% of {args.supply} V")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
