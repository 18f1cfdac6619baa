#!/usr/bin/env python3
"""Write the patched copy's design JSON with its paths taken from the project's root."""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="patched copy of the release tree, relative to the root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    copy = Path(args.copy)
    design = json.loads((copy / "design.json").read_text())
    bench = design["bench"]
    flow = design["flow"]
    missing = []

    def moved(path):
        if not (copy / path).exists():
            missing.append(path)
        return str(copy / path)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    for key in ("spec", "model"):
        if design[key] is not None:
            design[key] = moved(design[key])
    flow["config"] = moved(flow["config"])
    flow["sdc"] = [moved(path) for path in flow["sdc"]]

    # The bench opens its data by paths from the root, where it runs, so the
    # data folders stay the root's.
    for path in bench["data"]:
        if not Path(path).exists():
            missing.append(path)

    if missing:
        print(f"patch_design: not in {copy}: {' '.join(missing)}", file=sys.stderr)
        return 1
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
