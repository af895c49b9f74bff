#!/usr/bin/env bash
# ==============================================================================
# views.sh : hand-off views of the block for chip integration
# ==============================================================================
# Usage: scripts/views.sh [--placement-estimate] [DATABASE]   (from the repository root)
#        VIEWS_TRIAL=1 writes views from a checkout with local changes, as a trial.
set -euo pipefail

fail() {
  echo "FAIL views: $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------
# The placement estimate is for trial runs on an unrouted database. It gives
# neither SPEF nor GDS and may not write into the hand-off folder.
parasitics=signoff
if [ "${1:-}" = "--placement-estimate" ]; then
  parasitics=placement
  shift
fi
[ "$#" -le 1 ] || fail "usage: scripts/views.sh [--placement-estimate] [DATABASE]"
database="${1:-build/flow/results/ihp-sg13g2/cce/fill/6_final.odb}"
out="${VIEWS_DIR:-build/views}"
run="${VIEWS_RUN:-build/signoff/cce}"
source_tree="${VIEWS_SOURCE:-.}"
work="$out/work"
here="$(cd "$(dirname "$0")" && pwd)"

if [ "$parasitics" = placement ] && [ "$(realpath -m "$out")" = "$(realpath -m build/views)" ]; then
  fail "a placement estimate must not go into build/views, set VIEWS_DIR"
fi

trial=""
if [ "$parasitics" = placement ]; then
  trial="placement estimate"
elif [ -n "${VIEWS_TRIAL:-}" ]; then
  trial="VIEWS_TRIAL set"
fi

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
for tool in openroad python3 git timeout awk sha256sum stat realpath; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

[ -f "$database" ] || fail "missing database $database"
database="$(realpath "$database")"
gds="${database%.odb}.gds"
def="${database%.odb}.def"
if [ "$parasitics" = signoff ]; then
  for file in "$gds" "$def"; do
    [ -s "$file" ] || fail "missing $file"
    if [ "$database" -nt "$file" ]; then
      fail "$file is older than its database"
    fi
  done
fi

platform="$FLOW_HOME/platforms/ihp-sg13g2"
wire_rc="$platform/setRC.tcl"
sram_lib="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

declare -A kit_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A sram_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
corners=(slow typ fast)
modes=(func shift mbist)

declare -A libs
for corner in "${corners[@]}"; do
  libs[$corner]="$platform/lib/sg13g2_stdcell_${kit_corner[$corner]}.lib"
  for words in 32 48 64; do
    libs[$corner]+=" $sram_lib/RM_IHPSG13_1P_256x${words}_c2_bm_bist_${sram_corner[$corner]}.lib"
  done
  for file in ${libs[$corner]}; do
    [ -f "$file" ] || fail "missing $file"
  done
done

for file in "$here/write_views.tcl" "$here/lef_antenna.py" "$here/check_views_sdc.tcl" "$here/check_abstract.py" \
            "$here/liberty_budgets.py" "$wire_rc"; do
  [ -f "$file" ] || fail "missing $file"
done
for mode in "${modes[@]}"; do
  [ -f "$source_tree/constraints/$mode.sdc" ] || fail "missing $source_tree/constraints/$mode.sdc"
done

# ------------------------------------------------------------------------------
# Sign-off run of this database
# ------------------------------------------------------------------------------
# The SPEF and the SDC of the hand-off are those that the sign-off run read,
# so the run must have judged exactly this database, GDS and constraints.
signed_hash() {
  python3 - "$run/report.json" "$1" <<'EOF'
import json, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
found = [value for key, value in inputs.items() if key == sys.argv[2] or key.endswith("/" + sys.argv[2])]
print(found[0] if len(found) == 1 else "")
EOF
}

if [ "$parasitics" = signoff ]; then
  [ -s "$run/report.json" ] || fail "missing sign-off report $run/report.json"
  [ "$(signed_hash "$(basename "$database")")" = "$(sha256sum "$database" | cut -c1-64)" ] \
    || fail "the sign-off run $run did not judge $database"
  [ "$(signed_hash "$(basename "$gds")")" = "$(sha256sum "$gds" | cut -c1-64)" ] \
    || fail "the sign-off run $run did not judge $gds"
  for mode in "${modes[@]}"; do
    [ "$(signed_hash "constraints/$mode.sdc")" = "$(sha256sum "$source_tree/constraints/$mode.sdc" | cut -c1-64)" ] \
      || fail "$source_tree/constraints/$mode.sdc is not the file that the sign-off run read"
  done
  for corner in "${corners[@]}"; do
    spef="$run/parasitics/${kit_corner[$corner]}.spef"
    [ -s "$spef" ] || fail "missing $spef"
    head -3 "$spef" | grep -q '^\*DESIGN "cce"' || fail "$spef is not a SPEF of cce"
  done
fi

# ------------------------------------------------------------------------------
# Committed state
# ------------------------------------------------------------------------------
# Hand-off views name the commits that built the database and wrote them, so
# both checkouts must match their commits. A trial records the changes instead.
declare -A commit
for tree in "$source_tree" "$here/.."; do
  tree="$(realpath "$tree")"
  if ! tip="$(git -C "$tree" rev-parse --short=7 HEAD 2> /dev/null)"; then
    [ -n "$trial" ] || fail "$tree is not a git checkout"
    commit[$tree]="unknown"
    continue
  fi
  changed="$(git -C "$tree" status --porcelain --untracked-files=no | awk '{ print $NF }' | paste -sd ' ')" \
    || fail "git status failed in $tree"
  if [ -z "$changed" ]; then
    commit[$tree]="$tip"
  elif [ -n "$trial" ]; then
    commit[$tree]="$tip with local changes to $changed"
  else
    fail "$tree has local changes to tracked files: $changed. Commit them, or set VIEWS_TRIAL=1 for a trial that is not for hand-off"
  fi
done
built_by="${commit[$(realpath "$source_tree")]}"
written_by="${commit[$(realpath "$here/..")]}"

rm -rf "$out"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Constraints of the model sessions
# ------------------------------------------------------------------------------
# The models are timed without set_driving_cell, because write_timing_model
# would fold the delay of the clock port's driver into every arc. The removed
# lines are read again before the reference pins are chosen.
for mode in "${modes[@]}"; do
  awk -v drivers="$work/${mode}_drivers.sdc" '
    /^[[:space:]]*set_driving_cell/ || continued {
      if (!continued) removed++
      continued = /\\$/
      print > drivers
      next
    }
    { print }
    END { if (!removed) exit 1 }' "$source_tree/constraints/$mode.sdc" > "$work/${mode}_model.sdc" \
    || fail "no set_driving_cell removed from the $mode constraints"
done

# ------------------------------------------------------------------------------
# OpenROAD sessions
# ------------------------------------------------------------------------------
# Every mode and corner gets a session of its own with only its Liberty and
# SPEF loaded. With several corners in one session the fast model took the
# slow cell delays and hid the hold misses.
session() {
  local mode="$1" part="$2" name="$1${2:+_$2}" start="$SECONDS" spef="" corner_name="" corner_libs=""
  local log="$work/$name.log"
  if [ -n "$part" ]; then
    spef="$run/parasitics/${kit_corner[$part]}.spef"
    corner_name="${kit_corner[$part]}"
    corner_libs="${libs[$part]}"
  fi
  VIEWS_DATABASE="$database" VIEWS_PART="${part:-$mode}" VIEWS_OUT="$out" VIEWS_MODE="$mode" \
    VIEWS_CORNER="$corner_name" VIEWS_LIBS="$corner_libs" \
    VIEWS_SDC="$work/${mode}_model.sdc" VIEWS_DRIVERS="$work/${mode}_drivers.sdc" \
    VIEWS_CONSTRAINTS="$source_tree/constraints/$mode.sdc" \
    VIEWS_PARASITICS="$parasitics" VIEWS_SPEF="$spef" VIEWS_RC="$wire_rc" \
    timeout 1800 openroad -no_splash -exit "$here/write_views.tcl" > "$log" 2>&1 \
    || { tail -5 "$log"; fail "$name session failed, see $log"; }
  if grep -q -E "^Error|\[ERROR" "$log"; then
    grep -E "^Error|\[ERROR" "$log" | head -5
    fail "$name session logged an error, see $log"
  fi
  if grep -q -E "\[WARNING STA-[0-9]+\] .*(not found|no valid objects)" "$log"; then
    grep -E "\[WARNING STA-[0-9]+\] .*(not found|no valid objects)" "$log" | head -5
    fail "$name session read a constraint that matches nothing, see $log"
  fi
  echo "$name: $((SECONDS - start)) s"
}

session abstract ""

# Antenna areas of the abstract
# The Tcl binding of odb returns no antenna areas, so this step runs in
# OpenROAD's Python.
timeout 600 openroad -no_splash -python -exit "$here/lef_antenna.py" \
  --database "$database" --lef "$work/cce_obstructed.lef" --out "$out/cce.lef" \
  > "$work/antenna.log" 2>&1 || { cat "$work/antenna.log"; fail "antenna areas of the abstract failed"; }
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    session "$mode" "$corner"
  done
done

{
  printf "%-5s %-6s %-9s %s\n" Mode Corner Clock "Mean arrival (ns)"
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      [ -s "$work/arrival_${mode}_$corner.txt" ] || fail "no clock arrival from the $mode $corner session"
      cat "$work/arrival_${mode}_$corner.txt"
    done
  done
} > "$out/cce_clocks.txt"

# The reference pin of each delivered SDC must be the register that the
# sign-off run's own at_mean_arrival chose in that mode and corner.
if [ "$parasitics" = signoff ]; then
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      facts="$run/timing/$mode/${kit_corner[$corner]}/sta.tsv"
      [ -s "$facts" ] || fail "missing $facts"
      signed="$(awk -F '\t' '$1 == "nearest" { split($2, key, ","); print key[1], substr($2, length(key[1]) + 2) }' "$facts" | sort)"
      [ -n "$signed" ] || fail "$facts names no reference pin"
      [ "$signed" = "$(sort "$work/reference_${mode}_$corner.txt")" ] \
        || fail "the reference pins of cce_${mode}_$corner.sdc are not those of the sign-off run ($facts)"
    done
  done
fi

if [ "$parasitics" = signoff ]; then
  cp "$gds" "$out/cce.gds"
  for corner in "${corners[@]}"; do
    cp "$run/parasitics/${kit_corner[$corner]}.spef" "$out/cce_$corner.spef"
  done
fi

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
views=(cce.lef cce.v cce_physical.v cce_clocks.txt)
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    views+=("cce_${mode}_$corner.sdc" "cce_${mode}_$corner.lib" "cce_${mode}_${corner}_min.lib")
  done
done
if [ "$parasitics" = signoff ]; then
  views+=(cce.gds)
  for corner in "${corners[@]}"; do
    views+=("cce_$corner.spef")
  done
fi

for view in "${views[@]}"; do
  [ -s "$out/$view" ] || fail "missing or empty $out/$view"
done

# Every model must carry the clock tree arcs of clk, a setup and a hold arc on
# the listed inputs of its mode, a clock-to-output arc on one output, and the
# operating point of its corner.
declare -A voltage=([slow]=1.08 [typ]=1.2 [fast]=1.32)
declare -A temperature=([slow]=125 [typ]=25 [fast]=-40)
declare -A arc_input=([func]="pix_in_valid mbist_en" [shift]="scan_in[0]" [mbist]="pix_in_valid mbist_en")
declare -A arc_input_clock=([func]=clk [shift]=ring_clk [mbist]=clk)
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    for lib in "$out/cce_${mode}_$corner.lib" "$out/cce_${mode}_${corner}_min.lib"; do
      awk -v voltage="${voltage[$corner]}" -v temperature="${temperature[$corner]}" \
          -v input="${arc_input[$mode]}" -v input_clock="${arc_input_clock[$mode]}" '
        BEGIN {
          count = split(input, list, " ")
          for (i = 1; i <= count; i++) inputs[list[i]] = 1
        }
        /^[[:space:]]*nom_voltage[[:space:]]*:/     { nom_voltage = $3 + 0 }
        /^[[:space:]]*nom_temperature[[:space:]]*:/ { nom_temperature = $3 + 0 }
        /^[[:space:]]*pin[[:space:]]*\(/ {
          pin = $0
          sub(/^[^(]*\([[:space:]]*"?/, "", pin)
          sub(/"?[[:space:]]*\).*$/, "", pin)
          pin_depth = depth
        }
        pin != "" && /^[[:space:]]*timing[[:space:]]*\(/ {
          arc = 1; arc_depth = depth; related = ""; type = ""
        }
        arc && /related_pin[[:space:]]*:/ { related = $3; gsub(/[";]/, "", related) }
        arc && /timing_type[[:space:]]*:/ { type = $3; gsub(/;/, "", type) }
        {
          depth += gsub(/\{/, "{") - gsub(/\}/, "}")
          if (arc && depth <= arc_depth) {
            arc = 0
            if (pin == "clk" && type ~ /clock_tree_path/) clock_tree++
            if (pin in inputs && related == input_clock && type == "setup_rising") setup[pin]++
            if (pin in inputs && related == input_clock && type == "hold_rising") hold[pin]++
            if (pin == "pix_out_valid" && related == "clk" && type == "rising_edge") output++
          }
          if (pin != "" && depth <= pin_depth) pin = ""
        }
        END {
          if (!clock_tree) print "no clock tree arc on clk"
          arcs = 1
          for (pin in inputs) {
            if (!setup[pin] || !hold[pin]) {
              print "no setup or hold arc from " input_clock " on " pin
              arcs = 0
            }
          }
          if (!output) print "no clock-to-output arc from clk on pix_out_valid"
          if (nom_voltage != voltage || nom_temperature != temperature)
            print "operating point " nom_voltage " V " nom_temperature " C"
          exit !(clock_tree && arcs && output && nom_voltage == voltage && nom_temperature == temperature)
        }' "$lib" || fail "$lib is not a complete $mode model at the $corner corner"
    done
  done
done

# ------------------------------------------------------------------------------
# Delivered constraints on the views alone
# ------------------------------------------------------------------------------
# A fresh session a mode and corner reads only the netlist, the SPEF and the
# kit's views, so that the SDC is seen to stand alone.
checks=0
if [ "$parasitics" = signoff ]; then
  lef="$platform/lef"
  sram_lef="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
  lefs="$lef/sg13g2_tech.lef $lef/sg13g2_stdcell.lef"
  for words in 32 48 64; do
    lefs+=" $sram_lef/RM_IHPSG13_1P_256x${words}_c2_bm_bist.lef"
  done
  {
    echo "Delivered constraints timed on cce.v, cce_CORNER.spef and the kit's Liberty (ns)"
    echo
    printf "%-5s %-16s  %8s %8s  %8s %8s  %s\n" Mode Corner Setup Sign-off Hold Sign-off Result
  } > "$out/constraints.rpt"
  for mode in "${modes[@]}"; do
    for corner in "${corners[@]}"; do
      log="$work/check_${mode}_$corner.log"
      start="$SECONDS"
      CHECK_MODE="$mode" CHECK_CORNER="${kit_corner[$corner]}" CHECK_LEFS="$lefs" \
        CHECK_LIBS="${libs[$corner]}" CHECK_NETLIST="$out/cce.v" CHECK_SPEF="$out/cce_$corner.spef" \
        CHECK_SDC="$out/cce_${mode}_$corner.sdc" CHECK_REPORT="$run/report.json" \
        timeout 1800 openroad -no_splash -exit "$here/check_views_sdc.tcl" > "$log" 2>&1 \
        || checks=1
      if grep -q "^RESULT .* pass$" "$log" && ! grep -q -E "^(FAULT|Error)|\[ERROR" "$log"; then
        sed -n 's/^RESULT //p' "$log" >> "$out/constraints.rpt"
      else
        checks=1
        { sed -n 's/^RESULT //p' "$log"; grep -E "^(FAULT|Error)|\[ERROR" "$log" | sed 's/^/  /'; } >> "$out/constraints.rpt"
        grep -q "^RESULT " "$log" || echo "$mode $corner: no result, see $log" >> "$out/constraints.rpt"
      fi
      echo "check $mode $corner: $((SECONDS - start)) s"
    done
  done
  echo >> "$out/constraints.rpt"
  if [ "$checks" -eq 0 ]; then
    echo "PASS constraints" >> "$out/constraints.rpt"
  else
    echo "FAIL constraints" >> "$out/constraints.rpt"
  fi
  cat "$out/constraints.rpt"
  views+=(constraints.rpt)
fi

# ------------------------------------------------------------------------------
# Abstract, port budgets and power
# ------------------------------------------------------------------------------
if [ "$parasitics" = signoff ]; then
  python3 "$here/check_abstract.py" --lef "$out/cce.lef" --def "$def" --netlist "$out/cce.v" \
    --cell-lef "$lef/sg13g2_stdcell.lef" \
    $(for words in 32 48 64; do echo "--cell-lef $sram_lef/RM_IHPSG13_1P_256x${words}_c2_bm_bist.lef"; done) \
    > "$out/abstract.rpt" 2>&1 || checks=1
  cat "$out/abstract.rpt"
  budget_models=()
  for mode in "${modes[@]}"; do
    budget_models+=(--sdc "$mode=$source_tree/constraints/$mode.sdc")
    for corner in "${corners[@]}"; do
      budget_models+=(--lib "$mode:$corner=$out/cce_${mode}_$corner.lib")
      budget_models+=(--min-lib "$mode:$corner=$out/cce_${mode}_${corner}_min.lib")
    done
  done
  python3 "$here/liberty_budgets.py" --arrival "$out/cce_clocks.txt" --netlist "$out/cce.v" \
    "${budget_models[@]}" > "$out/budgets.rpt" 2>&1 || checks=1
  cat "$out/budgets.rpt"
  views+=(abstract.rpt budgets.rpt)

  # Power report
  # The report is delivered with a miss that stands in signoff/pending, but
  # never when the script stopped early or left a rail without its taps.
  python3 "$here/ir_em.py" --run "$run" --def "$def" --out "$out/cce_power.rpt" \
    --tech-lef "$lef/sg13g2_tech.lef" --lef "$lef/sg13g2_stdcell.lef" \
    $(for words in 32 48 64; do echo "--lef $sram_lef/RM_IHPSG13_1P_256x${words}_c2_bm_bist.lef"; done) \
    || { tail -1 "$out/cce_power.rpt" | grep -qx FAIL && grep -q "^own:ir-em " "$here/../signoff/pending"; } \
    || checks=1
  if grep -q -E "^(ERROR|No pin of)" "$out/cce_power.rpt" \
     || [ "$(grep -c "^Supply taps, " "$out/cce_power.rpt")" -ne 2 ]; then
    echo "the power report has errors or lacks a tap table"
    checks=1
  fi
  views+=(cce_power.rpt)
else
  echo "Constraints, abstract, port budgets and power are not checked on a placement estimate"
fi

# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------
{
  if [ -n "$trial" ]; then
    echo "Trial views of cce, not for hand-off ($trial)"
    echo
    echo "These views were written as a trial. They may come from a checkout with"
    echo "local changes or from estimated parasitics, and must not be handed off."
  else
    echo "Hand-off views of cce"
  fi
  echo
  printf "%-12s %s\n" Database "$database"
  printf "%-12s %s\n" Size "$(stat -c %s "$database") bytes"
  printf "%-12s %s\n" sha256 "$(sha256sum "$database" | cut -c1-64)"
  printf "%-12s %s\n" "Built by" "commit $built_by ($(realpath "$source_tree"))"
  printf "%-12s %s\n" "Written by" "commit $written_by"
  if [ "$parasitics" = signoff ]; then
    printf "%-12s %s\n" "Sign-off" "$(realpath "$run"), verdict $(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$run/report.json")"
    printf "%-12s %s\n" Parasitics "the sign-off run's SPEF of each corner, one extraction rule set"
  else
    printf "%-12s %s\n" Parasitics "placement estimate, not for hand-off"
  fi
  printf "%-12s %s\n" Models "cce_MODE_CORNER.lib for read_liberty -max, cce_MODE_CORNER_min.lib for -min"
  echo
  printf "%-24s %12s  %s\n" File Bytes sha256
  for view in "${views[@]}"; do
    printf "%-24s %12s  %s\n" "$view" "$(stat -c %s "$out/$view")" "$(sha256sum "$out/$view" | cut -c1-64)"
  done
} > "$out/views.txt"
[ -s "$out/views.txt" ] || fail "missing manifest"

cat "$out/views.txt"
[ "$checks" -eq 0 ] || fail "the constraints, the abstract, the port budgets or the power report failed, see $out"
if [ -n "$trial" ]; then
  echo "PASS views (trial, not for hand-off): ${#views[@]} views of $database in $out, $SECONDS s"
else
  echo "PASS views: ${#views[@]} views of $database in $out, $SECONDS s"
fi
