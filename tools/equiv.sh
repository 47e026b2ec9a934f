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
# REMOVE_PORTS names outputs that the layout drives and the RTL ties off,
# such as the stitched scan outputs: they become wires in a copy of the
# netlist and leave the reference
remove_ports=()
if [[ -n ${REMOVE_PORTS:-} ]]; then
    read -r -a removed <<< "$REMOVE_PORTS"
    python3 - "$netlist" "$work/in/drizzly_ptd.v" "${removed[@]}" <<'PY'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    declaration = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', re.M)
    text, found = declaration.subn(r'\1wire\2' + port + ';', text, count=1)
    if found != 1:
        sys.exit(f'equiv.sh: no output declaration of {port} in {source}')
    header = re.compile(r'(module\s+drizzly_ptd\s*\()(.*?)(\)\s*;)', re.S)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(',')]
    if port not in names:
        sys.exit(f'equiv.sh: {port} is not in the port list of {source}')
    names.remove(port)
    text = text[:match.start(2)] + ', '.join(names) + text[match.end(2):]
open(target, 'w').write(text)
PY
    for port in "${removed[@]}"; do
        remove_ports+=(--remove-port "$port")
    done
else
    cp "$netlist" "$work/in/drizzly_ptd.v"
fi
if [[ -d $stages ]]; then
    cp -r "$stages" "$work/in/stages"
fi

# Reference
parameters=()
if [[ -n ${CANDIDATES:-} ]]; then
    parameters=(-G "CANDIDATES=$CANDIDATES")
fi
"${SYNTH:-gatesyn}" ref --top drizzly_ptd --lib "$stdcell_lib" --lib "$sram_lib" "${parameters[@]}" "${remove_ports[@]}" \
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
