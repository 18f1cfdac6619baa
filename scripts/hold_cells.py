#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys
from pathlib import Path

# stage, the database before it, the database it writes, its log and the
# constraints that its repair timed
STAGES = [
    ("tree", "3_place", "4_cts", "4_cts", "func"),
    ("global route", "4_cts", "5_route", "5_route", "func"),
    ("routed ECO", "5_route", "5_1_eco", "5_1_eco", "func"),
    ("routed repair", "5_1_eco", "5_2_eco", "5_2_eco", "shift"),
    ("functional recheck", "5_2_eco", "5_3_hold", "5_3_hold", "func"),
]
MODES = {"func": "func, scan_en free", "shift": "shift"}
# classes in order of precedence, for a cell that feeds more than one
CLASSES = ["reset", "ring", "SRAM input", "scan input", "functional data", "clock gate enable", "output port",
           "none"]
HOLD_NAME = re.compile(r"^hold\d+$")
# the resizer's own count of the hold cells that one call inserted
INSERTED = re.compile(r"RSZ-0032\]\s+Inserted\s+(\d+)\s+hold buffers")


class Failure(Exception):
    pass


def components(def_path):
    if not def_path.is_file():
        raise Failure(f"{def_path} is missing")
    cells = {}
    inside = False
    with open(def_path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    raise Failure(f"{def_path}: component line not understood: {line.strip()}")
                cells[fields[1].replace("\\", "")] = fields[2]
    raise Failure(f"{def_path} has no complete COMPONENTS section")


def logged_count(log_path):
    if not log_path.is_file():
        raise Failure(f"{log_path} is missing")
    counts = [int(match.group(1)) for match in INSERTED.finditer(log_path.read_text(errors="replace"))]
    return sum(counts), len(counts)


def split_stages(args):
    flow = Path(args.flow)
    databases = {name: components(flow / f"{name}.def") for name in
                 sorted({stage[1] for stage in STAGES} | {stage[2] for stage in STAGES})}
    rows = []
    problems = []
    notes = []
    for stage, before, after, log, mode in STAGES:
        new = sorted(name for name in databases[after] if HOLD_NAME.match(name) and name not in databases[before])
        gone = sorted(name for name in databases[before] if HOLD_NAME.match(name) and name not in databases[after])
        logged, calls = logged_count(flow / "logs" / f"{log}.log")
        # a repair that is taken back in its stage leaves fewer cells than it logged, never more
        if len(new) > logged:
            problems.append(f"{stage}: {len(new)} new hold cells in {after}.def, the log counts {logged} in {calls} repairs")
        elif len(new) < logged:
            notes.append(f"{stage}: {logged - len(new)} of the {logged} hold cells logged are not in {after}.def, "
                         "taken back within the stage")
        if gone:
            problems.append(f"{stage}: {len(gone)} hold cells of an earlier stage removed, first {gone[0]}")
        for name in new:
            rows.append((name, stage, mode, databases[after][name]))
    final = databases[STAGES[-1][2]]
    in_final = sorted(name for name in final if HOLD_NAME.match(name))
    if len(in_final) != len(rows):
        problems.append(f"{len(in_final)} hold cells in the final database against {len(rows)} inserted by the stages")
    born = {row[0] for row in rows}
    masters = collections.Counter(final.get(name, "missing") for name in born)
    for master in masters:
        if not re.match(r"sg13g2_(buf|dlygate)", master):
            problems.append(f"{masters[master]} hold cells are {master}, not a buffer or delay cell")
    if problems:
        raise Failure("; ".join(problems))
    with open(args.out, "w", newline="") as out_file:
        writer = csv.writer(out_file, delimiter="\t")
        writer.writerow(["cell", "stage", "mode", "master_inserted", "master_final"])
        for name, stage, mode, master in rows:
            writer.writerow([name, stage, mode, master, final[name]])
    for note in notes:
        print(f"note: {note}")
    counts = collections.Counter(row[1] for row in rows)
    print("hold cells: " + ", ".join(f"{stage} {counts[stage]}" for stage, *_ in STAGES) + f", total {len(rows)}")


def read_table(path):
    if not Path(path).is_file():
        raise Failure(f"{path} is missing")
    with open(path, newline="") as table_file:
        return list(csv.DictReader(table_file, delimiter="\t"))


def table(title, header, rows, out):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title, file=out)
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                        for column, (value, width) in enumerate(zip(row, widths))), file=out)
    print(file=out)


