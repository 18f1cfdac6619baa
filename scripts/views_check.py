#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import re
import sys

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def transform(rect, origin, orient):
    """a pin's rectangle placed at origin in the given orientation"""
    x0, y0, x1, y1 = rect
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    corners = [turns(x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = sorted(c[0] for c in corners)
    ys = sorted(c[1] for c in corners)
    return (xs[0] + origin[0], ys[0] + origin[1], xs[1] + origin[0], ys[1] + origin[1])


def read_def(path):
    """die area and every pin shape of a DEF, in microns"""
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    shapes = set()
    for block in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
        if not name:
            continue
        for port in re.split(r"\+ PORT", block):
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layer or not place:
                continue
            rect = transform([int(v) for v in layer.groups()[1:]], [int(v) for v in place.groups()[:2]], place.group(3))
            shapes.add((name.group(1).replace("\\", ""), layer.group(1), *(round(v / units, 3) for v in rect)))
    return die, shapes


def netlist_ports(path):
    """each port of the top module with its direction and bus range"""
    text = pathlib.Path(path).read_text()
    header = re.search(r"module leveler \((.*?)\);", text, re.S).group(1)
    ports = []
    for port in header.replace("\n", " ").split(","):
        port = port.strip()
        found = re.search(rf"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?{re.escape(port)}\s*;", text, re.M)
        ports.append((port, found.group(1), (found.group(2) or "").strip()))
    return ports


def port_bits(path):
    names = set()
    for port, _, bus in netlist_ports(path):
        if bus:
            high, low = (int(v) for v in bus.strip("[]").split(":"))
            names.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            names.add(port)
    return names


def write_wrapper(netlist, out):
    """a top that holds the die as one instance, for timing its Liberty view"""
    ports = netlist_ports(netlist)
    lines = [f"module leveler_top ({', '.join(port for port, _, _ in ports)});"]
    lines += [f"  {direction} {bus + ' ' if bus else ''}{port};" for port, direction, bus in ports]
    lines.append(f"  leveler u_die ({', '.join(f'.{port}({port})' for port, _, _ in ports)});")
    lines.append("endmodule")
    pathlib.Path(out).write_text("\n".join(lines) + "\n")


def check_lef(args):
    faults = []
    die, def_shapes = read_def(args.deffile)
    size = None
    lef_shapes = set()
    blocked = set()
    for line in pathlib.Path(args.log).read_text().splitlines():
        fields = line.split()
        if line.startswith("lef size"):
            size = (float(fields[2]), float(fields[3]))
        elif line.startswith("lef pin"):
            lef_shapes.add((fields[2], fields[5], *(round(float(v), 3) for v in fields[6:10])))
        elif line.startswith("lef obstruction"):
            blocked.add(fields[2])
    if size is None:
        faults.append("the abstract was not read back")
    elif abs(size[0] - (die[2] - die[0])) > 0.001 or abs(size[1] - (die[3] - die[1])) > 0.001:
        faults.append(f"abstract {size[0]} x {size[1]} um, die {die[2] - die[0]} x {die[3] - die[1]} um")
    for shape in sorted(def_shapes - lef_shapes):
        faults.append(f"pin shape of the DEF missing in the abstract: {' '.join(map(str, shape))}")
    for shape in sorted(lef_shapes - def_shapes):
        faults.append(f"pin shape of the abstract not in the DEF: {' '.join(map(str, shape))}")
    missing = port_bits(args.netlist) - {shape[0] for shape in lef_shapes}
    if missing:
        faults.append(f"netlist ports without a pin: {' '.join(sorted(missing))}")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        if layer not in blocked:
            faults.append(f"no blockage on {layer}")
    pins = {shape[0] for shape in lef_shapes}
    print(f"lef: {size[0] if size else '?'} x {size[1] if size else '?'} um, {len(pins)} pins with {len(lef_shapes)} shapes, "
          f"blockages on {' '.join(sorted(blocked))}")
    return faults


def check_manifest(args):
    """every file of the manifest as it was written"""
    faults = []
    folder = pathlib.Path(args.manifest).parent
    listed = 0
    for line in pathlib.Path(args.manifest).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit():
            continue
        listed += 1
        name, size, digest = fields
        path = folder / name
        if not path.is_file():
            faults.append(f"{name} of the manifest is missing")
            continue
        sha = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
        if path.stat().st_size != int(size) or sha.hexdigest() != digest:
            faults.append(f"{name} differs from the manifest")
    if listed == 0:
        faults.append("the manifest lists no file")
    print(f"manifest: {listed} files")
    return faults


def check_gds(args):
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    die, _ = read_def(args.deffile)
    faults = []
    if tops != ["leveler"]:
        faults.append(f"top cells {tops}, expected leveler alone")
    else:
        box = layout.top_cell().dbbox()
        print(f"gds: top cell leveler, {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), "
              "seal ring and fill looked for")
        if abs(box.width() - (die[2] - die[0])) > 0.01 or abs(box.height() - (die[3] - die[1])) > 0.01:
            faults.append(f"stream outline {box.width():.3f} x {box.height():.3f} um, die {die[2] - die[0]} x {die[3] - die[1]} um")
        # sealed and filled: the kit's seal ring and fill on the first metal
        children = {instance.cell.name for instance in layout.top_cell().each_inst()}
        if not any(name.startswith("sealring") for name in children):
            faults.append("the stream has no seal ring")
        fill = layout.find_layer(8, 22)
        if fill is None or layout.top_cell().bbox_per_layer(fill).empty():
            faults.append("the stream has no Metal1 fill")
    return faults


def signoff_slack(folder, mode, corner, kind):
    """worst slack of sign-off's own path report for one mode, corner and check"""
    report = pathlib.Path(folder) / "timing" / mode / SIGNOFF_CORNERS[corner] / f"{kind}.rpt"
    if not report.is_file():
        return None
    slacks = [float(value) for value in re.findall(r"^\s*(-?\d+\.\d+)\s+slack \(", report.read_text(), re.M)]
    return min(slacks) if slacks else None


def check_timing(args):
    faults = []
    rows = []
    report = pathlib.Path(args.signoff) / "report.json"
    figures = json.loads(report.read_text()).get("figures", {}) if report.is_file() else {}
    for log in args.logs:
        found = [line.split() for line in pathlib.Path(log).read_text().splitlines() if line.startswith("readback ")]
        if len(found) != 1:
            faults.append(f"{log}: no readback line")
            continue
        _, mode, corner, _, setup, _, hold = found[0]
        for kind, value in (("setup", float(setup)), ("hold", float(hold))):
            reference = signoff_slack(args.signoff, mode, corner, kind)
            if reference is None:
                faults.append(f"sign-off has no {kind} report for {mode} at {SIGNOFF_CORNERS[corner]}")
                continue
            # a finished run also states the figure in its report
            key = f"{kind}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
            if key in figures and abs(float(figures[key]) - reference) > args.tolerance:
                faults.append(f"sign-off's {key} is {figures[key]}, its path report {reference:+.4f} ns")
            difference = value - reference
            rows.append((mode, corner, kind, value, reference, difference))
            if abs(difference) > args.tolerance:
                faults.append(f"{mode} {corner} {kind}: {value:+.4f} ns read back, sign-off {reference:+.4f} ns")
    print(f"{'mode':<6} {'corner':<5} {'check':<5} {'read back':>10} {'sign-off':>10} {'difference':>11}")
    for mode, corner, kind, value, reference, difference in rows:
        print(f"{mode:<6} {corner:<5} {kind:<5} {value:>+10.4f} {reference:>+10.4f} {difference * 1000:>+9.1f} ps")
    return faults


def port_lines(path, prefix):
    ports = {}
    total = None
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if line.startswith("port "):
            ports[fields[1]] = {"setup": fields[3], "hold": fields[5]}
        elif line.startswith(prefix + " "):
            total = line
    return ports, total


def check_models(args):
    """each Liberty view against the flat netlist, port by port, under the same constraints"""
    faults = []
    print(f"{'corner':<6} {'port':<12} {'check':<5} {'flat':>10} {'view':>10} {'difference':>11}")
    for pair in args.model:
        flat_log, model_log = pair.split(":")
        corner = pathlib.Path(model_log).stem.split("_")[-1]
        flat, flat_total = port_lines(flat_log, "readback")
        model, model_total = port_lines(model_log, "model")
        if not flat or flat_total is None:
            faults.append(f"{flat_log}: the flat session gave no port slack")
            continue
        if not model or model_total is None:
            faults.append(f"{model_log}: the view was not timed")
            continue
        for port in sorted(flat):
            for kind in ("setup", "hold"):
                value, expected = model.get(port, {}).get(kind, "none"), flat[port][kind]
                if value == "none" or expected == "none":
                    if value != expected:
                        faults.append(f"{corner} {port} {kind}: flat {expected}, view {value}")
                    continue
                difference = float(value) - float(expected)
                # the view has one clock-to-output table, the late one, so
                # hold at the outputs is only read out, not held to the tolerance
                output = port.startswith(("sts_", "ring_out"))
                note = "  (late table)" if output and kind == "hold" else ""
                print(f"{corner:<6} {port:<12} {kind:<5} {float(expected):>+10.4f} {float(value):>+10.4f} "
                      f"{difference * 1000:>+9.1f} ps{note}")
                if abs(difference) > args.tolerance and not note:
                    faults.append(f"{corner} view, {port} {kind}: {float(value):+.4f} ns, flat {float(expected):+.4f} ns")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrapper", help="write the top for the Liberty view and stop")
    parser.add_argument("--def", dest="deffile")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-log", dest="log", help="the abstract as read back")
    parser.add_argument("--gds")
    parser.add_argument("--manifest")
    parser.add_argument("--signoff", help="sign-off run folder, with its timing reports")
    parser.add_argument("--model", action="append", default=[], help="FLAT_LOG:VIEW_LOG of one corner")
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    parser.add_argument("logs", nargs="*", help="one timing session a mode and corner")
    args = parser.parse_args()

    if args.wrapper:
        write_wrapper(args.netlist, args.wrapper)
        return 0

    faults = []
    if not args.logs or not args.model:
        faults.append("no timing sessions given")
    for check in (check_manifest, check_lef, check_gds, check_timing, check_models):
        try:
            faults += check(args)
        except Exception as error:
            faults.append(f"{check.__name__}: {type(error).__name__}: {error}")
    for fault in faults:
        print(f"views: {fault}")
    print("VIEWS FAIL" if faults else "VIEWS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
