#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {}
    ports = set()
    section = "header"
    dropped = kept = 0
    skip = False
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                skip = names.get(key, key) in ports
                dropped += skip
                kept += not skip
            elif section == "map" and line[:1] == "*" and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "ports" and line.strip():
                ports.add(names.get(line.split()[0], line.split()[0]))
            if not skip:
                out.write(line)
    if not ports or not kept:
        print(f"spef: no ports or no nets in {args.spef}")
        return 1
    print(f"spef: {dropped} port nets left out, {kept} nets kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
