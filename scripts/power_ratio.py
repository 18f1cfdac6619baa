#!/usr/bin/env python3
import argparse
import math
import re
import sys

# the testbench's time base
CYCLE_NS = 10.0
BURST_CYCLES = 12
FRAME_EDGES = 50
TAIL_EDGES = 17
TAIL_NS = 700.0
HANDSHAKE_CYCLES = 60

# window inside each workload span, in bursts: the first bursts fill the
# pipeline, and the window ends at most this long or before the first ring
# frame, whichever comes first, but never shorter than the least
WINDOW_SKIP = 4
WINDOW_BURSTS = 200
WINDOW_MIN_BURSTS = 24

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TZ \d+\))? \(TC (\d+)\)")


def read_hex(path):
    with open(path) as lines:
        return [line.strip() for line in lines if line.strip() and not line.startswith("//")]


# window
def window(args):
    case = f"{args.cases}/{args.run}"
    header = [int(word, 16) for word in read_hex(f"{case}/header.hex")]
    command_count, frame_count = header[7], header[12]
    ring_ns = header[20]
    reset_cycles = 40 + math.ceil(5.0 * ring_ns)
    commands = [int(line[:8], 16) for line in read_hex(f"{case}/cmd.hex")[:command_count]]
    frames = [(int(line[:8], 16), int(line[8:20], 16) >> 47) for line in read_hex(f"{case}/ring.hex")[:frame_count]]

    # The workload span starts where the generator resumes after the last
    # configuration write, one frame spacing behind it.
    writes = [cycle for cycle, write in frames if write]
    reads = [cycle for cycle, write in frames if not write]
    if len(writes) < 2 or not reads or max(writes) > min(reads):
        print(f"WINDOW FAIL {args.run}: no configuration followed by readback in {case}/ring.hex")
        return 1
    span = writes[-1] + writes[-1] - writes[-2]
    if commands and commands[0] != span:
        print(f"WINDOW FAIL {args.run}: first command at cycle {commands[0]}, span starts at {span}")
        return 1
    first = span + WINDOW_SKIP * BURST_CYCLES
    last = first + WINDOW_BURSTS * BURST_CYCLES

    # clear of every ring frame's clock and handshake: a frame after the
    # window's start ends the window in the last whole burst before it
    for cycle, _ in frames:
        busy_from = cycle - FRAME_EDGES * ring_ns / CYCLE_NS
        busy_to = cycle + max(TAIL_EDGES * ring_ns, TAIL_NS) / CYCLE_NS + HANDSHAKE_CYCLES
        if busy_from < last and busy_to > first:
            if busy_from <= first:
                print(f"WINDOW FAIL {args.run}: ring frame at cycle {cycle} meets the window's start {first}")
                return 1
            last = first + math.floor((busy_from - first) / BURST_CYCLES) * BURST_CYCLES
    if last - first < WINDOW_MIN_BURSTS * BURST_CYCLES:
        print(f"WINDOW FAIL {args.run}: only {(last - first) // BURST_CYCLES} bursts between {first} and the ring")
        return 1

    # traffic runs keep the back-to-back rate over the whole window
    inside = [cycle for cycle in commands if first - BURST_CYCLES <= cycle <= last]
    if commands:
        gaps = {later - earlier for earlier, later in zip(inside, inside[1:])}
        if gaps != {BURST_CYCLES} or inside[0] > first or inside[-1] + BURST_CYCLES < last:
            print(f"WINDOW FAIL {args.run}: commands in the window are not back to back (gaps {sorted(gaps)})")
            return 1
    elif inside:
        print(f"WINDOW FAIL {args.run}: commands inside the idle window")
        return 1

    start_ps = round((reset_cycles + first) * CYCLE_NS * 1000)
    end_ps = round((reset_cycles + last) * CYCLE_NS * 1000)
    print(f"{start_ps} {end_ps} {first} {last}")
    return 0


# activity
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_name(name):
    # brackets inside a name are escaped, as the timer keeps them
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_nets(path, scope):
    """Net durations at the scope's own level of a simulator's SAIF."""
    nets = {}
    duration = None
    path_now = []
    with open(path) as lines:
        for line in lines:
            line = line.strip()
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                path_now.append(line.split()[1])
            elif line == ")" and path_now:
                path_now.pop()
            elif path_now == scope and line.startswith("("):
                match = SAIF_NET.match(line)
                if match:
                    name, t0, t1, tx, tc = match.groups()
                    nets[unescape(name)] = (int(t0), int(t1), int(tx), int(tc))
    return duration, nets


