#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: === $name"
  local start=$SECONDS
  if "$@"; then
    echo "ci: $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "ci: $name FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step "sign-off of the design, bench, mutants and coverage" make --no-print-directory ci-signoff
step "technology set-up, flow through global placement and its checks" make --no-print-directory ci-flow
step "equivalence of the placed netlist with the RTL" make --no-print-directory ci-equivalence
step "equivalence check refuses a damaged netlist" make --no-print-directory ci-equivalence-rejects
step "early sign-off of the placed design" make --no-print-directory ci-early

if ((failed)); then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
