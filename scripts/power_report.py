#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

from power_ratio import read_cells, read_report

RUNS = ("full_load", "idle", "one_group")
CORNERS = {"typ": "typical (1.20 V, 25 C)", "slow": "slow (1.08 V, 125 C)"}

# timer group, the class it reports under, and the class's name here
CLASSES = (("clock", "Clock", "clock network"), ("register", "Sequential", "registers"),
           ("logic", "Combinational", "logic"), ("macro", "Macro", "SRAMs"), ("pad", "Pad", "pads"))
CELL_CLASSES = ("clock", "register", "logic")

GROUP_UNITS = {"u_strobe": "strobe paths", "lane": "lanes", "u_fifo": "FIFOs", "u_checker": "checkers",
               "u_tracker": "trackers", "u_group_gate": "group clock"}
CORE_UNITS = {"u_sequencer": "sequencer", "u_fail_log": "log", "u_ring": "ring", "u_bist": "BIST",
              "u_status": "status", "u_reset_sync": "reset"}
UNITS = ("strobe paths", "lanes", "FIFOs", "checkers", "trackers", "group clock", "sequencer", "log", "ring",
         "BIST", "status", "reset", "clock tree", "pads", "other")
SHARED = ("sequencer", "log", "ring", "BIST", "status", "reset", "clock tree", "pads", "other")

GROUP_NAME = re.compile(r"u_core\.group\[(\d+)\]\.(u_strobe|lane|u_fifo|u_checker|u_tracker|u_group_gate)\b")
CORE_NAME = re.compile(r"u_core\.(u_sequencer|u_fail_log|u_ring|u_bist|u_status|u_reset_sync)\.")
FILL_MASTER = re.compile(r"sg13g2_(fill_|Filler|antenna|decap)")


def fail(message):
    print(f"power_report: {message}")
    print("POWER_REPORT FAIL")
    sys.exit(1)


def readable(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")
    return path


# units
def output_pins(paths):
    outputs = {}
    cell = pin = None
    for path in paths:
        with open(readable(path)) as lines:
            for line in lines:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w$]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) in ("output", "inout"):
                    outputs[cell].add(pin)
    return outputs


def named_unit(name, master):
    match = GROUP_NAME.match(name)
    if match:
        return GROUP_UNITS[match.group(2)], int(match.group(1))
    match = CORE_NAME.match(name)
    if match:
        return CORE_UNITS[match.group(1)], None
    if name.startswith("u_core.ring_ready"):
        return "ring", None
    if name.startswith("u_pad_"):
        return "pads", None
    if name.startswith(("scan_lockup_", "test_mode_buffer")) or FILL_MASTER.match(master):
        return "other", None
    return None


def reach(start, edges, labels):
    """Labels of the named cells met from each cell through unnamed cells only."""
    found = {}
    opened = set()
    for root in start:
        stack = [root]
        while stack:
            node = stack[-1]
            if node in found:
                stack.pop()
            elif node not in opened:
                opened.add(node)
                stack += [child for child in edges.get(node, ()) if child not in labels and child not in opened]
            else:
                stack.pop()
                # a child still open closes a loop, and adds nothing
                found[node] = frozenset(label for child in edges.get(node, ())
                                        for label in ((labels[child],) if child in labels else found.get(child, ())))
    return found


def assign_units(netlist, liberty, clock_cells):
    outputs = output_pins(liberty)
    labels = {}
    masters = {}
    drivers = {}
    loads = {}
    pins_of = {}
    for master, name, pins in read_cells(netlist):
        name = name.replace("\\", "")
        masters[name] = master
        unit = named_unit(name, master)
        if unit:
            labels[name] = unit
        pins_of[name] = pins
        for pin, net in pins:
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                continue
            if pin.split("[")[0] in outputs.get(master, ()):
                drivers.setdefault(net, []).append(name)
            else:
                loads.setdefault(net, []).append(name)

    fanout = {}
    fanin = {}
    for name, pins in pins_of.items():
        for pin, net in pins:
            if pin.split("[")[0] in outputs.get(masters[name], ()):
                fanout.setdefault(name, []).extend(loads.get(net, ()))
            else:
                fanin.setdefault(name, []).extend(drivers.get(net, ()))

    unnamed = [name for name in masters if name not in labels]
    ahead = reach(unnamed, fanout, labels)
    behind = reach(unnamed, fanin, labels)

    # An unnamed cell belongs to the unit that it feeds. A clock buffer that
    # feeds several units of one group is that group's clock, and one that
    # feeds more is the shared tree. Logic that fans out into several units
    # belongs to the unit that drives it (a buffer tree of one signal).
    units = dict(labels)
    for name in unnamed:
        feeds = ahead.get(name, frozenset())
        groups = {group for _, group in feeds}
        if len(feeds) == 1:
            units[name] = next(iter(feeds))
        elif name in clock_cells and feeds:
            units[name] = ("group clock", groups.pop()) if len(groups) == 1 and None not in groups \
                else ("clock tree", None)
        elif len(behind.get(name, ())) == 1:
            units[name] = next(iter(behind[name]))
        else:
            units[name] = ("other", None)
    return units, masters, fanout


