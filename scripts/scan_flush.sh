#!/usr/bin/env bash
# ==============================================================================
# scan_flush.sh : shift a pattern through every scan chain
# ==============================================================================
# Usage: scripts/scan_flush.sh DATABASE [PLUSARG ...]   (from the repository root)
set -euo pipefail

out="${SCAN_DIR:-build/scan_flush}"
chains=8

fail() {
  echo "FAIL scan-flush: $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
[ "$#" -ge 1 ] || fail "no database given"
database="$1"
shift
[ -f "$database" ] || fail "missing $database"

for tool in openroad yosys iverilog vvp timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

stdcell="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
macros=()
for words in 32 48 64; do
  macros+=("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x${words}_c2_bm_bist_slow_1p08V_125C.lib")
done

bench=tb/cce_scan_tb.sv
for file in "$bench" scripts/scan_flush.tcl "$stdcell" "${macros[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

rm -rf "$out"
mkdir -p "$out"

# ------------------------------------------------------------------------------
# Netlist and chain lengths
# ------------------------------------------------------------------------------
SCAN_DATABASE="$database" SCAN_OUT="$out" \
  timeout 600 openroad -no_splash -exit scripts/scan_flush.tcl > "$out/openroad.log" 2>&1 \
  || { tail -5 "$out/openroad.log"; fail "chain trace failed, see $out/openroad.log"; }
grep -q "^\[ERROR" "$out/openroad.log" && fail "chain trace failed, see $out/openroad.log"
[ -s "$out/netlist.v" ] || fail "no netlist written"
[ -s "$out/chains.txt" ] || fail "no chain list written"
cat "$out/chains.txt"

# Every line must parse, and chain i must be the i-th line. A lockup latch
# adds no shift cycle, because it is open while its clock is low and passes
# the bit within the same cycle.
plusargs="$(awk -v chains="$chains" '
  $1 == "chain" && NF == 10 && $2 == found && $3 == "flops" && $5 == "latches" \
    && $7 == "buffers" && $9 == "inverters" {
    printf "+length%d=%d +invert%d=%d ", $2, $4, $2, $10 % 2
    flops += $4; latches += $6; found++; next
  }
  $1 == "scan_cells" && NF == 4 && $3 == "on_chains" { cells = $2; on_chains = $4; next }
  { bad = 1 }
  END {
    if (bad || found != chains || cells == "" || cells != on_chains || flops != on_chains) exit 1
  }' "$out/chains.txt")" || fail "chain list does not give $chains chains holding every scan cell"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
# Standard cells come from Liberty, where a flip-flop assigns its output
# nonblocking. Zero-delay kit models would let a flop behind more clock
# buffers take its neighbour's new value. The macros are empty, since no
# chain passes through them.
timeout 300 yosys -q -l "$out/models.log" -p "
  read_liberty -ignore_miss_func $stdcell
  write_verilog -noattr $out/models.v
  design -reset
  read_liberty -lib ${macros[*]}
  write_verilog -noattr -blackboxes $out/macros.v" > /dev/null 2>&1 \
  || fail "Yosys could not write the cell models, see $out/models.log"

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------
timeout 600 iverilog -g2012 -s cce_scan_tb -o "$out/scan.vvp" \
  "$bench" "$out/netlist.v" "$out/models.v" "$out/macros.v" > "$out/compile.log" 2>&1 \
  || { head -20 "$out/compile.log"; fail "Icarus compile failed, see $out/compile.log"; }

status=0
# shellcheck disable=SC2086
timeout 1800 vvp -n "$out/scan.vvp" $plusargs "$@" > "$out/run.log" 2>&1 || status=$?
grep -E "^(SCAN|chain|expected|[0-9]+ shift)" "$out/run.log" | head -30 || true
[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $out/run.log"
grep -q "^ERROR" "$out/run.log" && fail "simulator error, see $out/run.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
summary="$(grep -E "^[0-9]+ shift cycles, [0-9]+ errors$" "$out/run.log")" \
  || fail "no summary in $out/run.log"
[ "$(grep -c "^chain [0-9]*: " "$out/run.log")" -eq "$chains" ] \
  || fail "not every chain reported in $out/run.log"

if grep -q "SCAN FAIL" "$out/run.log"; then
  fail "$summary"
fi
[ "$(grep -c '^SCAN PASS$' "$out/run.log")" -eq 1 ] || fail "no verdict in $out/run.log"

echo "PASS scan-flush: $chains chains of $database, $summary"
