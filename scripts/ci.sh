#!/usr/bin/env bash
# bench, coverage and mutants beside the flow to placement, then the early sign-off and the own checks
set -uo pipefail

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1 (log: $3)"
    failed=$((failed + 1))
  fi
}

verdict() {
  tail -1 "$1" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

# function checks, coverage and mutants run on their own cores while the flow places
signoff run signoff/pfb.toml --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" -j 6 \
  --out build/signoff/ci-function > "$logs/function.log" 2>&1 &
function_pid=$!

make ci-flow THREADS=8 > "$logs/flow.log" 2>&1
record "flow through global placement, SLVT count, gating share, late select gates, floorplan rules and early sign-off" $? "$logs/flow.log"

make test-checks JUDGED=4_gpl > "$logs/test_checks.log" 2>&1
record "own checks fail on bad inputs" $? "$logs/test_checks.log"

{ make four-state && make test-four-state; } > "$logs/four_state.log" 2>&1
record "four-state reset check, and its failure on an unreset output" $? "$logs/four_state.log"

make test-bench THREADS=4 > "$logs/test_bench.log" 2>&1
record "bench start rule, and its failure on a stimulus that breaks it" $? "$logs/test_bench.log"

make test-flit-wait THREADS=4 > "$logs/flit_wait.log" 2>&1
record "flit rule at a TLP boundary, and its failure on a packer that sends no beat of NOPs alone" $? "$logs/flit_wait.log"

make test-flush > "$logs/flush.log" 2>&1
record "flush on a change out of Active without the stall acknowledge and at the first loss state, and its failure on two transmit paths that lack one of them" $? "$logs/flush.log"

make test-fdi-fifo THREADS=2 > "$logs/fdi_fifo.log" 2>&1
record "FDI output FIFO testbench, and its failure without the popped-entry load" $? "$logs/fdi_fifo.log"

make test-count-wrap THREADS=2 > "$logs/count_wrap.log" 2>&1
record "TLP_OUT_COUNT past the wrap of its low 24 bits, and its failure with a top byte that never counts up" $? "$logs/count_wrap.log"

wait $function_pid
status=$?
if [ $status -eq 0 ] && ! verdict "$logs/function.log"; then status=1; fi
record "lock, design, bench, coverage and mutants" $status "$logs/function.log"

for log in "$logs"/*.log; do
  echo "--- $log"
  tail -15 "$log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
