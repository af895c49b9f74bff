#!/usr/bin/env bash
# ==============================================================================
# fill_timing.sh : timing of the filled layout in every mode and corner
# ==============================================================================
# Usage: scripts/fill_timing.sh DATABASE FILL_LIST     (from the repository root)
#        scripts/fill_timing.sh --spef SPEF DATABASE   times an existing extraction
set -euo pipefail

out="${FILL_TIMING_DIR:-build/checks/fill_timing}"
run="${FILL_TIMING_RUN:-build/signoff/cce}"
threads="${FILL_TIMING_THREADS:-4}"
jobs="${FILL_TIMING_JOBS:-2}"
extract_limit="${FILL_TIMING_EXTRACT_LIMIT:-3600}"
session_limit="${FILL_TIMING_SESSION_LIMIT:-1800}"

fail() {
  echo "FAIL fill-timing: $*"
  exit 1
}

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------
given_spef=""
if [ "${1:-}" = "--spef" ]; then
  [ "$#" -eq 3 ] || fail "usage: scripts/fill_timing.sh --spef SPEF DATABASE"
  given_spef="$(realpath "$2")"
  database="$3"
  fill_list=""
else
  [ "$#" -eq 2 ] || fail "usage: scripts/fill_timing.sh DATABASE FILL_LIST"
  database="$1"
  fill_list="$2"
fi

# ------------------------------------------------------------------------------
# Tools and inputs
# ------------------------------------------------------------------------------
for tool in openroad python3 timeout sed grep realpath; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

root="$(pwd)"
platform="$FLOW_HOME/platforms/ihp-sg13g2"
[ -d "$platform/lib" ] || fail "missing $platform/lib"
[ -f "$database" ] || fail "missing database $database"
database="$(realpath "$database")"
if [ -n "$fill_list" ]; then
  [ -s "$fill_list" ] || fail "missing fill list $fill_list"
  fill_list="$(realpath "$fill_list")"
else
  [ -s "$given_spef" ] || fail "missing SPEF $given_spef"
fi
[ -s "$run/report.json" ] || fail "missing sign-off report $run/report.json"
for file in scripts/fill_parasitics.tcl scripts/fill_timing.tcl flow/report_helpers.tcl \
            constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc; do
  [ -f "$file" ] || fail "missing $file"
done

modes=(func shift mbist)
corners=(slow typ fast)
declare -A full_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A capacitance_unit=([slow]=1.12 [typ]=1 [fast]=0.88)

rm -rf "$out"
mkdir -p "$out"
started=$SECONDS

# ------------------------------------------------------------------------------
# Extraction with the fill grounded
# ------------------------------------------------------------------------------
if [ -n "$fill_list" ]; then
  spef="$out/fill_grounded.spef"
  FILL_SOURCE="$database" FILL_LIST="$fill_list" FILL_SPEF="$spef" \
    timeout "$extract_limit" openroad -no_splash -threads "$threads" -exit scripts/fill_parasitics.tcl \
    > "$out/extraction.log" 2>&1 || fail "extraction stopped, see $out/extraction.log"
  grep -q "^fill_parasitics: [0-9]* fill shapes on VSS$" "$out/extraction.log" \
    || fail "extraction log names no fill, see $out/extraction.log"
  [ -s "$spef" ] || fail "extraction wrote no $spef"
else
  spef="$given_spef"
fi
extracted=$SECONDS

# Sign-off reads one extraction with its capacitance unit scaled at the slow
# and fast corners, and so does this check.
[ "$(grep -c '^\*C_UNIT 1 PF$' "$spef")" = 1 ] || fail "$spef does not give its capacitance as *C_UNIT 1 PF"
for corner in "${corners[@]}"; do
  sed "s/^\*C_UNIT 1 PF$/*C_UNIT ${capacitance_unit[$corner]} PF/" "$spef" > "$out/parasitics_$corner.spef"
done

