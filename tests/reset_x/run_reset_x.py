#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_reset_x.py: four-state reset check of a netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from gate_level import ROOT, SIMULATOR, fail, require, simulate  # noqa: E402

BENCH = os.path.join(ROOT, "tests", "reset_x", "reset_x_tb.v")
TEST = "reset_x"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default=SIMULATOR)
    args = parser.parse_args()

    require(TEST, [args.netlist, BENCH])
    os.makedirs(args.out, exist_ok=True)
    lines, status, seconds = simulate(TEST, args.out, [args.netlist, BENCH], "reset_x_tb", args.simulator)
    for line in lines:
        if line.startswith(("X on ", "RESET ")):
            print(line)

    # Each reset must be seen to act, and each side checked, before a pass
    acted = [line for line in lines if re.match(r"RESET (core|ahb) acted at", line)]
    counts = [line for line in lines if re.match(r"RESET checks: [1-9]\d* core, [1-9]\d* ahb, 0 with X", line)]
    if status != 0 or len(acted) != 2 or not counts or "RESET PASS" not in lines:
        fail(TEST, "simulator exit {}, log in {}".format(status, args.out))
    print("{}: PASS {:.0f} s".format(TEST, seconds))


if __name__ == "__main__":
    main()
