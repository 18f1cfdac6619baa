#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "bist", "shift")
FACT_KEYS = ("dir", "clock", "max", "min", "load", "case", "bound", "false_setup", "false_hold", "clock_source",
             "setup", "hold")
CONSTRAINT_KEYS = ("dir", "clock", "max", "min", "load", "case", "bound", "false_setup", "false_hold")

# rows in the order of the integration notes; a port not named here follows in name order
ORDER = ["cmd_valid", "cmd_pos", "ring_en", "ring_in", "sts_done", "sts_fail", "sts_alert", "ring_out", "scan_in",
         "scan_out", "scan_en", "bist_mode", "rst_n", "ring_rst_n", "dq0", "dq1", "dq2", "dq3", "test_mode"]
COLUMNS = ["port", "dir", "clock", "max (ns)", "min (ns)", "load", "setup slow / fast", "hold slow / fast"]


class Failure(Exception):
    pass


def read_log(path, mode, corner):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    header = None
    ports = {}
    count = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("Error"):
            raise Failure(f"{where}: {line}")
        if count is not None and line.strip():
            raise Failure(f"{where}: line after the end: {line}")
        fields = line.split()
        if not fields or fields[0] not in ("port", "port_timing"):
            continue
        if fields[0] == "port_timing" and fields[1:2] == ["mode"]:
            header = dict(zip(fields[1::2], fields[2::2]))
            if len(fields) != 11 or (header.get("mode"), header.get("corner")) != (mode, corner):
                raise Failure(f"{where}: header not understood or not {mode} {corner}: {line}")
            continue
        if fields[0] == "port_timing" and fields[1:3] == ["end", "ports"] and len(fields) == 4 and fields[3].isdigit():
            count = int(fields[3])
            continue
        if fields[0] != "port" or header is None or len(fields) != 2 + 2 * len(FACT_KEYS):
            raise Failure(f"{where}: line not understood: {line}")
        facts = dict(zip(fields[2::2], fields[3::2]))
        if tuple(fields[2::2]) != FACT_KEYS or facts["dir"] not in ("input", "output"):
            raise Failure(f"{where}: line not understood: {line}")
        try:
            for check in ("setup", "hold"):
                facts[check] = None if facts[check] == "none" else float(facts[check])
        except ValueError:
            raise Failure(f"{where}: slack not understood: {line}")
        ports[fields[1]] = facts
    if header is None:
        raise Failure(f"{path} has no header line, the session did not start")
    if count is None:
        raise Failure(f"{path} has no end line, the session stopped after {len(ports)} ports")
    if count != len(ports):
        raise Failure(f"{path} names {count} ports at its end and lists {len(ports)}")
    return header, ports


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def groups(ports):
    # buses by name, then buses of the same width and constraints whose names
    # differ only in a trailing number (dq0 to dq3)
    buses = {}
    for name, facts in ports.items():
        if facts["clock_source"] == "1":
            continue
        base, bit = split_bit(name)
        buses.setdefault(base, []).append((bit, name))
    rows = []
    for base, bits in buses.items():
        indices = sorted(bit for bit, _ in bits if bit is not None)
        if indices and len(indices) != len(bits):
            raise Failure(f"port {base} is both a bus and a single bit")
        label = f"{base}[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else bits[0][1]
        rows.append({"base": base, "label": label, "members": [name for _, name in bits],
                     "width": (indices[0], indices[-1]) if indices else None})
    merged = []
    for row in rows:
        match = re.fullmatch(r"(.*\D)(\d+)", row["base"])
        for other in merged:
            other_match = re.fullmatch(r"(.*\D)(\d+)", other["base"])
            if match and other_match and match.group(1) == other_match.group(1) and row["width"] and \
                    row["width"] == other["width"] and \
                    constraints(ports, row["members"][0]) == constraints(ports, other["members"][0]):
                other["numbers"].append(int(match.group(2)))
                other["members"] += row["members"]
                break
        else:
            row["numbers"] = [int(match.group(2))] if match else []
            merged.append(row)
    for row in merged:
        numbers = sorted(row["numbers"])
        if len(numbers) > 1:
            if numbers != list(range(numbers[0], numbers[-1] + 1)):
                raise Failure(f"ports {row['base']} are not numbered in a run")
            stem = re.fullmatch(r"(.*\D)\d+", row["base"]).group(1)
            low, high = row["width"]
            row["label"] = f"{stem}{numbers[0]}..{numbers[-1]}[{high}:{low}]"
            row["base"] = f"{stem}{numbers[0]}"
    rank = {name: index for index, name in enumerate(ORDER)}
    return sorted(merged, key=lambda row: (rank.get(row["base"], len(ORDER)), row["base"]))


