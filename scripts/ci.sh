#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

# The two lanes share the 15 cores: sign-off's function checks take 8, the flow and its checks 6
SIGNOFF_LANE_CORES=8
FLOW_LANE_CORES=6

results=build/ci/results.txt
mkdir -p build/ci
: > "$results"

# Run one step, label its output with the lane, and record the result
step() {
  local lane=$1
  local name=$2
  shift 2
  echo "ci: [$lane] === $name"
  local start=$SECONDS
  if "$@" 2>&1 | sed -u "s/^/[$lane] /"; then
    echo "ci: [$lane] $name passed in $((SECONDS - start)) s"
    echo "passed $name" >> "$results"
  else
    echo "ci: [$lane] $name FAILED in $((SECONDS - start)) s"
    echo "FAILED $name" >> "$results"
  fi
}

# Sign-off of the sources alone
signoff_lane() {
  step signoff "sign-off of the design, bench, mutants and coverage" \
    make --no-print-directory ci-signoff SIGNOFF_CORES=$SIGNOFF_LANE_CORES
  step signoff "sign-off of the power variant's design, bench, mutants and coverage" \
    make --no-print-directory ci-signoff VARIANT=power SIGNOFF_CORES=$SIGNOFF_LANE_CORES
}

# Flow through global placement, then the checks that read its database
flow_lane() {
  local cores="THREADS=$FLOW_LANE_CORES EQUIV_THREADS=$FLOW_LANE_CORES SIGNOFF_CORES=$FLOW_LANE_CORES"
  step flow "technology set-up, flow through global placement and its checks" \
    make --no-print-directory ci-flow $cores
  step flow "equivalence of the placed netlist with the RTL" make --no-print-directory ci-equivalence $cores
  step flow "equivalence check refuses a damaged netlist" make --no-print-directory ci-equivalence-rejects $cores
  step flow "early sign-off of the placed design" make --no-print-directory ci-early $cores
  step flow "compact layout through global placement and its checks" \
    make --no-print-directory ci-flow VARIANT=compact $cores
  step flow "power variant through global placement and its checks" \
    make --no-print-directory ci-flow VARIANT=power $cores
  step flow "equivalence of the power variant's placed netlist with its RTL" \
    make --no-print-directory ci-equivalence VARIANT=power $cores
  step flow "four-state reset check of the power variant's RTL" make --no-print-directory fourstate VARIANT=power
  step flow "hand-off list on a small package, and its reject" \
    make --no-print-directory handoff-selftest handoff-selftest-rejects
}

start=$SECONDS
signoff_lane &
signoff_pid=$!
flow_lane &
flow_pid=$!
wait $signoff_pid $flow_pid

# Count the steps, and fail where a lane recorded fewer than it runs
passed=$(grep -c '^passed ' "$results")
failed=$(grep -c '^FAILED ' "$results")
expected=11
if ((passed + failed != expected)); then
  echo "ci: $((passed + failed)) of $expected steps reported a result"
  failed=$((failed + expected - passed - failed))
fi
grep '^FAILED ' "$results" | sed 's/^FAILED /ci: failed step: /'
echo "$passed passed, $failed failed, in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