def clock_domains(masters, fanout, clock_cells, registers):
    """The nearest clock gate above each clock buffer and register."""
    gates = {name for name, master in masters.items() if re.match(r"sg13g2_s?lgcp_", master)}
    domain = {}
    for gate in gates:
        stack = list(fanout.get(gate, ()))
        while stack:
            cell = stack.pop()
            if cell in domain or cell in gates:
                continue
            if cell in clock_cells:
                domain[cell] = gate
                stack += fanout.get(cell, ())
            elif cell in registers:
                domain[cell] = gate
    return gates, domain


def gate_rates(path, gates):
    """Share of the clock's edges that each gate passes, from the window's activity."""
    rates = {}
    instance = None
    edges = {}
    with open(readable(path)) as lines:
        for line in lines:
            if line.startswith("(INSTANCE "):
                instance = line.split()[1].replace("\\", "")
                edges = {}
            elif instance in gates and line.startswith(("(CLK ", "(GCLK ")):
                edges[line.split()[0][1:]] = int(re.search(r"\(TC (\d+)\)", line).group(1))
                if len(edges) == 2:
                    rates[instance] = edges["GCLK"] / edges["CLK"] if edges["CLK"] else 0.0
    return rates


# one run at one corner
def read_instances(path):
    rows = []
    with open(readable(path)) as lines:
        header = lines.readline().split()
        if header != ["instance", "master", "group", "internal", "switching", "leakage", "total"]:
            fail(f"{path} has no instance header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows.append((fields[0].replace("\\", ""), fields[1], fields[2], *map(float, fields[3:7])))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def check_run(report, instances, min_share):
    groups, annotated, _ = read_report(readable(report))
    expected = {group for _, group, _ in CLASSES} | {"Total"}
    if set(groups) != expected:
        fail(f"power groups missing from {report}: {sorted(expected - set(groups))}")
    pins = sum(annotated.values())
    share = annotated.get("saif", 0) / pins if pins else 0.0
    if share < min_share:
        fail(f"{report}: {100 * share:.1f}% of pins annotated from the activity, below {100 * min_share:.0f}%")
    for key, group, _ in CLASSES:
        listed = sum(row[6] for row in instances if row[2] == key)
        if not math.isclose(listed, groups[group][3], rel_tol=0.01, abs_tol=1e-8):
            fail(f"{report}: {key} instances add to {listed:.4e} W against the report's {groups[group][3]:.4e} W")
    return groups, share


def milliwatts(value):
    return f"{1e3 * value:.3f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def split(instances, units):
    by_unit = {}
    for name, _, key, _, _, _, total in instances:
        if name not in units:
            fail(f"instance {name} is not in the netlist")
        unit, group = units[name]
        by_unit.setdefault((unit, group), dict.fromkeys([key for key, _, _ in CLASSES], 0.0))
        by_unit[(unit, group)][key] += total
    return by_unit


def unit_rows(by_unit, total, per_group):
    rows = []
    for unit in UNITS:
        keys = sorted((key for key in by_unit if key[0] == unit), key=lambda key: -1 if key[1] is None else key[1])
        if not keys:
            continue
        sums = {key: sum(by_unit[entry][key] for entry in keys) for key, _, _ in CLASSES}
        power = sum(sums.values())
        rows.append([unit] + [milliwatts(sums[key]) for key, _, _ in CLASSES] +
                    [milliwatts(power), f"{100 * power / total:.1f}%"])
        if per_group and keys[0][1] is not None and len(keys) > 1:
            for entry in keys:
                power = sum(by_unit[entry].values())
                rows.append([f"  group {entry[1]}"] + [milliwatts(by_unit[entry][key]) for key, _, _ in CLASSES] +
                            [milliwatts(power), f"{100 * power / total:.1f}%"])
    return rows


def run_report(run, corner, groups, share, instances, units, window, source):
    total = groups["Total"][3]
    internal, switching, leakage = groups["Total"][:3]
    lines = [f"power of {run} at the {CORNERS[corner]} corner",
             f"window {window}, {100 * share:.1f}% of pins annotated from the activity",
             f"parasitics {source}",
             f"total {milliwatts(total)} mW: internal {milliwatts(internal)}, switching {milliwatts(switching)}, "
             f"leakage {milliwatts(leakage)} mW", ""]
    rows = [[name, milliwatts(groups[group][0]), milliwatts(groups[group][1]), milliwatts(groups[group][2]),
             milliwatts(groups[group][3]), f"{100 * groups[group][3] / total:.1f}%"] for _, group, name in CLASSES]
    rows.append(["total", milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(total), "100.0%"])
    lines += table(["class", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows)
    lines.append("")
    by_unit = split(instances, units)
    lines += table(["unit"] + [name + " mW" for _, _, name in CLASSES] + ["total mW", "share"],
                   unit_rows(by_unit, total, per_group=True))
    return lines, by_unit


# shared part of one group's power
def family(name, unit, key):
    if re.fullmatch(r"_\d+_|(rebuffer|hold|fanout|load_slew|max_cap|clkbuf|clone)\S*", name):
        return f"{unit}, unnamed {dict((key, name) for key, _, name in CLASSES)[key]}"
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def shared_part(by_unit):
    shared = {}
    groups = {}
    for (unit, group), sums in by_unit.items():
        cells = sum(sums[key] for key in CELL_CLASSES)
        if unit in SHARED:
            shared[unit] = shared.get(unit, 0.0) + cells
        else:
            groups[group] = groups.get(group, 0.0) + cells
    return shared, groups


def gated_domains(args, instances, units, clocking):
    """Clock and register power of the shared units under each clock gate."""
    gates, domain, rates = clocking
    sums = {}
    for name, _, key, _, _, _, total in instances:
        if key not in ("clock", "register") or units[name][0] not in SHARED:
            continue
        gate = name if name in gates else domain.get(name, "no gate (root tree)")
        entry = sums.setdefault(gate, {"clock": 0.0, "register": 0.0, "registers": 0})
        entry[key] += total
        entry["registers"] += key == "register"
    rows = []
    for gate, entry in sorted(sums.items(), key=lambda item: -(item[1]["clock"] + item[1]["register"]))[:args.top]:
        passed = [f"{100 * rates[run][gate]:.0f}%" if gate in rates[run] else "-" for run in ("one_group", "full_load")]
        rows.append([re.sub(r"\.u_gate$", "", gate), str(entry["registers"]), milliwatts(entry["clock"]),
                     milliwatts(entry["register"]), milliwatts(entry["clock"] + entry["register"])] + passed)
    return table(["clock gate (shared units)", "registers", "clock mW", "registers mW", "total mW",
                  "edges passed, one_group", "full_load"], rows)


def summary(args, results, instances_of, units, clocking):
    lines = []
    header = ["workload", "corner", "total mW", "internal", "switching", "leakage", "clock", "registers", "logic",
              "SRAMs", "pads", "cells mW"]
    rows = []
    cells = {}
    for corner in args.corners:
        for run in RUNS:
            groups = results[(run, corner)][0]
            cells[(run, corner)] = sum(groups[group][3] for key, group, _ in CLASSES if key in CELL_CLASSES)
            rows.append([run, corner] + [milliwatts(value) for value in groups["Total"][3:4] + groups["Total"][:3]] +
                        [milliwatts(groups[group][3]) for _, group, _ in CLASSES] + [milliwatts(cells[(run, corner)])])
    lines += table(header, rows)
    lines.append("")

    rows = []
    for corner in args.corners:
        full = cells[("full_load", corner)]
        full_total = results[("full_load", corner)][0]["Total"][3]
        for run, limit in (("idle", args.idle_limit), ("one_group", args.one_group_limit)):
            ratio = cells[(run, corner)] / full
            rows.append([f"{run} / full_load", corner, f"{100 * ratio:.1f}%",
                         f"{100 * results[(run, corner)][0]['Total'][3] / full_total:.1f}%",
                         f"{100 * limit:.0f}%", "met" if ratio <= limit else "exceeded"])
    lines += table(["ratio", "corner", "cells", "all", "limit", "status"], rows)

    # one group against full load, per group and shared
    for corner in args.corners:
        lines += ["", f"one group against full load at the {CORNERS[corner]} corner, standard cells"]
        shared_one, groups_one = shared_part(results[("one_group", corner)][2])
        shared_full, groups_full = shared_part(results[("full_load", corner)][2])
        active = max((group for group in groups_one if group is not None), key=lambda group: groups_one[group])
        rows = [[f"group {group}" + (" (traffic)" if group == active else ""), milliwatts(groups_one[group]),
                 milliwatts(groups_full[group])] for group in sorted(group for group in groups_one if group is not None)]
        rows += [[f"shared: {unit}", milliwatts(shared_one.get(unit, 0.0)), milliwatts(shared_full.get(unit, 0.0))]
                 for unit in SHARED]
        rows.append(["shared, all", milliwatts(sum(shared_one.values())), milliwatts(sum(shared_full.values()))])
        rows.append(["total", milliwatts(cells[("one_group", corner)]), milliwatts(cells[("full_load", corner)])])
        lines += table(["part", "one_group mW", "full_load mW"], rows)
        shared = sum(shared_one.values())
        idle_groups = sum(groups_one[group] for group in groups_one if group not in (None, active))
        lines.append(f"shared {100 * shared / cells[('one_group', corner)]:.1f}% of one_group, "
                     f"{100 * shared / cells[('full_load', corner)]:.1f}% of full load; "
                     f"the three idle groups {milliwatts(idle_groups)} mW")

        # largest shared contributors, by unit and class, then by instance family
        one = results[("one_group", corner)][2]
        rows = sorted(((unit, key, sum(sums[key] for (name, _), sums in one.items() if name == unit))
                       for unit in SHARED for key in CELL_CLASSES), key=lambda row: -row[2])[:args.top]
        lines += [""] + table(["shared unit", "class", "one_group mW"],
                              [[unit, dict((key, name) for key, _, name in CLASSES)[key], milliwatts(power)]
                               for unit, key, power in rows])
        families = {}
        for name, _, key, _, _, _, total in instances_of[("one_group", corner)]:
            unit = units[name][0]
            if unit in SHARED and key in CELL_CLASSES:
                entry = families.setdefault(family(name, unit, key), [0.0, 0])
                entry[0] += total
                entry[1] += 1
        rows = sorted(families.items(), key=lambda item: -item[1][0])[:args.top]
        lines += [""] + table(["shared cells", "count", "one_group mW"],
                              [[name, str(count), milliwatts(power)] for name, (power, count) in rows])
        lines += [""] + gated_domains(args, instances_of[("one_group", corner)], units, clocking)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--dir", required=True, help="folder with RUN.CORNER.power and RUN.CORNER.instances")
    parser.add_argument("--windows", required=True, help="folder with RUN.window")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--idle-limit", type=float, default=0.15)
    parser.add_argument("--one-group-limit", type=float, default=0.40)
    parser.add_argument("--min-share", type=float, default=0.95)
    parser.add_argument("--top", type=int, default=10)
    parser.add_argument("--source", action="append", default=[], help="CORNER=SPEF, for the reports' heading")
    args = parser.parse_args()

    sources = dict(item.split("=", 1) for item in args.source)
    instances_of = {}
    for corner in args.corners:
        for run in RUNS:
            instances_of[(run, corner)] = read_instances(f"{args.dir}/{run}.{corner}.instances")

    clock_cells = {name for name, _, key, *_ in instances_of[(RUNS[0], args.corners[0])] if key == "clock"}
    registers = {name for name, _, key, *_ in instances_of[(RUNS[0], args.corners[0])] if key == "register"}
    units, masters, fanout = assign_units(readable(args.netlist), args.liberty, clock_cells)
    gates, domain = clock_domains(masters, fanout, clock_cells, registers)
    rates = {run: gate_rates(f"{args.windows}/{run}.saif", gates) for run in ("full_load", "one_group")}

    results = {}
    for corner in args.corners:
        for run in RUNS:
            instances = instances_of[(run, corner)]
            groups, share = check_run(f"{args.dir}/{run}.{corner}.power", instances, args.min_share)
            words = open(readable(f"{args.windows}/{run}.window")).read().split()
            if len(words) != 4:
                fail(f"{args.windows}/{run}.window holds no window")
            window = f"cycles {words[2]} to {words[3]} ({int(words[0]) / 1e3:.0f} to {int(words[1]) / 1e3:.0f} ns)"
            lines, by_unit = run_report(run, corner, groups, share, instances, units, window,
                                        sources.get(corner, "not named"))
            results[(run, corner)] = (groups, share, by_unit)
            with open(f"{args.dir}/{run}.{corner}.rpt", "w") as out:
                out.write("\n".join(lines) + "\n")

    lines = summary(args, results, instances_of, units, (gates, domain, rates))
    with open(f"{args.dir}/summary.rpt", "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("POWER_REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
