#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# netlist_sim.sh: poppy run of a gate-level testbench
# ----------------------------------------------------------------------------
set -euo pipefail

files=${1:?give the file list}
top=${2:?give the testbench top}
log=${3:?give the log file}
simulator=${SIM:-poppy}

if ! command -v "$simulator" > /dev/null; then
    echo "netlist_sim: $simulator not found" >&2
    exit 2
fi

# Four-state from X. The kit's cell models run without their specify blocks.
mkdir -p "$(dirname "$log")"
"$simulator" sim --threads "${SIM_THREADS:-4}" -nospecify -f "$files" --top "$top" --seed 1 > "$log" 2>&1
