#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_scan_shift.py: scan shift simulation of a stitched netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from gate_level import ROOT, SIMULATOR, fail, require, simulate  # noqa: E402

BENCH = os.path.join(ROOT, "tests", "scan_shift", "scan_shift_tb.v")
CHAINS = 16
TEST = "scan_shift"


def read_chains(path):
    lengths = {}
    flops = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                lengths[int(words[1])] = int(words[3])
            elif words[0] == "flop":
                flops[int(words[1])] = flops.get(int(words[1]), 0) + 1
    for chain in range(CHAINS):
        if chain not in lengths:
            fail(TEST, "{}: no line for chain {}".format(path, chain))
        if flops.get(chain, 0) != lengths[chain]:
            fail(TEST, "{}: chain {} lists {} flops for length {}".format(
                path, chain, flops.get(chain, 0), lengths[chain]))
    if len(lengths) != CHAINS:
        fail(TEST, "{}: {} chains, expected {}".format(path, len(lengths), CHAINS))
    return [lengths[chain] for chain in range(CHAINS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default=SIMULATOR)
    args = parser.parse_args()

    require(TEST, [args.netlist, args.chains, BENCH])
    lengths = read_chains(args.chains)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "scan_lengths.vh"), "w") as header:
        header.write("function integer length_of(input integer chain);\n  case (chain)\n")
        for chain, length in enumerate(lengths):
            header.write("    {}: length_of = {};\n".format(chain, length))
        header.write("    default: length_of = 0;\n  endcase\nendfunction\n")

    lines, status, seconds = simulate(TEST, args.out, [args.netlist, BENCH], "scan_shift_tb", args.simulator)
    for line in lines:
        if line.startswith("chain ") or "broken" in line:
            print(line)
    passed = 0
    for chain, length in enumerate(lengths):
        if "SCAN chain {} length {} ok".format(chain, length) in lines:
            passed += 1
        else:
            print("{}: chain {} (length {}) not passed".format(TEST, chain, length))
    summary = [line for line in lines if re.match(r"SCAN PASS \d+ chains", line)]
    if status != 0 or passed != CHAINS or not summary:
        fail(TEST, "{} of {} chains passed, simulator exit {}, log in {}".format(passed, CHAINS, status, args.out))
    print("{}: PASS {} chains, {} flops, longest {}, {:.0f} s".format(
        TEST, CHAINS, sum(lengths), max(lengths), seconds))


if __name__ == "__main__":
    main()
