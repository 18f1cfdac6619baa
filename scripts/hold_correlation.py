#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys
from pathlib import Path

# reading, mode, the reading's file, sign-off's file, the stage's netlist
READINGS = [
    ("routed", "func", "flow_func.tsv", "signoff_func.tsv", None),
    ("routed", "shift", "flow_shift.tsv", "signoff_shift.tsv", None),
    ("global route", "func", "route_func.tsv", "signoff_func.tsv", "route.v"),
    ("tree", "func", "tree_func.tsv", "signoff_func.tsv", "tree.v"),
]
THRESHOLDS = (0.010, 0.020, 0.040)
SEQUENTIAL = re.compile(r"^(sg13g2_(sdf|df|dlh|dll|sdl)|RM_IHPSG13_)")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp")
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK"}
PHYSICAL = re.compile(r"^(sg13g2_(fill|decap|Filler|Corner|antenna)|bondpad)")


class Failure(Exception):
    pass


def read_slacks(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["endpoint", "slack"]:
        raise Failure(f"{path} has no endpoint table")
    slacks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise Failure(f"{path}:{number}: line not understood: {line}")
    if not slacks:
        raise Failure(f"{path} lists no endpoint")
    return slacks


def lef_pins(paths):
    """Direction of each pin, and the width of each bus pin, of every macro."""
    directions = collections.defaultdict(dict)
    widths = collections.defaultdict(collections.Counter)
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
        macro = pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 2 and fields[0] == "PIN":
                pin = fields[1]
                bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if bus:
                    widths[macro][bus.group(1)] += 1
            elif macro and pin and len(fields) >= 2 and fields[0] == "DIRECTION":
                directions[macro][pin] = fields[1]
    if not directions:
        raise Failure("no pin directions in the LEF files")
    return directions, widths


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path, directions, widths):
    """Cells as name -> (master, {pin: net}), the top's output ports, and assigns."""
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    cells = {}
    outputs = set()
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "input", "inout")):
            continue
        if statement.startswith("output"):
            declaration = re.match(r"^output\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if not declaration:
                raise Failure(f"{path}: port not understood: {statement[:80]}")
            name = clean(declaration.group(4))
            if declaration.group(1):
                high, low = int(declaration.group(2)), int(declaration.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    outputs.add(f"{name}[{bit}]")
            else:
                outputs.add(name)
            continue
        if statement.startswith("assign"):
            sides = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not sides:
                raise Failure(f"{path}: assign not understood: {statement[:80]}")
            assigns.append((clean(sides.group(2)), clean(sides.group(1))))
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            if statement.startswith("endmodule"):
                continue
            raise Failure(f"{path}: statement not understood: {statement[:80]}")
        master, name, body = instance.group(1), clean(instance.group(2)), instance.group(3)
        if master not in directions:
            if PHYSICAL.match(master):
                continue
            raise Failure(f"{path}: {name} is a {master}, which no LEF describes")
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            pin, value = connection.group(1), connection.group(2).strip()
            if value.startswith("{"):
                nets = [clean(net) for net in value[1:-1].split(",")]
                width = widths[master].get(pin)
                if width != len(nets):
                    raise Failure(f"{path}: {name}.{pin} joins {len(nets)} nets to a bus of {width}")
                # highest bit first
                for bit, net in zip(range(width - 1, -1, -1), nets):
                    pins[f"{pin}[{bit}]"] = net
            elif value:
                pins[pin] = clean(value)
        cells[name] = (master, pins)
    if not cells:
        raise Failure(f"{path} holds no cells")
    return cells, outputs, assigns


def changed_cells(stage, final):
    """Cells added, removed, resized or connected otherwise after the stage."""
    changed = {name for name in final if name not in stage or stage[name] != final[name]}
    removed = {name for name in stage if name not in final}
    return changed, removed


def net_loads(final, directions):
    loads = collections.defaultdict(list)
    for name, (master, pins) in final.items():
        for pin, net in pins.items():
            if directions[master].get(pin, "INPUT") in ("INPUT", "INOUT"):
                loads[net].append((name, pin))
    return loads


def clock_nets(final, loads, directions, ports):
    """Nets of the clock network, from the clock ports to the registers' clock pins."""
    found = set()
    queue = collections.deque(ports)
    while queue:
        net = queue.popleft()
        if net in found:
            continue
        found.add(net)
        for name, pin in loads.get(net, []):
            master, pins = final[name]
            if SEQUENTIAL.match(master) or (CLOCK_GATE.match(master) and pin not in CLOCK_PINS):
                continue
            queue.extend(other_net for other, other_net in pins.items()
                         if directions[master].get(other) in ("OUTPUT", "INOUT") and other != pin)
    return found


def touched_endpoints(final, outputs, assigns, directions, seed_nets, loads, clocks):
    """Endpoints whose data or clock arrival can follow a change on the seed nets."""
    aliases = collections.defaultdict(list)
    for source, target in assigns:
        aliases[source].append(target)

    touched = set()
    seen = set()
    queue = collections.deque(net for net in seed_nets)
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            touched.add(net)
        queue.extend(aliases.get(net, []))
        for name, pin in loads.get(net, []):
            master, pins = final[name]
            forward = True
            if SEQUENTIAL.match(master) or CLOCK_GATE.match(master):
                is_clock = pin.split("[")[0] in CLOCK_PINS
                if not is_clock:
                    touched.add(f"{name}/{pin}")
                    forward = False
                else:
                    # a new clock arrival moves every check of the cell, and,
                    # except for a clock gate, every path that it launches
                    for other, other_net in pins.items():
                        if directions[master].get(other) == "INPUT" and other.split("[")[0] not in CLOCK_PINS:
                            touched.add(f"{name}/{other}")
            if forward:
                for other, other_net in pins.items():
                    # an enable's data delay moves the gating check, not the clock
                    if other_net in clocks and net not in clocks:
                        continue
                    if directions[master].get(other) in ("OUTPUT", "INOUT") and other != pin:
                        queue.append(other_net)
    return touched


def percentile(values, fraction):
    ordered = sorted(values)
    index = max(0, math.ceil(fraction * len(ordered)) - 1)
    return ordered[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--patch-nets", action="append", default=[])
    parser.add_argument("--clock-ports", required=True)
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--window", type=float, default=0.2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    folder = Path(args.dir)

    directions, widths = lef_pins(args.lef)
    final, outputs, assigns = read_netlist(Path(args.netlist), directions, widths)
    loads = net_loads(final, directions)
    ports = args.clock_ports.split()
    missing = [port for port in ports if port not in loads]
    if missing:
        raise Failure(f"clock ports not in {args.netlist}: {' '.join(missing)}")
    clocks = clock_nets(final, loads, directions, ports)
    patch_nets = set()
    for path in args.patch_nets:
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
        patch_nets |= {clean(line.replace("\\", "")) for line in Path(path).read_text().split() if line.strip()}
    unknown = [net for net in patch_nets if not any(net in pins.values() for _, pins in final.values())]
    if unknown:
        raise Failure(f"patched nets not in {args.netlist}: {' '.join(sorted(unknown))}")

    report = []
    rows = []
    for reading, mode, reading_file, signoff_file, stage_netlist in READINGS:
        flow = read_slacks(folder / reading_file)
        signoff = read_slacks(folder / signoff_file)
        left_out = set()
        note = "same netlist"
        if stage_netlist:
            stage, _, _ = read_netlist(folder / stage_netlist, directions, widths)
            changed, removed = changed_cells(stage, final)
            # A changed cell moves the paths through it: the nets that it
            # drives, and those of its inputs whose connection changed. The
            # load that it adds to or takes from its input nets is left in
            # the gap, as is the removed cells' load.
            seeds = set(patch_nets)
            for name in changed:
                master, pins = final[name]
                before = stage.get(name, (None, {}))[1]
                for pin, net in pins.items():
                    if directions[master].get(pin) in ("OUTPUT", "INOUT") or (before and before.get(pin) != net):
                        seeds.add(net)
            final_nets = {net for _, pins in final.values() for net in pins.values()}
            for name in removed:
                master, pins = stage[name]
                seeds |= {net for pin, net in pins.items()
                          if net in final_nets and directions[master].get(pin) in ("OUTPUT", "INOUT")}
            seeds -= {"1'b0", "1'b1"}
            left_out = touched_endpoints(final, outputs, assigns, directions, seeds, loads, clocks)
            note = (f"{len(changed)} cells added, resized or reconnected and {len(removed)} removed after the stage, "
                    f"{len(patch_nets)} patched nets")
        common = sorted(set(flow) & set(signoff) - left_out)
        if not common:
            raise Failure(f"{reading} {mode}: no endpoint in both readings")
        gaps = {endpoint: flow[endpoint] - signoff[endpoint] for endpoint in common}
        values = list(gaps.values())
        largest = max(values)
        row = {"reading": reading, "mode": mode, "endpoints": len(common),
               "left_out": len(left_out & set(flow) & set(signoff)),
               "only_flow": len(set(flow) - set(signoff)), "only_signoff": len(set(signoff) - set(flow)),
               "largest": largest, "p99": percentile(values, 0.99), "median": percentile(values, 0.5),
               "smallest": min(values)}
        for threshold in THRESHOLDS:
            row[f"over_{round(threshold * 1000)}"] = sum(1 for value in values if value > threshold)
        worst = sorted(common, key=lambda endpoint: -gaps[endpoint])[:args.top]
        row["worst"] = worst[0]

        # Endpoints near the limit at sign-off. The long paths with far
        # more slack carry the largest gaps, and never come near the limit.
        near = [endpoint for endpoint in common if signoff[endpoint] < args.window]
        if not near:
            raise Failure(f"{reading} {mode}: no endpoint under {args.window} ns at sign-off")
        near_values = [gaps[endpoint] for endpoint in near]
        near_worst = max(near, key=lambda endpoint: gaps[endpoint])
        row.update({"near": len(near), "near_largest": gaps[near_worst], "near_p99": percentile(near_values, 0.99),
                    "near_worst": near_worst})
        rows.append(row)

        report.append(f"{reading}, {mode}: {note}")
        report.append(f"  {len(common)} endpoints compared, {row['left_out']} left out, "
                      f"{row['only_flow']} timed only by the reading, {row['only_signoff']} only by sign-off")
        report.append(f"  gap (reading minus sign-off): largest {largest * 1000:+.1f} ps, 99th percentile "
                      f"{row['p99'] * 1000:+.1f} ps, median {row['median'] * 1000:+.1f} ps, "
                      f"smallest {row['smallest'] * 1000:+.1f} ps")
        report.append("  endpoints over " + ", ".join(f"{round(threshold * 1000)} ps: {row[f'over_{round(threshold * 1000)}']}"
                                                     for threshold in THRESHOLDS))
        report.append(f"  {len(near)} endpoints under {args.window} ns at sign-off: largest "
                      f"{gaps[near_worst] * 1000:+.1f} ps at {near_worst} ({flow[near_worst]:+.3f} against "
                      f"{signoff[near_worst]:+.3f}), 99th percentile {row['near_p99'] * 1000:+.1f} ps")
        report.append(f"  {'endpoint':<64} {'reading':>8} {'sign-off':>8} {'gap ps':>7}")
        for endpoint in worst:
            report.append(f"  {endpoint:<64} {flow[endpoint]:>+8.3f} {signoff[endpoint]:>+8.3f} "
                          f"{gaps[endpoint] * 1000:>+7.1f}")
        report.append("")

    columns = ["reading", "mode", "endpoints", "left_out", "only_flow", "only_signoff", "largest", "p99", "median",
               "smallest"] + [f"over_{round(threshold * 1000)}" for threshold in THRESHOLDS] + ["worst", "near", "near_largest", "near_p99", "near_worst"]
    with open(args.out, "w") as out:
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(f"{row[column]:.4f}" if isinstance(row[column], float) else str(row[column])
                                for column in columns) + "\n")
    Path(args.report).write_text("\n".join(report))
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"HOLD_CORRELATION FAIL {failure}")
        sys.exit(1)
