#!/usr/bin/env bash
# ==============================================================================
# frac_trial.sh : trial synthesis at one lattice fraction width
# ==============================================================================
# Usage: scripts/frac_trial.sh BITS   (from the repository root)
set -euo pipefail

bits="$1"
root="$(pwd)"
trial="$root/build/frac_trial/$bits"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"

rm -rf "$trial"
mkdir -p "$trial"
cp -r rtl "$trial/"
cp design.json "$trial/"
sed -i -E "s/(LATTICE_FRAC_BITS *= *)[0-9]+/\1$bits/" "$trial/rtl/cce_pkg.sv"
grep -q "LATTICE_FRAC_BITS = $bits;" "$trial/rtl/cce_pkg.sv"

make --no-print-directory -C "$flow_home" \
  DESIGN_CONFIG="$root/flow/config.mk" \
  DESIGN_JSON="$trial/design.json" \
  WORK_HOME="$trial/work" \
  NUM_CORES=1 synth > "$trial/synth.log" 2>&1

stat="$trial/work/reports/ihp-sg13g2/cce/base/synth_stat.txt"
awk -v bits="$bits" '/ cells$/ { total = $1 }
     /sg13g2_buf_|sg13g2_tie|RM_IHPSG13_/ { aside += $1 }
     /Chip area/ { area = $NF }
     END { if (total == "") exit 1
           printf "LATTICE_FRAC_BITS %d: %d cells (buffers, ties and macros aside), %d total, area %.0f um2\n",
                  bits, total - aside, total, area }' "$stat"
