#!/usr/bin/env bash
# the layout to GDS, then every check of the installed signoff command and the own scripts, each to a verdict
set -uo pipefail

threads=${THREADS:-8}
python=${PYTHON_EXE:-python3}
build=${BUILD:-build/pfb}
logs=build/signoff-own
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs/verdicts.txt"

# a miss of an own script is open when signoff/pending has a row for its key
record() {
  local key=$1 status=$2 log=$3 verdict
  if [ "$status" -eq 0 ]; then
    verdict=PASS
  elif grep -q "^$key[[:space:]]" signoff/pending; then
    verdict=OPEN
  else
    verdict=FAIL
  fi
  printf '%-6s %-16s %s\n' "$verdict" "$key" "$log" | tee -a "$logs/verdicts.txt"
}

make final THREADS="$threads" > "$logs/flow.log" 2>&1
status=$?
record layout "$status" "$logs/flow.log"
if [ "$status" -ne 0 ]; then
  tail -20 "$logs/flow.log"
  echo "SIGN-OFF FAIL: the layout did not reach GDS"
  exit 1
fi

# hand-off views, which the sign-off holds equal to the committed ones
make views THREADS="$threads" > "$logs/views.log" 2>&1
record views $? "$logs/views.log"

# the installed sign-off, every check, both modes, both corners
# RECORD=1 renews runs/signoff.csv after a change that moves the main figures
signoff run signoff/pfb.toml -j "$threads" ${RECORD:+--record} > "$logs/signoff.log" 2>&1
status=$?
verdict=$(tail -1 "$logs/signoff.log")
echo "signoff: $verdict"
case $verdict in
  "SIGNOFF PASS"*) record signoff 0 "$logs/signoff.log" ;;
  "SIGNOFF OPEN"*) printf '%-6s %-16s %s\n' OPEN signoff "$logs/signoff.log" | tee -a "$logs/verdicts.txt" ;;
  *) record signoff 1 "$logs/signoff.log" ;;
esac

# own scripts
"$python" scripts/scan_shift.py "$build/10_final.v" --work "$build/scan_shift_final" > "$logs/scan_shift.log" 2>&1
record scan_shift $? "$logs/scan_shift.log"

make four-state > "$logs/four_state.log" 2>&1
record four_state $? "$logs/four_state.log"

"$python" scripts/check_slvt.py "$build/1_synth.v" "$build/10_final.v" "$build/10_final.gds" > "$logs/slvt.log" 2>&1
record slvt_layout $? "$logs/slvt.log"

"$python" scripts/gated_share.py "$build/10_final.v" > "$logs/gated_share.log" 2>&1
record gated_share $? "$logs/gated_share.log"

# idle window in a power run of its own, against the full-load window of the whole run
make check-power THREADS="$threads" > "$logs/power_ratio.log" 2>&1
record idle_power_ratio $? "$logs/power_ratio.log"

# utilization on the placed database, which its bound is for, and every other rule on the final one
{ make check-floorplan JUDGED=5_place && make check-floorplan JUDGED=10_final UTILIZATION=report; } \
  > "$logs/floorplan.log" 2>&1
record floorplan $? "$logs/floorplan.log"

# the abstract's pin access and the models against the flat timing, each check also seen to fail
make check-abstract check-slvt-views test-views THREADS="$threads" > "$logs/abstract.log" 2>&1
record abstract_access $? "$logs/abstract.log"

make check-models THREADS="$threads" > "$logs/models.log" 2>&1
record model_timing $? "$logs/models.log"

if grep -q '^FAIL' "$logs/verdicts.txt"; then
  echo "SIGN-OFF FAIL"
  exit 1
elif grep -q '^OPEN' "$logs/verdicts.txt"; then
  echo "SIGN-OFF OPEN: every miss stands in signoff/pending"
else
  echo "SIGN-OFF PASS"
fi