def constraints(ports, name):
    return tuple(ports[name][key] for key in CONSTRAINT_KEYS)


def reason(facts, check):
    if facts["case"] != "-":
        return f"held at {facts['case']}"
    if check == "hold" and facts["bound"] != "-" and facts["false_hold"] == "1":
        return "bound"
    if facts[f"false_{check}"] == "1":
        return "false path"
    return "no path"


def slack_cell(sessions, members, check):
    figures = []
    for corner in CORNERS:
        slacks = [sessions[corner][name][check] for name in members if sessions[corner][name][check] is not None]
        if slacks:
            figures.append(f"{min(slacks):+.3f}")
        else:
            reasons = sorted({reason(sessions[corner][name], check) for name in members})
            figures.append(", ".join(reasons))
    if figures[0] == figures[1] and figures[0][0] not in "+-":
        return figures[0]
    return " / ".join(figures)


def table_rows(sessions):
    slow = sessions["slow"]
    if set(slow) != set(sessions["fast"]):
        raise Failure("the slow and fast sessions list other ports")
    for name in slow:
        if constraints(slow, name) != constraints(sessions["fast"], name):
            raise Failure(f"port {name} has other constraints at slow and fast")
    rows = []
    for group in groups(slow):
        facts = [slow[name] for name in group["members"]]
        if len({constraints(slow, name) for name in group["members"]}) != 1:
            raise Failure(f"the bits of {group['label']} have other constraints")
        first = facts[0]
        bound = first["bound"] != "-"
        rows.append([
            f"``{group['label']}``",
            "in" if first["dir"] == "input" else "out",
            "" if bound or first["clock"] == "-" else ", ".join(f"``{clock}``" for clock in first["clock"].split(",")),
            f"{first['bound']} (bound)" if bound else ("" if first["max"] == "-" else first["max"]),
            "" if first["min"] == "-" or (bound and first["false_hold"] == "1") else first["min"],
            "" if first["load"] == "-" else f"{first['load']} pF",
            slack_cell(sessions, group["members"], "setup"),
            slack_cell(sessions, group["members"], "hold"),
        ])
    return rows


def rst_table(rows):
    widths = [max(len(text) for text in column) for column in zip(COLUMNS, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(COLUMNS, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def digest(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run whose extraction was read")
    parser.add_argument("--dir", required=True, help="folder of the <mode>_<corner>.log sessions")
    parser.add_argument("--modes", default="func bist shift")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modes = args.modes.split()
    if not modes or any(mode not in MODES for mode in modes):
        raise Failure(f"modes not understood: {args.modes}")
    if not args.run.strip():
        raise Failure("no sign-off run named")
    folder = Path(args.dir)
    lines = []
    inputs = {}
    for mode in modes:
        sessions = {}
        for corner in CORNERS:
            header, sessions[corner] = read_log(folder / f"{mode}_{corner}.log", mode, corner)
            inputs.setdefault("netlist", set()).add(header["netlist"])
            inputs.setdefault(f"spef {corner}", set()).add(header["spef"])
        lines += ["", f"In ``{mode}``:", ""] + rst_table(table_rows(sessions))
    for key, paths in inputs.items():
        if len(paths) != 1:
            raise Failure(f"the sessions read other {key} files: {' '.join(sorted(paths))}")
    record = [f"Worst slack by port from sign-off run ``{args.run}``, on its own extraction of each corner:", ""]
    for key, paths in inputs.items():
        path = paths.pop()
        record.append(f"- {key}: ``{path}`` (sha256 {digest(path)})")
    text = "\n".join(record + lines) + "\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text, end="")
    print(f"PORT_TIMING PASS {len(modes)} modes, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"PORT_TIMING FAIL {failure}")
        sys.exit(1)
