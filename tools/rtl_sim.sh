#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# rtl_sim.sh: poppy run of the RTL testbench
# ----------------------------------------------------------------------------
set -euo pipefail

files=${1:?give the file list}
top=${2:?give the testbench top}
log=${3:?give the log file}
shift 3
simulator=${SIM:-poppy}

if ! command -v "$simulator" > /dev/null; then
    echo "rtl_sim: $simulator not found" >&2
    exit 2
fi

# Four-state from X, plusargs passed on. The SRAM model runs without its
# specify block, whose hold checks only fire on zero-delay RTL edges.
mkdir -p "$(dirname "$log")"
"$simulator" sim --threads "${SIM_THREADS:-2}" -nospecify -f "$files" --top "$top" --seed 1 "$@" > "$log" 2>&1
