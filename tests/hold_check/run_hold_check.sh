#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_hold_check.sh: bench runs with the hold-copy mask check
# ----------------------------------------------------------------------------
# The check names signals inside the design, so it cannot run in the sign-off
# bench, on netlists or on the flattened mutants. This builds the RTL of
# RTL_DIR (rtl/ when not given) with it and runs every run of design.json.
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
out=${1:?give the output folder}
rtl=${2:-$root/rtl}
sram_model=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
runs=$(python3 -c "import json; print(' '.join(p.split('=',1)[1] for p in json.load(open('$root/design.json'))['bench']['plusargs']))")
failures=0

mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -DFUNCTIONAL -DHOLD_COPY_CHECK -j 4 --Mdir "$out/obj" --top-module drizzly_ptd_tb \
    "$root/tests/candidates/clock_gate_cell.v" "$root/tests/candidates/tie_cells.v" \
    "$sram_model/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_model/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$rtl"/*.v "$root/tb/drizzly_ptd_tb.sv" > "$out/build.log" 2>&1 \
    || { echo "hold_check: the bench does not build, see $out/build.log"; exit 1; }

for run in $runs; do
    log=$out/$run.log
    (cd "$root" && "$out/obj/Vdrizzly_ptd_tb" "+test=$run" +period_ns=7.861) > "$log" 2>&1 || true
    loads=$(sed -n 's/^hold-copy loads checked //p' "$log")
    if [[ $(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1) == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
        echo "hold_check: $run PASS (${loads:-no} loads checked)"
    else
        echo "hold_check: $run FAIL, see $log"
        failures=$((failures + 1))
    fi
done

if [[ $failures -gt 0 ]]; then
    echo "hold_check: FAIL ($failures runs)"
    exit 1
fi
echo "hold_check: PASS"
