#!/usr/bin/env python3
"""The floorplan check's wire test must reject a DEF with a signal wire on TopMetal1."""

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args, rest = parser.parse_known_args()

# one signal net gets a wire on TopMetal1 across its first pin's instance
text = open(args.def_file).read()
section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
if not section:
    sys.exit("top_wire: no NETS section in the DEF")
entry = re.search(r"-\s+(\S+)\s+\(\s*(\S+)\s+\S+\s*\)[^;]*?(?=\s*;)", section.group(1))
place = entry and re.search(rf"-\s+{re.escape(entry.group(2))}\s+\S+\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if not place:
    sys.exit("top_wire: no net with a placed instance in the DEF")
x, y = int(place.group(1)), int(place.group(2))
start = section.start(1) + entry.end()
wired = text[:start] + f"\n  + ROUTED TopMetal1 ( {x} {y} ) ( {x + 20000} * )" + text[start:]
os.makedirs(os.path.dirname(args.out), exist_ok=True)
with open(args.out, "w") as out:
    out.write(wired)

check = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_floorplan.py")
result = subprocess.run([sys.executable, check, "--wires", "--def", args.out] + rest, capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode == 1 and f"net {entry.group(1)} is routed on TopMetal1" in result.stdout:
    print(f"top_wire: the check rejects net {entry.group(1)} on TopMetal1")
    sys.exit(0)
print("top_wire: the check did not reject the wire on TopMetal1")
sys.exit(1)
