#!/usr/bin/env bash
# ==============================================================================
# xcheck.sh : four-state reset check of the RTL in Icarus
# ==============================================================================
# Usage: scripts/xcheck.sh [PLUSARG ...]   (from the repository root)
set -euo pipefail

out="${XCHECK_DIR:-build/xcheck}"
cycles=400

fail() {
  echo "FAIL xcheck: $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

stdcell="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"
macros="RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist"

models=("$stdcell/verilog/sg13g2_stdcell.v" "$stdcell/verilog/sg13g2_udp.v"
        "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
liberty=("$stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
  models+=("$sram/verilog/$macro.v")
  liberty+=("$sram/lib/${macro}_slow_1p08V_125C.lib")
done

bench=tb/cce_xcheck_tb.sv
for file in design.json "$bench" "${models[@]}" "${liberty[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
  || fail "design.json has no file list"
[ "${#sources[@]}" -gt 0 ] || fail "design.json has no file list"
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Modules that Icarus cannot read
# ------------------------------------------------------------------------------
# Icarus 13 accepts a variable index only in the last dimension of a packed
# array, and no flag lifts that. These modules index an outer dimension
# (capture[select][...] and upper[carry][...]), so Yosys elaborates each one
# alone and writes it as plain Verilog. Its processes become multiplexers,
# which are more pessimistic about X than the if statements they replace.
converted="cce_lattice cce_dither"

compiled=()
for file in "${sources[@]}"; do
  module="$(basename "$file" .sv)"
  [[ " $converted " == *" $module "* ]] || compiled+=("$file")
done

for module in $converted; do
  [ -f "rtl/$module.sv" ] || fail "missing rtl/$module.sv"
  {
    for view in "${liberty[@]}"; do
      echo "read_liberty -lib $view"
    done
    echo "read_slang ${sources[*]} --top $module"
    echo "hierarchy -top $module"
    echo "proc"
    echo "write_verilog -noattr $out/$module.v"
  } > "$out/$module.ys"
  timeout 300 yosys -q -l "$out/$module.yosys.log" "$out/$module.ys" > /dev/null 2>&1 \
    || fail "Yosys could not convert $module, see $out/$module.yosys.log"
  grep -q "^module $module(" "$out/$module.v" || fail "no module $module in $out/$module.v"
  compiled+=("$out/$module.v")
done

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------
timeout 300 iverilog -g2012 -DFUNCTIONAL -s cce_xcheck_tb -o "$out/xcheck.vvp" \
  "$bench" "${compiled[@]}" "${models[@]}" > "$out/compile.log" 2>&1 \
  || { grep -v "sorry:" "$out/compile.log" | head -20; fail "Icarus compile failed, see $out/compile.log"; }

status=0
timeout 600 vvp -n "$out/xcheck.vvp" "+cycles=$cycles" "$@" > "$out/run.log" 2>&1 || status=$?
grep -E "XCHECK|cycles|released" "$out/run.log" || true
[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $out/run.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
checked="$(sed -n -E 's/^([0-9]+) clk cycles checked.*/\1/p' "$out/run.log")"
unknown="$(sed -n -E 's/^([0-9]+) unknown values$/\1/p' "$out/run.log")"
[ -n "$checked" ] && [ -n "$unknown" ] || fail "no summary in $out/run.log"

if grep -q "XCHECK FAIL" "$out/run.log"; then
  fail "$unknown unknown control outputs in $checked clk cycles after both resets"
fi
[ "$(grep -c '^XCHECK PASS$' "$out/run.log")" -eq 1 ] || fail "no verdict in $out/run.log"
[ "$checked" -eq "$cycles" ] || fail "$checked of $cycles clk cycles checked"
[ "$unknown" -eq 0 ] || fail "$unknown unknown control outputs"

echo "PASS xcheck: no control output unknown in $checked clk cycles after both resets"
