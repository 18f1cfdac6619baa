#!/usr/bin/env python3
"""The floorplan check must reject a spare flop that is clocked but on no scan chain."""

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args, rest = parser.parse_known_args()

text = open(args.def_file).read()
spare = re.search(r"^\s*-\s+(spare_\d+_sdfrbpq_1_\d+)\s", text, re.M)
if not spare:
    sys.exit("clocked_spare: no spare flop in the DEF")
name = spare.group(1)

# the spare's clock pin leaves its tie net for the clock net of a functional flop
pin = f"( {name} CLK )"
if text.count(pin) != 1:
    sys.exit(f"clocked_spare: {name} has no single clock connection")
text = text.replace(" " + pin, "", 1)
clock = re.search(r"^(\s*-\s+\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*?\s+\(\s*u_core\S+\s+CLK\s*\))", text, re.M)
if not clock:
    sys.exit("clocked_spare: no clock net of a functional flop")
text = text[:clock.end(1)] + " " + pin + text[clock.end(1):]
os.makedirs(os.path.dirname(args.out), exist_ok=True)
with open(args.out, "w") as out:
    out.write(text)

check = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_floorplan.py")
result = subprocess.run([sys.executable, check, "--def", args.out] + rest, capture_output=True, text=True)
print(result.stdout, end="")
if result.returncode == 1 and "flops are on no chain" in result.stdout:
    print(f"clocked_spare: the check rejects {name} clocked off the chains")
    sys.exit(0)
print(f"clocked_spare: the check did not reject {name} clocked off the chains")
sys.exit(1)
