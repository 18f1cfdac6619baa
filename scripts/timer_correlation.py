#!/usr/bin/env python3
import pathlib
import sys

STEPS = [("flow_func", "the flow's session and extraction"),
         ("settings", "one corner a session, func.sdc as it stands"),
         ("library", "the platform's standard-cell Liberty"),
         ("pads", "no capacitance on the port nets"),
         ("typical", "sign-off's typical extraction"),
         ("signoff_func", "sign-off's corner extraction")]


def read(paths):
    found = {}
    for path in paths:
        lines = [line.split() for line in pathlib.Path(path).read_text().splitlines() if line.startswith("correlation ")]
        if not lines:
            print(f"correlation: {path} ends without a result")
            return None
        for fields in lines:
            name, corner = fields[1], fields[2]
            # one-corner sessions carry their corner in the name as well
            name = name.removesuffix("_" + corner)
            found[(name, corner)] = {"setup": float(fields[4]), "hold": float(fields[6]),
                                     "setup_at": fields[8], "hold_at": fields[10]}
    return found


def main():
    found = read(sys.argv[1:])
    if found is None:
        return 1

    print(f"{'mode':<6} {'corner':<6} {'flow setup':>11} {'sign-off':>9} {'diff':>8}   "
          f"{'flow hold':>10} {'sign-off':>9} {'diff':>8}")
    for mode in ("func", "shift", "bist"):
        for corner in ("slow", "fast"):
            flow, signoff = found.get((f"flow_{mode}", corner)), found.get((f"signoff_{mode}", corner))
            if not flow or not signoff:
                print(f"correlation: no result for {mode} at {corner}")
                return 1
            print(f"{mode:<6} {corner:<6} {flow['setup']:>+11.3f} {signoff['setup']:>+9.3f} "
                  f"{(flow['setup'] - signoff['setup']) * 1000:>+6.0f}ps   {flow['hold']:>+10.3f} {signoff['hold']:>+9.3f} "
                  f"{(flow['hold'] - signoff['hold']) * 1000:>+6.0f}ps")

    print()
    print(f"{'func, step':<48} {'slow setup':>10} {'fast hold':>10}  worst ends")
    for name, label in STEPS:
        slow, fast = found.get((name, "slow")), found.get((name, "fast"))
        if not slow or not fast:
            print(f"correlation: no result for {name}")
            return 1
        print(f"{label:<48} {slow['setup']:>+10.3f} {fast['hold']:>+10.3f}  {slow['setup_at']}, {fast['hold_at']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