# ------------------------------------------------------------------------------
# One session a mode and corner
# ------------------------------------------------------------------------------
session() {
  local mode=$1 corner=$2 status=0
  FILL_TIMING_MODE=$mode FILL_TIMING_CORNER=$corner FILL_TIMING_DATABASE="$database" \
  FILL_TIMING_SPEF="$out/parasitics_$corner.spef" FILL_TIMING_REPORT="$out/${mode}_$corner.rpt" \
  PROJECT_ROOT="$root" PLATFORM_DIR="$platform" \
    timeout "$session_limit" openroad -no_splash -threads "$threads" -exit scripts/fill_timing.tcl \
    > "$out/${mode}_$corner.log" 2>&1 || status=$?
  echo $status > "$out/${mode}_$corner.status"
}

for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || true
    done
    session "$mode" "$corner" &
  done
done
wait

failed=""
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    name="${mode}_$corner"
    status="$(cat "$out/$name.status" 2>/dev/null || echo none)"
    if [ "$status" != 0 ] || ! grep -q "^fill_timing: $mode $corner done" "$out/$name.log"; then
      failed="$failed $name (exit $status)"
    fi
  done
done
[ -z "$failed" ] || fail "sessions stopped:$failed, see their logs in $out"
timed=$SECONDS

# ------------------------------------------------------------------------------
# Report against the sign-off run
# ------------------------------------------------------------------------------
fill_count="none, extraction $given_spef given"
if [ -n "$fill_list" ]; then
  fill_count="$(sed -n 's/^fill_parasitics: \([0-9]*\) fill shapes on VSS$/\1/p' "$out/extraction.log") shapes from $fill_list"
fi

python3 - "$out" "$run/report.json" "$database" "$spef" "$fill_count" \
  "$((extracted - started))" "$((timed - extracted))" <<'EOF'
import hashlib, json, os, re, sys

out, signoff_report, database, spef, fill_count, extract_seconds, timing_seconds = sys.argv[1:]
modes = ["func", "shift", "mbist"]
corners = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
scale = {"slow": "1.12", "typ": "1", "fast": "0.88"}
lines = []
faults = []

def emit(text=""):
    lines.append(text)

def title(text):
    emit()
    emit("=" * 78)
    emit(text)
    emit("=" * 78)

# Sections of one session's report, by their titles
def sections(path):
    found, current = {}, None
    text = open(path).read().split("\n")
    index = 0
    while index < len(text):
        if re.fullmatch(r"=+", text[index]) and index + 2 < len(text) and re.fullmatch(r"=+", text[index + 2]):
            current = text[index + 1]
            found[current] = []
            index += 3
            continue
        if current and text[index].strip():
            found[current].append(text[index])
        index += 1
    return found

def figure(found, section, pattern, path):
    hits = [re.fullmatch(pattern, line) for line in found.get(section, [])]
    hits = [hit for hit in hits if hit]
    if len(hits) != 1:
        sys.exit(f"FAIL fill-timing: {path}: {len(hits)} lines of {section} match '{pattern}'")
    return hits[0].groups()

# Rounded first, so that no change prints as -0.000
def change(value, reference):
    return round(float(value) - reference, 3) + 0.0

signoff = json.load(open(signoff_report))
figures = signoff.get("figures", {})
judged = [name for name in signoff.get("inputs", {}) if name.endswith(".odb")]
digest = hashlib.sha256(open(database, "rb").read()).hexdigest()
same = [name for name in judged if signoff["inputs"][name] == digest]

