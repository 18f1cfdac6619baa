#!/usr/bin/env python3
"""Put the routed wiring of the patch's nets into the patched DEF.

Every other line of the patched DEF is kept as it stands, so the nets that the
patch did not touch keep their wires exactly.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


def nets_section(lines):
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        raise ValueError("no NETS section")
    return start, end


def entries(lines, start, end):
    found = {}
    name = None
    for index in range(start + 1, end):
        match = ENTRY.match(lines[index])
        if match:
            name = match.group(1)
            if name in found:
                raise ValueError(f"net {name} appears twice")
            found[name] = [index, index + 1]
        elif name is None:
            raise ValueError(f"line {index + 1} lies outside a net")
        else:
            found[name][1] = index + 1
    return found


def connections(text):
    head = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        print("SPLICE FAIL: no nets listed")
        return 1

    start, end = nets_section(patched)
    patched_entries = entries(patched, start, end)
    routed_entries = entries(routed, *nets_section(routed))
    replace = {}
    for name in names:
        key = name.replace("\\", "").replace("[", r"\[").replace("]", r"\]")
        if key not in patched_entries or key not in routed_entries:
            print(f"SPLICE FAIL: net {name} is missing from a DEF")
            return 1
        first, last = patched_entries[key]
        before = "".join(patched[first:last])
        low, high = routed_entries[key]
        after = "".join(routed[low:high])
        if connections(before) != connections(after):
            print(f"SPLICE FAIL: net {name} has other pins in the routed DEF")
            return 1
        if "+ ROUTED" not in after:
            print(f"SPLICE FAIL: net {name} has no wires in the routed DEF")
            return 1
        replace[first] = (last, routed[low:high])

    out = []
    index = 0
    while index < len(patched):
        if index in replace:
            last, lines = replace[index]
            out.extend(lines)
            index = last
        else:
            out.append(patched[index])
            index += 1
    open(args.out, "w").write("".join(out))
    print(f"splice: {len(replace)} nets with new wires, the other {len(patched_entries) - len(replace)} as they were")
    return 0


if __name__ == "__main__":
    sys.exit(main())