def read_cells(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master.startswith(("sg13g2_", "RM_")):
            pins = []
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    # a bus port's concatenation lists its most significant bit first
                    bits = [plain(bit) for bit in net.strip("{}").split(",")]
                    pins += [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
                elif net:
                    pins.append((pin, plain(net)))
            yield master, plain(name), pins


def activity(args):
    duration, nets = read_nets(args.saif, args.scope.split("/"))
    if not duration or not nets:
        print(f"ACTIVITY FAIL no net activity under {args.scope} in {args.saif}")
        return 1

    used = set()
    missing = set()
    unknown = 0
    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n')
        out.write(f"(DURATION {duration})\n")
        for level in args.scope.split("/"):
            out.write(f"(INSTANCE {level}\n")
        for master, name, pins in read_cells(args.netlist):
            lines = []
            for pin, net in pins:
                if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    continue
                if net not in nets:
                    missing.add(net)
                    continue
                used.add(net)
                t0, t1, tx, tc = nets[net]
                unknown += tx
                lines.append(f"({pin} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n")
            if lines:
                out.write(f"(INSTANCE {saif_name(name)}\n(NET\n{''.join(lines)})\n)\n")
        out.write(")\n" * (len(args.scope.split("/")) + 1))

    total = len(used) + len(missing)
    share = len(used) / total if total else 0.0
    print(f"activity: {len(used)} of {total} connected nets have activity ({100 * share:.2f}%), "
          f"window {duration / 1e6:.3f} us")
    for net in sorted(missing)[:5]:
        print(f"activity: no activity for net {net}")
    if share < args.min_share or unknown:
        print(f"ACTIVITY FAIL {100 * share:.2f}% of nets, {unknown} ps unknown in all")
        return 1
    return 0


# verdict
def read_report(path):
    groups = {}
    annotated = {}
    srams = []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) >= 5 and fields[0] in GROUPS + ("Total",):
                try:
                    groups[fields[0]] = [float(value) for value in fields[1:5]]
                except ValueError:
                    pass
            elif len(fields) == 2 and fields[1].isdigit():
                annotated[fields[0]] = int(fields[1])
            elif len(fields) == 5 and re.fullmatch(r"[-+.0-9e]+", fields[3]):
                srams.append(float(fields[3]))
    return groups, annotated, srams


def verdict(args):
    limits = {"idle": args.idle_limit, "one_group": args.one_group_limit}
    rows = {}
    failures = []
    for item in args.report:
        run, path = item.split("=", 1)
        try:
            groups, annotated, srams = read_report(path)
        except OSError as error:
            failures.append(f"{run}: {error.strerror} ({path})")
            continue
        if set(groups) != set(GROUPS + ("Total",)):
            failures.append(f"{run}: power groups missing from {path}: {sorted(set(GROUPS + ('Total',)) - set(groups))}")
            continue
        pins = sum(annotated.values())
        share = annotated.get("saif", 0) / pins if pins else 0.0
        if share < args.min_share:
            failures.append(f"{run}: {100 * share:.1f}% of pins annotated from the activity, "
                            f"below {100 * args.min_share:.0f}%")
        total = groups["Total"][3]
        parts = sum(groups[group][3] for group in GROUPS)
        if not math.isclose(parts, total, rel_tol=0.01):
            failures.append(f"{run}: power groups add to {parts:.4e} W against a total of {total:.4e} W")
        if len(srams) != args.srams or not math.isclose(sum(srams), groups["Macro"][3], rel_tol=0.01, abs_tol=1e-9):
            failures.append(f"{run}: {len(srams)} SRAMs with {sum(srams):.4e} W against a macro group of "
                            f"{groups['Macro'][3]:.4e} W")
        cells = sum(groups[group][3] for group in CELL_GROUPS)
        rows[run] = (total, cells, groups["Macro"][3], groups["Pad"][3], share)

    print(f"{'workload':<10} {'total mW':>9} {'cells mW':>9} {'SRAMs mW':>9} {'pads mW':>8} {'annotated':>10}")
    for run, (total, cells, macro, pad, share) in rows.items():
        print(f"{run:<10} {1e3 * total:9.3f} {1e3 * cells:9.3f} {1e3 * macro:9.3f} {1e3 * pad:8.3f} {100 * share:9.1f}%")

    if "full_load" in rows and rows["full_load"][1] > 0:
        full = rows["full_load"][1]
        for run, limit in limits.items():
            if run not in rows:
                failures.append(f"{run}: no power report")
                continue
            ratio = rows[run][1] / full
            status = "met" if ratio <= limit else "exceeded"
            print(f"{run + ' / full_load':<22} {100 * ratio:6.1f}%  limit {100 * limit:.0f}%  {status}")
            if ratio > limit:
                failures.append(f"{run}: standard-cell power {100 * ratio:.1f}% of full load, limit {100 * limit:.0f}%")
    else:
        failures.append("full_load: no standard-cell power to compare with")

    for failure in failures:
        print(f"power: {failure}")
    print(f"POWER_RATIO {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window")
    command.add_argument("run")
    command.add_argument("--cases", default="tests/cases")

    command = commands.add_parser("activity")
    command.add_argument("--netlist", required=True)
    command.add_argument("--saif", required=True)
    command.add_argument("--scope", default="leveler_tb/dut")
    command.add_argument("--out", required=True)
    command.add_argument("--min-share", type=float, default=0.99)

    command = commands.add_parser("verdict")
    command.add_argument("--report", action="append", default=[], help="RUN=FILE")
    command.add_argument("--idle-limit", type=float, default=0.15)
    command.add_argument("--one-group-limit", type=float, default=0.40)
    command.add_argument("--min-share", type=float, default=0.95)
    command.add_argument("--srams", type=int, default=10)

    args = parser.parse_args()
    return {"window": window, "activity": activity, "verdict": verdict}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
