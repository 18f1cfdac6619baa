#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib


def read_config(path):
    config = tomllib.load(open(path, "rb"))
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    configs = [config]
    for include in includes:
        configs += read_config(include)
    return configs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("item", choices=("design", "files", "runs", "defines"))
    args = parser.parse_args()

    configs = read_config(args.config)
    design_file = next(config["design"] for config in configs if "design" in config)
    design = json.load(open(design_file))
    bench = design["bench"]

    # the design's defines reach the bench too, and the bench's own are added
    defines = {**design.get("defines", {}), **bench.get("defines", {})}
    runs = bench["plusargs"] + [run for config in configs for extra in config.get("extra_bench", [])
                                for run in extra["plusargs"]]
    answers = {
        "design": design_file,
        "files": " ".join(bench["files"]),
        "runs": "\n".join(runs),
        "defines": " ".join(f"+define+{name}={value}" for name, value in defines.items()),
    }
    print(answers[args.item])
    return 0


if __name__ == "__main__":
    sys.exit(main())
