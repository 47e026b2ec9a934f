#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_sdc.py: hand-off constraints against the flow's
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from views import CheckError

FIGURES = [(check, group) for check in ("setup", "hold") for group in ("all", "registers", "inputs", "outputs")]
MACHINE_WORDS = re.compile(r"^\s*source\b|::env\b|at_mean_arrival|mean_clock_arrival|/opt/|/work/|/var/", re.MULTILINE)


def read_timing(path):
    name = os.path.basename(path)
    match = re.fullmatch(r"(flow|handoff)_([a-z]+)_([a-z]+)\.tsv", name)
    if not match:
        raise CheckError(f"{path}: not a timing report name")
    timing = {"mode": match.group(2), "corner": match.group(3), "slack": {}, "arrival": {}, "unmatched": []}
    with open(path) as report:
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                value = fields[3]
                timing["slack"][(fields[1], fields[2])] = None if value == "none" else float(value)
            elif fields[0] == "arrival":
                timing["arrival"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "unmatched":
                timing["unmatched"].append(fields[1])
            elif fields[0] not in ("corner", "sdc"):
                raise CheckError(f"{path}: unread line {line.strip()}")
    for figure in FIGURES:
        if figure not in timing["slack"]:
            raise CheckError(f"{path}: no {figure[0]} slack of {figure[1]}")
    return timing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--flow", nargs="+", required=True)
    parser.add_argument("--handoff", nargs="+", required=True)
    options = parser.parse_args()

    failures = []
    try:
        for path in options.sdc:
            with open(path) as sdc:
                words = sorted(set(match.group(0).strip() for match in MACHINE_WORDS.finditer(sdc.read())))
            if words:
                failures.append(f"standalone {path} still uses {' '.join(words)}")
            else:
                print(f"PASS standalone {path}")
        flow = {(t["mode"], t["corner"]): t for t in map(read_timing, options.flow)}
        handoff = {(t["mode"], t["corner"]): t for t in map(read_timing, options.handoff)}
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL input {error}")
        sys.exit(1)
    if set(flow) != set(handoff):
        print(f"FAIL input flow runs {sorted(flow)} against hand-off runs {sorted(handoff)}")
        sys.exit(1)

    tolerance = options.tolerance
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'paths':<8} {'flow':>10} {'hand-off':>10} {'difference':>10}")
    order = {"func": 0, "shift": 1, "slow": 0, "typ": 1, "fast": 2}
    for key in sorted(flow, key=lambda key: (order.get(key[0], 9), key[0], order.get(key[1], 9))):
        mode, corner = key
        for query in handoff[key]["unmatched"]:
            failures.append(f"unmatched {mode} {corner}: {query} matches nothing")

        # The flow's reference register shares part of its clock path with
        # each port register, which earns clock reconvergence credit that
        # numbers cannot give. The credit is at most the spread between early
        # and late arrival at the reference register.
        arrivals = flow[key]["arrival"]
        if not arrivals:
            failures.append(f"arrival {mode} {corner}: no clock arrival in the flow run")
            continue
        credit = max(late - early for early, late in arrivals.values())

        for check, group in FIGURES:
            before = flow[key]["slack"][(check, group)]
            after = handoff[key]["slack"][(check, group)]
            if before is None or after is None:
                if before != after:
                    failures.append(f"slack {mode} {corner} {check} {group}: {before} against {after}")
                continue
            difference = after - before
            print(f"{mode:<6} {corner:<6} {check:<6} {group:<8} {before:10.4f} {after:10.4f} {difference:+10.4f}")
            if group in ("all", "registers") and abs(difference) > tolerance:
                failures.append(f"slack {mode} {corner} {check}: worst {after:.4f} ns against {before:.4f} ns")
            elif group != "all" and not -credit - tolerance <= difference <= tolerance:
                failures.append(f"slack {mode} {corner} {check} {group}: {after:.4f} ns against {before:.4f} ns, "
                                f"outside -{credit:.4f} to +{tolerance} ns")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_sdc: {len(failures)} failed")
        sys.exit(1)
    print(f"check_sdc: worst slack within {tolerance} ns in {len(flow)} runs, no unmatched object")


if __name__ == "__main__":
    main()
