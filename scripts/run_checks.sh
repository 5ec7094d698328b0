#!/usr/bin/env bash
# Runs each continuous-integration step in turn, keeps going after a failure,
# and ends with one summary line. Steps are make targets or commands.
set -u

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== ${name}: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ${name}: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "=== ${name}: FAILED in $((SECONDS - start)) s"
  fi
}

config=signoff/yelm_vlsu.toml
out=build/ci

step function signoff run "$config" --only lock,design,bench,coverage,mutants --out "$out/function"
step place make place
step equivalence make equiv
step early signoff run "$config" --early build/place/yelm_vlsu.def --out "$out/early"
step floorplan make check-floorplan
step floorplan-bad-case make check-floorplan-case
step spares-bad-case make check-spares-case
step scan-shift make scan-shift
step scan-shift-bad-case make scan-shift-case
step reset-unknowns make xcheck
step reset-unknowns-bad-case make xcheck-case
step reset-release make reset-checks
step reset-release-bad-case make reset-checks-case

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "check: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
