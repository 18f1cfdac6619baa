#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from gating_share import FLOP, read_netlist

LOCKUP = re.compile(r"sg13g2_dll\w+")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)")
INVERTER = re.compile(r"sg13g2_inv_\d+")


class Netlist:
    def __init__(self, path):
        self.cells = read_netlist(path)
        self.loads = collections.defaultdict(list)
        self.pads = {}
        for master, name, pins in self.cells:
            for pin, net in pins.items():
                self.loads[net].append((master, name, pin, pins))
            if master.startswith("sg13g2_IOPad") and "pad" in pins:
                self.pads[pins["pad"]] = pins

    def next_cells(self, net, end):
        """scan cells that a net reaches through buffers and inverters that repair added"""
        found = []
        stack = [(net, 0, 0)]
        while stack:
            branch, buffers, inversions = stack.pop()
            if branch == end:
                found.append(("end", "scan_out", end, buffers, inversions))
                continue
            for master, name, pin, pins in self.loads[branch]:
                if FLOP.fullmatch(master) and pin == "SCD":
                    found.append(("flop", name, pins.get("Q"), buffers, inversions))
                elif LOCKUP.fullmatch(master) and pin == "D":
                    found.append(("lockup", name, pins.get("Q"), buffers, inversions))
                elif BUFFER.fullmatch(master) and pin == "A":
                    stack.append((pins.get("X"), buffers + 1, inversions))
                elif INVERTER.fullmatch(master) and pin == "A":
                    stack.append((pins.get("Y"), buffers, inversions + 1))
        return found

    def trace(self, chain):
        """cells of a chain from its input pad, with buffers, inversions and the fault if any"""
        source = self.pads.get(f"scan_in[{chain}]", {}).get("p2c")
        end = self.pads.get(f"scan_out[{chain}]", {}).get("c2p")
        if source is None or end is None:
            return [], 0, 0, f"no pads for chain {chain}"
        cells = []
        buffers = inversions = 0
        seen = set()
        net = source
        while net != end:
            if net in seen:
                return cells, buffers, inversions, f"chain {chain} loops at {net}"
            seen.add(net)
            found = self.next_cells(net, end)
            if len(found) != 1:
                where = ", ".join(name for _, name, _, _, _ in found) or "nothing"
                return cells, buffers, inversions, f"chain {chain} goes from net {net} to {where}"
            kind, name, net, more_buffers, more_inversions = found[0]
            buffers += more_buffers
            inversions += more_inversions
            if kind != "end":
                cells.append((kind, name))
        return cells, buffers, inversions, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=2)
    parser.add_argument("--plusargs", help="file for the testbench's chain lengths")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)

    # spare flops, whose clock is tied, stay off the chains
    tied = {pins[pin] for master, _, pins in netlist.cells for pin in ("L_LO", "L_HI") if pin in pins}
    spares = sum(1 for master, _, pins in netlist.cells if FLOP.fullmatch(master) and pins.get("CLK") in tied)
    flops = sum(1 for master, _, _ in netlist.cells if FLOP.fullmatch(master)) - spares
    if spares:
        print(f"scan: {spares} spare flops with a tied clock stand off the chains")
    plusargs = [f"+flops={flops}"]
    traced = 0
    status = 0
    print(f"{'chain':>5} {'flops':>6} {'lockups':>8} {'buffers':>8} {'inverted':>9}  last")
    for chain in range(args.chains):
        cells, buffers, inversions, fault = netlist.trace(chain)
        chain_flops = [name for kind, name in cells if kind == "flop"]
        lockups = len(cells) - len(chain_flops)
        last = chain_flops[-1] if chain_flops else ""
        print(f"{chain:5d} {len(chain_flops):6d} {lockups:8d} {buffers:8d} {'yes' if inversions % 2 else 'no':>9}  {last}")
        if fault:
            print(f"scan: {fault} after {len(chain_flops)} flops")
            status = 1
        traced += len(chain_flops)
        plusargs += [f"+length{chain}={len(chain_flops)}", f"+lockups{chain}={lockups}",
                     f"+inverted{chain}={inversions % 2}"]

    if traced != flops:
        print(f"scan: {traced} of {flops} flops on the chains")
        status = 1
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write("\n".join(plusargs) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
