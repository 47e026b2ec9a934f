#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_candidates.sh: testbench runs at other CANDIDATES values
# ----------------------------------------------------------------------------
# The testbench may not override parameters, so each value gets a copy of the
# RTL with its default changed, and the runs compare it with the expected
# frames of that value, or of EXPECT_VALUE where that is set (self-test).
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
out=${1:?give the output folder}
shift
values=("$@")
[[ ${#values[@]} -gt 0 ]] || values=(12 13)

sram_model=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=$(python3 -c "import json; print(' '.join(p.split('=',1)[1] for p in json.load(open('$root/design.json'))['bench']['plusargs']))")
failures=0

for value in "${values[@]}"; do
    work=$out/c$value
    rm -rf "$work"
    mkdir -p "$work/rtl"
    cp "$root"/rtl/*.v "$work/rtl/"
    sed -i "s/parameter integer CANDIDATES = 24/parameter integer CANDIDATES = $value/" "$work/rtl/drizzly_ptd.v"
    grep -q "CANDIDATES = $value" "$work/rtl/drizzly_ptd.v" || { echo "candidates: default not found in drizzly_ptd.v"; exit 1; }

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        -DFUNCTIONAL -j 4 --Mdir "$work/obj" --top-module drizzly_ptd_tb \
        "$root/tests/candidates/clock_gate_cell.v" "$root/tests/candidates/tie_cells.v" \
        "$sram_model/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$sram_model/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$work"/rtl/*.v "$root/tb/drizzly_ptd_tb.sv" > "$work/build.log" 2>&1 \
        || { echo "candidates: CANDIDATES $value does not build, see $work/build.log"; exit 1; }

    for run in $runs; do
        log=$work/$run.log
        (cd "$root" && "$work/obj/Vdrizzly_ptd_tb" "+test=$run" "+candidates=${EXPECT_VALUE:-$value}" +period_ns=7.861) > "$log" 2>&1 || true
        if [[ $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1) == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
            echo "candidates: CANDIDATES $value $run PASS"
        else
            echo "candidates: CANDIDATES $value $run FAIL, see $log"
            failures=$((failures + 1))
        fi
    done
done

if [[ $failures -gt 0 ]]; then
    echo "candidates: FAIL ($failures runs)"
    exit 1
fi
echo "candidates: PASS"