def report(args):
    cells = read_table(args.cells)
    traced = {}
    for path in args.traced:
        for row in read_table(path):
            traced[(row["cell"], row["mode"])] = row
    stages = [stage[0] for stage in STAGES]
    missing = [cell["cell"] for cell in cells if (cell["cell"], cell["mode"]) not in traced]
    if missing:
        raise Failure(f"{len(missing)} hold cells not traced in their stage's mode, first {missing[0]}")
    rows = [dict(cell, **traced[(cell["cell"], cell["mode"])]) for cell in cells]

    with open(args.out, "w") as out:
        print(f"hold cells of {args.flow}: {len(rows)}", file=out)
        print(file=out)

        by_stage = collections.Counter(row["stage"] for row in rows)
        header = ["stage", "mode"] + CLASSES + ["cells"]
        lines = []
        for stage, _, _, _, mode in STAGES:
            count = collections.Counter(row["class"] for row in rows if row["stage"] == stage)
            lines.append([stage, MODES[mode]] + [count[name] for name in CLASSES] + [by_stage[stage]])
        count = collections.Counter(row["class"] for row in rows)
        lines.append(["total", ""] + [count[name] for name in CLASSES] + [len(rows)])
        table("cells by stage, mode and endpoint class", header, lines, out)

        masters = sorted({row["master_final"] for row in rows})
        lines = []
        for stage in stages:
            count = collections.Counter(row["master_final"] for row in rows if row["stage"] == stage)
            lines.append([stage] + [count[master] for master in masters])
        table("cells by stage and master (final)", ["stage"] + masters, lines, out)

        lines = []
        for stage in stages:
            mixed = sum(1 for row in rows if row["stage"] == stage and int(row["classes"]) > 1)
            untimed = sum(1 for row in rows if row["stage"] == stage and row["slack"] == "")
            lines.append([stage, mixed, untimed])
        table("cells feeding more than one class, and cells with no hold path in their mode",
              ["stage", "mixed", "no path"], lines, out)

        pairs = collections.defaultdict(list)
        for row in rows:
            if row["slack"] != "":
                pairs[(row["launch_branch"], row["capture_branch"])].append(row)
        lines = []
        for (launch, capture), members in sorted(pairs.items(), key=lambda item: -len(item[1]))[:args.top]:
            skews = [float(row["skew"]) for row in members if row["skew"] != ""]
            stage_count = collections.Counter(row["stage"] for row in members)
            classes = collections.Counter(row["class"] for row in members).most_common(1)[0][0]
            lines.append([launch, capture, len(members)] + [stage_count[stage] for stage in stages] +
                         [classes, f"{sum(skews) / len(skews):.3f}" if skews else "",
                          f"{min(skews):.3f}" if skews else "", f"{max(skews):.3f}" if skews else ""])
        table(f"top {args.top} branch pairs by cells (skew = capture minus launch clock arrival, fast corner, ns)",
              ["launch branch", "capture branch", "cells"] + stages + ["main class", "skew mean", "min", "max"],
              lines, out)

        slacks = [float(row["slack"]) for row in rows if row["slack"] != ""]
        if slacks:
            print(f"hold slack through the cells, fast corner: worst {min(slacks):.3f} ns", file=out)
    print(Path(args.out).read_text(), end="")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    stages = commands.add_parser("stages")
    stages.add_argument("--flow", required=True)
    stages.add_argument("--out", required=True)
    summary = commands.add_parser("report")
    summary.add_argument("--flow", required=True)
    summary.add_argument("--cells", required=True)
    summary.add_argument("--traced", action="append", required=True)
    summary.add_argument("--top", type=int, default=12)
    summary.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        split_stages(args) if args.command == "stages" else report(args)
    except Failure as failure:
        print(f"HOLD_CELLS FAIL {failure}")
        sys.exit(1)
    except (OSError, ValueError, KeyError) as error:
        print(f"HOLD_CELLS FAIL {type(error).__name__}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
