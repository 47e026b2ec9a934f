#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_limits.py: counter-limit runs in the simulator
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from gate_level import ROOT, kit_models, require  # noqa: E402

TEST = "limits"
SIMULATOR = os.path.join(ROOT, "tools", "rtl_sim.sh")
BENCH = os.path.join(ROOT, "tb", "drizzly_ptd_tb.sv")
GENERATOR = os.path.join(ROOT, "tests", "gen_cases.py")
CASES = os.path.join(ROOT, "tests", "cases")
PERIOD_NS = "7.861"

# each run and the register whose limit it reaches (FRAME_ERRORS, FRAMES)
RUNS = {"error_limit": "0000c", "frame_limit": "00008"}


def rtl_files():
    return sorted(os.path.join(ROOT, "rtl", name) for name in os.listdir(os.path.join(ROOT, "rtl"))
                  if name.endswith(".v"))


def run_bench(out_dir, file_list, run, cases):
    """Exit code, log lines and seconds of one run."""
    log = os.path.join(out_dir, "{}.{}.log".format(run, os.path.basename(cases)))
    if os.path.exists(log):
        os.remove(log)
    start = time.time()
    result = subprocess.run([SIMULATOR, file_list, "drizzly_ptd_tb", log, "+test=" + run,
                             "+cases=" + cases, "+period_ns=" + PERIOD_NS], cwd=ROOT)
    seconds = time.time() - start
    if not os.path.isfile(log):
        return None, [], seconds, log
    with open(log) as text:
        return result.returncode, text.read().splitlines(), seconds, log


def verdict(code, lines):
    marks = [line for line in lines if re.match(r"^BENCH (PASS|FAIL)$", line)]
    return code == 0 and marks and marks[-1] == "BENCH PASS" and "BENCH FAIL" not in marks


def main():
    parser = argparse.ArgumentParser(description="Run the counter-limit runs in the simulator.")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--plant", help="also run against the cases of this wrong counter model,"
                        " which every run must fail on its own register")
    args = parser.parse_args()

    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    require(TEST, kit_models() + rtl_files() + [BENCH, SIMULATOR])
    file_list = os.path.join(out_dir, "files.f")
    with open(file_list, "w") as files:
        for path in kit_models() + rtl_files() + [BENCH]:
            files.write(path + "\n")

    case_sets = [CASES]
    if args.plant:
        planted = os.path.join(out_dir, "planted")
        subprocess.run([sys.executable, GENERATOR, "--plant", args.plant, "--out", planted]
                       + list(RUNS), check=True, stdout=subprocess.DEVNULL)
        case_sets.append(planted)

    failures = 0
    for run, register in RUNS.items():
        for cases in case_sets:
            code, lines, seconds, log = run_bench(out_dir, file_list, run, cases)
            name = "{} {}".format(run, "planted" if cases != CASES else "cases")
            if code is None:
                print("LIMIT {} FAIL: the simulator wrote no log".format(name))
                failures += 1
                continue
            mismatches = [line for line in lines if line.startswith("MISMATCH")]
            frames = [line for line in lines if line.startswith("frames checked")]
            summary = "{:.1f} s, {}".format(seconds, frames[-1] if frames else "no frames")

            if cases == CASES:
                if verdict(code, lines):
                    print("LIMIT {} PASS: {}".format(name, summary))
                else:
                    print("LIMIT {} FAIL: {}, see {}".format(
                        name, mismatches[0] if mismatches else "no BENCH PASS", log))
                    failures += 1
                continue

            # a planted run must fail, and only on reads of its own register
            own = "read of {}:".format(register)
            others = [line for line in mismatches if own not in line]
            if verdict(code, lines) or not mismatches:
                print("LIMIT {} NOT CAUGHT: {}".format(name, summary))
                failures += 1
            elif others:
                print("LIMIT {} FAIL: other mismatch {}, see {}".format(name, others[0], log))
                failures += 1
            else:
                print("LIMIT {} CAUGHT: {} mismatches, first {}".format(
                    name, len(mismatches), mismatches[0]))

    print("limits: {}".format("PASS" if failures == 0 else "FAIL ({})".format(failures)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
