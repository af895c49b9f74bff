#!/usr/bin/env bash
# ==============================================================================
# port_timing.sh : every port timed for setup and hold in some mode
# ==============================================================================
# Usage: scripts/port_timing.sh DATABASE   (from the repository root)
set -euo pipefail

fail() {
  echo "FAIL port-timing: $*"
  exit 1
}

[ "$#" -eq 1 ] || fail "usage: scripts/port_timing.sh DATABASE"
database="$1"
out="${PORT_TIMING_DIR:-build/checks/port_timing}"
modes=(func shift mbist)
here="$(cd "$(dirname "$0")" && pwd)"

command -v openroad > /dev/null || fail "openroad not found"
[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "FLOW_HOME and PDK_ROOT must be set"
[ -f "$database" ] || fail "missing database $database"
mkdir -p "$out"

for mode in "${modes[@]}"; do
  rm -f "$out/$mode.txt"
  PORT_TIMING_MODE="$mode" PORT_TIMING_DATABASE="$database" PORT_TIMING_OUT="$out/$mode.txt" \
    PROJECT_ROOT="$(pwd)" PLATFORM_DIR="$FLOW_HOME/platforms/ihp-sg13g2" \
    timeout 1200 openroad -no_splash -exit "$here/port_timing.tcl" > "$out/$mode.log" 2>&1 \
    || { tail -5 "$out/$mode.log"; fail "$mode session failed, see $out/$mode.log"; }
  [ -s "$out/$mode.txt" ] || fail "the $mode session listed no port"
done

# ------------------------------------------------------------------------------
# Ports without a timed check
# ------------------------------------------------------------------------------
# test_mode and scan_en select the mode and are held by case analysis in each
# mode's constraints. The reset ports are asynchronous and keep only their
# bound to the synchronizer, so they have no hold check.
cat "$out"/{func,shift,mbist}.txt | awk '
  BEGIN {
    static["test_mode"] = 1
    static["scan_en"] = 1
    asynchronous["rst_n"] = 1
    asynchronous["ring_rst_n"] = 1
  }
  NF != 5 || $4 !~ /^(un)?timed$/ || $5 !~ /^(un)?timed$/ { print "unparsed line: " $0; bad = 1; next }
  {
    port = $1
    seen[port] = 1
    if ($4 == "timed") setup[port] = setup[port] " " $2
    if ($5 == "timed") hold[port] = hold[port] " " $2
  }
  END {
    count = 0
    for (port in seen) {
      count++
      need_hold = !(port in asynchronous)
      if (port in static) {
        result = (setup[port] == "" && hold[port] == "") ? "mode select" : "FAIL, a mode select is timed"
      } else if (setup[port] == "" || (need_hold && hold[port] == "")) {
        result = "FAIL"
      } else {
        result = need_hold ? "pass" : "pass, asynchronous"
      }
      if (result ~ /^FAIL/) bad = 1
      printf "%-22s %-20s %-20s %s\n", port, (setup[port] == "" ? " none" : setup[port]), \
             (hold[port] == "" ? " none" : hold[port]), result
    }
    if (count == 0) { print "no port read"; bad = 1 }
    exit bad
  }' | sort > "$out/ports.txt" || true

{
  printf "%-22s %-20s %-20s %s\n" Port "Setup timed in" "Hold timed in" Result
  cat "$out/ports.txt"
} > "$out/ports.rpt"

cat "$out/ports.rpt"
if grep -q -E "FAIL|unparsed|no port read" "$out/ports.rpt"; then
  fail "a port lacks a timed check, see $out/ports.rpt"
fi
echo "PASS port-timing: every port timed for setup and hold in some mode"