rows, limits, violators = [], [], []
for mode in modes:
    for corner, full in corners.items():
        path = os.path.join(out, f"{mode}_{corner}.rpt")
        found = sections(path)
        number = r"(-?[0-9.]+)"
        setup, = figure(found, "Slack", rf"setup WNS +{number}", path)
        setup_total, = figure(found, "Slack", rf"setup TNS +{number}", path)
        hold, = figure(found, "Slack", rf"hold WNS +{number}", path)
        hold_total, = figure(found, "Slack", rf"hold TNS +{number}", path)
        checks = {}
        for check in ["slew", "capacitance", "fanout"]:
            checks[check] = figure(found, "Limits", rf"{check} +{number} +([0-9]+) +(\S+)", path)
        total, = figure(found, "Violators", r"total +([0-9]+)", path)
        listed = [line for line in found.get("Violators", [])
                  if re.match(r"max_(slew|capacitance|fanout) ", line)]
        if len(listed) != int(total):
            sys.exit(f"FAIL fill-timing: {path}: {len(listed)} violator lines, {total} counted")
        violators += [f"{mode:<6} {corner:<5} {line}" for line in listed]

        keys = [f"setup_slack_{mode}_{full}_ns", f"hold_slack_{mode}_{full}_ns"]
        for key in keys:
            if not isinstance(figures.get(key), (int, float)):
                sys.exit(f"FAIL fill-timing: {signoff_report} has no figure {key}")
        setup_signoff, hold_signoff = (figures[key] for key in keys)
        rows.append(f"{mode:<6} {corner:<5} {float(setup):8.3f} {float(setup_total):9.3f} {setup_signoff:9.3f} "
                    f"{change(setup, setup_signoff):+7.3f} {float(hold):8.3f} {float(hold_total):9.3f} "
                    f"{hold_signoff:9.3f} {change(hold, hold_signoff):+7.3f}")
        limits.append(f"{mode:<6} {corner:<5} " + " ".join(
            f"{float(checks[check][0]):10.3f} {int(checks[check][1]):5d}" for check in ["slew", "capacitance", "fanout"]))

        where = f"{mode} at {corner}"
        if float(setup) < 0:
            faults.append(f"setup {float(setup):.3f} ns in {where}")
        if float(hold) < 0:
            faults.append(f"hold {float(hold):.3f} ns in {where}")
        for check in ["slew", "capacitance", "fanout"]:
            if int(checks[check][1]):
                faults.append(f"{checks[check][1]} {check} violators in {where}")

title("Timing of the filled layout")
emit(f"{'database':<16} {database}")
emit(f"{'fill':<16} {fill_count}")
emit(f"{'parasitics':<16} {spef}")
emit(f"{'capacitance unit':<16} " + ", ".join(f"{scale[corner]} {corner}" for corner in corners))
emit(f"{'constraints':<16} constraints/func.sdc, shift.sdc, mbist.sdc")
emit(f"{'sign-off run':<16} {signoff_report}")
emit(f"{'it judged':<16} {', '.join(judged) or 'no database'}"
     + (" (this database)" if same else " (another database)"))
emit(f"{'extraction (s)':<16} {extract_seconds}")
emit(f"{'timing (s)':<16} {timing_seconds}")

title("Setup and hold against the sign-off run (ns)")
emit("WNS and TNS of this check, the sign-off run's worst slack of the unfilled")
emit("layout, and the change that the fill makes.")
emit(f"{'mode':<6} {'corner':<5} {'setup':>8} {'TNS':>9} {'sign-off':>9} {'change':>7} "
     f"{'hold':>8} {'TNS':>9} {'sign-off':>9} {'change':>7}")
for row in rows:
    emit(row)

title("Slew, capacitance and fanout")
emit("Worst slack and violators against the Liberty and SDC limits, slew in ns,")
emit("capacitance in fF. Antenna diodes are not counted as fanout.")
emit(f"{'mode':<6} {'corner':<5} {'slew':>10} {'over':>5} {'cap':>10} {'over':>5} {'fanout':>10} {'over':>5}")
for row in limits:
    emit(row)

title("Violators")
emit(f"{'mode':<6} {'corner':<5} {'check':<16} {'pin':<44} {'limit':>10} {'value':>10} {'slack':>10}")
for line in violators:
    emit(line)
emit(f"total {len(violators)}")

emit()
emit(("FAIL " + "; ".join(faults)) if faults else "PASS")
with open(os.path.join(out, "fill_timing.rpt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
EOF
