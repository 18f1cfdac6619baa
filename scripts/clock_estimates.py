#!/usr/bin/env python3
"""Clock arrivals on estimates against the routed extraction, by stage and over the registers."""
import argparse
import math
import sys


def fail(message):
    print(f"clock_estimates: {message}")
    print("CLOCK_ESTIMATES FAIL")
    sys.exit(1)


def read(path):
    pins = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["pin", "master", "depth", "fanout", "slow_late", "fast_early", "slow_slew", "driver"]:
                fail(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 8:
                    fail(f"{path}:{number}: {len(fields)} fields")
                try:
                    pins[fields[0]] = (fields[1], int(fields[2]), float(fields[4]), float(fields[5]), float(fields[6]),
                                       int(fields[3]), fields[7])
                except ValueError:
                    fail(f"{path}:{number}: unparsed line")
    except OSError as error:
        fail(str(error))
    if not pins:
        fail(f"{path}: no pins")
    return pins


def stats(pairs):
    count = len(pairs)
    if count < 2:
        return count, float("nan"), float("nan"), float("nan")
    errors = [e - r for e, r in pairs]
    mean_error = sum(errors) / count
    mean_abs = sum(abs(e) for e in errors) / count
    me = sum(e for e, _ in pairs) / count
    mr = sum(r for _, r in pairs) / count
    cov = sum((e - me) * (r - mr) for e, r in pairs)
    ve = sum((e - me) ** 2 for e, _ in pairs)
    vr = sum((r - mr) ** 2 for _, r in pairs)
    corr = cov / math.sqrt(ve * vr) if ve > 0 and vr > 0 else float("nan")
    return count, mean_error, mean_abs, corr


def is_register(master, pin):
    return (master.startswith("sg13g2_sdf") and pin.endswith("/CLK")) or master.startswith("RM_IHPSG13_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--column", choices=["slow_late", "fast_early", "slow_slew"], default="slow_late")
    parser.add_argument("--summary", action="store_true", help="the trunk and the stages below it, each in one row")
    args = parser.parse_args()
    column = {"slow_late": 2, "fast_early": 3, "slow_slew": 4}[args.column]
    estimate = read(args.estimate)
    routed = read(args.routed)
    common = [pin for pin in estimate if pin in routed]
    if len(common) < 0.9 * len(routed):
        fail(f"only {len(common)} of {len(routed)} routed pins found in the estimate")

    # stage delay: a cell's output arrival less its input's
    by_stage = {}
    registers = []
    for pin in common:
        master, depth = routed[pin][0], routed[pin][1]
        if is_register(master, pin):
            registers.append((estimate[pin][column], routed[pin][column]))
            driver = routed[pin][6]
            if args.column != "slow_slew" and driver in estimate and driver in routed:
                pair = (estimate[pin][column] - estimate[driver][column], routed[pin][column] - routed[driver][column])
                by_stage.setdefault((depth, "wire into register"), []).append(pair)
            continue
        if not pin.endswith(("/X", "/GCLK")):
            driver = routed[pin][6]
            if args.column != "slow_slew" and driver in estimate and driver in routed:
                pair = (estimate[pin][column] - estimate[driver][column], routed[pin][column] - routed[driver][column])
                by_stage.setdefault((depth, "wire into " + master), []).append(pair)
            continue
        cell = pin.rsplit("/", 1)[0]
        source = cell + ("/A" if pin.endswith("/X") else "/CLK")
        if source not in estimate or source not in routed:
            continue
        if args.column == "slow_slew":
            pair = (estimate[pin][column], routed[pin][column])
        else:
            pair = (estimate[pin][column] - estimate[source][column], routed[pin][column] - routed[source][column])
        by_stage.setdefault((depth, master), []).append(pair)
    unit = "ns"
    if args.summary:
        # the trunk (root, hubs, taps and their wires) apart from the stages below it
        groups = {}
        for (depth, master), pairs in by_stage.items():
            part = "trunk" if depth <= 3 and master in ("sg13g2_buf_16", "wire into sg13g2_buf_16") else "below the taps"
            kind = "wires" if master.startswith("wire") else "cells"
            groups.setdefault(f"{part}, {kind}", []).extend(pairs)
        print(f"{'stages':28} {'count':>6} {'mean error':>11} {'mean |error|':>13} {'correlation':>12}")
        for name in sorted(groups):
            count, mean_error, mean_abs, corr = stats(groups[name])
            print(f"{name:28} {count:6d} {mean_error:+11.3f} {mean_abs:13.3f} {corr:12.3f}")
        count, mean_error, mean_abs, corr = stats(registers)
        print(f"{'registers, arrival':28} {count:6d} {mean_error:+11.3f} {mean_abs:13.3f} {corr:12.3f}")
        return
    print(f"{'stage (depth, cell)':40} {'count':>6} {'estimate':>9} {'routed':>9} {'mean error':>11} {'mean |error|':>13} {'correlation':>12}")
    for (depth, master), pairs in sorted(by_stage.items()):
        count, mean_error, mean_abs, corr = stats(pairs)
        mean_e = sum(e for e, _ in pairs) / count
        mean_r = sum(r for _, r in pairs) / count
        print(f"{depth:3d} {master:36} {count:6d} {mean_e:9.3f} {mean_r:9.3f} {mean_error:+11.3f} {mean_abs:13.3f} {corr:12.3f}")
    count, mean_error, mean_abs, corr = stats(registers)
    mean_e = sum(e for e, _ in registers) / count
    mean_r = sum(r for _, r in registers) / count
    print(f"{'registers and SRAMs, arrival':40} {count:6d} {mean_e:9.3f} {mean_r:9.3f} {mean_error:+11.3f} {mean_abs:13.3f} {corr:12.3f}")
    spread_e = max(e for e, _ in registers) - min(e for e, _ in registers)
    spread_r = max(r for _, r in registers) - min(r for _, r in registers)
    print(f"spread of registers' arrival ({unit}): estimate {spread_e:.3f}, routed {spread_r:.3f}")


if __name__ == "__main__":
    main()
