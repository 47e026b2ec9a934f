#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# kit_setup.sh: run-time IHP SG13G2 platform without 1024x64 SRAM
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
source_dir=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/ihp-sg13g2
target_dir=$root/build/platform
withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist

# Skip when the copy was made from the same kit by this same script
stamp="$source_dir $(sha256sum "${BASH_SOURCE[0]}" | cut -d' ' -f1)"
if [[ -f $target_dir/.kit_setup && $(cat "$target_dir/.kit_setup") == "$stamp" ]]; then
    echo "kit_setup: $target_dir is up to date"
    exit 0
fi

# Fresh copy beside the old one
mkdir -p "$root/build"
staging=$(mktemp -d "$root/build/platform.XXXXXX")
trap 'rm -rf "$staging"' EXIT
cp -a "$source_dir/." "$staging/"
chmod -R u+w "$staging"

# Withdrawn macro
find "$staging" -name "$withdrawn*" -print -delete

# The kit's download script still lists the withdrawn macro. Take it out so
# that a refresh of the copy can never bring the views back.
sed -i "/\"$withdrawn\"/d" "$staging/sg13g2_update.py"

# The SRAM views give A_DOUT's load limit in farads ("6.4e-14") under a
# capacitive_load_unit of 1 pF, so every read net reads as a violation. The
# limit is set to 0.064 pF, the last load of the pin's own delay tables.
sram_views=$(grep -l 'max_capacitance  : "6.4e-14"' "$staging"/lib/RM_IHPSG13_*.lib || true)
if [[ -z $sram_views ]]; then
    echo "kit_setup: no SRAM view with the A_DOUT limit in farads" >&2
    exit 1
fi
sed -i 's/max_capacitance  : "6.4e-14" ;/max_capacitance  : 0.064 ;/' $sram_views

if left=$(grep -rl "$withdrawn" "$staging"); then
    echo "kit_setup: $withdrawn still named in:" >&2
    echo "$left" >&2
    exit 1
fi

# Swap in
echo "$stamp" > "$staging/.kit_setup"
rm -rf "$target_dir"
mv "$staging" "$target_dir"
trap - EXIT
echo "kit_setup: platform ready in $target_dir"
