#!/usr/bin/env python3
import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["kind", "name", "master", "class", "size", "net", "driver", "clock", "clocks", "density", "duty",
           "total_ff", "register_ff", "sram_ff", "cell_ff", "other_ff", "wire_ff", "register_pins", "sram_pins",
           "cell_pins", "other_pins", "internal_w"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LOADS = [("register", "register clock pins"), ("sram", "SRAM clock pins"), ("cell", "clock-cell input pins"),
         ("other", "other pins"), ("wire", "wires")]
CLASSES = {"buffer": "buffers", "inverter": "inverters", "delay": "delay cells"}
SINGLE = [("gate", "clock gates"), ("gate_copy", "clock gate copies"), ("mux", "clock muxes"),
          ("other", "other cells")]
TOLERANCE = 0.005


class Failure(Exception):
    pass


def read_table(path, columns):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    lines = path.read_text().splitlines()
    if lines[0].split("\t") != columns:
        raise Failure(f"{path}: header is not {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Failure(f"{path}:{number}: line not understood: {line}")
        rows.append(dict(zip(columns, fields)))
    return rows


def number(row, key, where):
    try:
        return float(row[key])
    except ValueError:
        raise Failure(f"{where}: {key} is not a number: {row[key]}")


def read_tsv(path):
    cells, nets, registers = {}, [], []
    for row in read_table(path, COLUMNS):
        where = f"{path}: {row['kind']} {row['name']}"
        if row["kind"] == "cell":
            cells[row["name"]] = row
        elif row["kind"] == "net":
            # the Liberty pin capacitance and the timer's differ by about
            # 0.03 fF on a delay cell's input (rise against fall)
            loads = sum(int(number(row, f"{key}_pins", where)) for key, _ in LOADS[:-1])
            for key in ["density", "total_ff"] + [f"{key}_ff" for key, _ in LOADS]:
                row[key] = number(row, key, where)
                if key != "density" and row[key] < -max(1e-3, 0.05 * loads):
                    raise Failure(f"{where}: {key} is negative, the pin capacitances exceed the net's")
                if key != "density" and row[key] < 0.0:
                    row[key] = 0.0
            for key, _ in LOADS[:-1]:
                row[f"{key}_pins"] = int(number(row, f"{key}_pins", where))
            nets.append(row)
        elif row["kind"] == "register":
            row["internal_w"] = number(row, "internal_w", where)
            registers.append(row)
        else:
            raise Failure(f"{where}: unknown kind")
    if not cells or not nets:
        raise Failure(f"{path} lists no clock cell or no clock net")
    return cells, nets, registers


def read_instances(path):
    power = {}
    for row in read_table(path, INSTANCE_COLUMNS):
        where = f"{path}: {row['instance']}"
        power[row["instance"]] = {key: number(row, key, where) for key in INSTANCE_COLUMNS[2:]}
    return power


def read_figure(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    try:
        figures = json.loads(path.read_text())["figures"]
        return float(figures["clock_power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no figures/clock_power_mw ({error})")


def booked(row, notes):
    """The functional clock of a cell or net, the first in name order when several reach it."""
    clocks = [] if row["clock"] == "-" else row["clock"].split(",")
    if not clocks:
        return "none"
    if len(clocks) > 1:
        notes["functional"].add(row["name"])
    return sorted(clocks)[0]


def split(cells, nets, registers, power):
    parts = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    notes = {"functional": set(), "behind": defaultdict(float)}

    # cell internal power and leakage
    for name, cell in cells.items():
        if name not in power:
            raise Failure(f"clock cell {name} is not in the instance power list")
        clock = booked(cell, notes)
        if cell["class"] in CLASSES:
            part = f"{CLASSES[cell['class']]} {cell['master']}"
        else:
            part = dict(SINGLE).get(cell["class"], "other cells")
        parts[part][clock] += power[name]["internal_w"]
        parts["leakage"][clock] += power[name]["leakage_w"]
        counts[part] += 1

    # each driver's switching over its nets by activity and load, then over the load by kind
    weights = defaultdict(float)
    for net in nets:
        weights[net["driver"].rsplit("/", 1)[0]] += net["density"] * net["total_ff"]
    for net in nets:
        driver = net["driver"].rsplit("/", 1)[0]
        if driver not in cells:
            raise Failure(f"net {net['name']}: driver {driver} is not a listed clock cell")
        for key, part in LOADS:
            counts[part] += net.get(f"{key}_pins", 0)
        if weights[driver] == 0.0 or net["total_ff"] == 0.0:
            continue
        switching = power[driver]["switching_w"] * net["density"] * net["total_ff"] / weights[driver]
        clock = booked(net, notes)
        for key, part in LOADS:
            parts[part][clock] += switching * net[f"{key}_ff"] / net["total_ff"]
        reached = [] if net["clocks"] == "-" else net["clocks"].split(",")
        if len(reached) > 1:
            notes["behind"][clock] += switching
    for name, cell in cells.items():
        if power[name]["switching_w"] != 0.0 and weights[name] == 0.0:
            raise Failure(f"clock cell {name} switches {power[name]['switching_w']:.3e} W on no listed net")

    clock_internal = defaultdict(float)
    for register in registers:
        clock = "none" if register["clock"] == "-" else sorted(register["clock"].split(","))[0]
        clock_internal[clock] += register["internal_w"]
    return parts, counts, notes, clock_internal


def table(rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def report(args):
    cells, nets, registers = read_tsv(args.tsv)
    power = read_instances(args.instances)
    figure = read_figure(args.report)
    parts, counts, notes, clock_internal = split(cells, nets, registers, power)
    milli = lambda watts: f"{watts * 1e3:.3f}"

    # rows: cells by class and size, leakage, then the switching by load
    sized = [part for part in parts if part.rsplit(" ", 1)[0] in CLASSES.values()]
    sized.sort(key=lambda part: (part.split(" ")[0], int(part.rsplit("_", 1)[-1])))
    labels = [(part, f"{part}, internal") for part in sized]
    labels += [(part, f"{part}, internal") for _, part in SINGLE if part in parts]
    labels += [("leakage", "leakage, every clock cell")]
    labels += [(part, f"switching, {part}") for _, part in LOADS
               if part != "other pins" or counts[part] or abs(sum(parts[part].values())) >= 5e-7]

    left = set(parts) - {part for part, _ in labels} - {"other pins"}
    if left:
        raise Failure(f"parts without a row: {', '.join(sorted(left))}")
    clocks = sorted({clock for values in parts.values() for clock in values})
    rows = [["part", "count"] + clocks + ["total (mW)"]]
    totals = defaultdict(float)
    for part, label in labels:
        rows.append([label, f"{counts[part]:,}" if counts[part] else ""] +
                    [milli(parts[part][clock]) for clock in clocks] + [milli(sum(parts[part].values()))])
        for clock in clocks:
            totals[clock] += parts[part][clock]
    total = sum(totals.values())
    rows.append(["total", f"{len(cells):,} cells"] + [milli(totals[clock]) for clock in clocks] + [milli(total)])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]

    floor = sum(parts["register clock pins"].values()) + sum(parts["SRAM clock pins"].values())
    title = f"Clock network power of {args.name}"
    lines = [title, "=" * len(title), ""] + table(rows, widths) + [""]
    lines += [f"- sign-off's clock network power {figure:.3f} mW, the table's total {total * 1e3:.3f} mW "
              f"({(total * 1e3 - figure) / figure * 100:+.2f}%)"]
    lines += [f"- floor, the register and SRAM clock pins at the present gating activity: {floor * 1e3:.3f} mW"]
    lines += [f"- remainder, which the tree's design controls: {(total - floor) * 1e3:.3f} mW"]
    internal = ", ".join(f"{clock} {milli(value)}" for clock, value in sorted(clock_internal.items())
                         if value >= 5e-7)
    lines += [f"- registers' own internal power from their clock alone, in the sequential group and not in the "
              f"table: {milli(sum(clock_internal.values()))} mW ({internal})"]
    if notes["behind"]:
        behind = ", ".join(f"{clock} {milli(value)}" for clock, value in sorted(notes["behind"].items()))
        lines += [f"- switching of nets that another clock also reaches behind a clock mux, booked to the "
                  f"functional clock: {milli(sum(notes['behind'].values()))} mW ({behind})"]
    if notes["functional"]:
        lines += [f"- {len(notes['functional'])} cells or nets carry several clocks in the functional mode "
                  f"and are booked to the first by name"]
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")

    if abs(total * 1e3 - figure) > TOLERANCE * figure:
        raise Failure(f"the table's total of {total * 1e3:.4f} mW is not sign-off's clock network power of "
                      f"{figure:.4f} mW within {TOLERANCE * 100:.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        report(args)
    except Failure as failure:
        print(f"CLOCK_POWER FAIL {failure}")
        sys.exit(1)
    except (OSError, ValueError, KeyError) as error:
        print(f"CLOCK_POWER FAIL {type(error).__name__}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
