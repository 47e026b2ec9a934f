#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equiv.sh: eqcheck of a drizzly_ptd netlist against the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

netlist=${1:?give the netlist}
work=${2:-build/equiv}
stages=${3:-$(dirname "$netlist")/stages}

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
platform=$(realpath "${PLATFORM_DIR:-$root/build/platform}")
stdcell_lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib=$platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
if [[ -n ${RTL_FILES:-} ]]; then
    read -r -a rtl_files <<< "$RTL_FILES"
else
    rtl_files=("$root"/rtl/*.v)
fi

# eqcheck refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with every input one level down.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/drizzly_ptd.v"
if [[ -d $stages ]]; then
    cp -r "$stages" "$work/in/stages"
fi

# Reference
parameters=()
if [[ -n ${CANDIDATES:-} ]]; then
    parameters=(-G "CANDIDATES=$CANDIDATES")
fi
"${SYNTH:-gatesyn}" ref --top drizzly_ptd --lib "$stdcell_lib" --lib "$sram_lib" "${parameters[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl_files[@]}"

# An x written in the RTL may take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

hints=""
if [[ -d $work/in/stages ]]; then
    hints="hints: ['in/stages']"
fi

# Job: both clocks are listed, so the pulse rule is off and crossings are
# left to the sign-off's crossing check. Scan stays out of the comparison.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/drizzly_ptd.v', 'in/ref.v.boxes']
verilog_design1_top: 'drizzly_ptd'
verilog_design2_top: 'drizzly_ptd'
liberty_files: ['$stdcell_lib', '$sram_lib']
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'hclk']
control_rule: off
constants: {scan_en: 0}
$hints
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_WALL_S:-3600}
EOF

cd "$work"
"${EQ:-eqcheck}" --config job.yaml
