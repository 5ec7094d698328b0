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

# A step started in the background, joined later with its log
finish() {
  local status=0
  wait "$1" || status=$?
  cat "$2"
  return "$status"
}

config=signoff/yelm_vlsu.toml
out=build/ci

step function signoff run "$config" --only lock,design,bench,coverage,mutants --out "$out/function"

# The ECO revision's function checks run beside the layout steps
mkdir -p "$out"
{ make eco-rtl && signoff run "$config" -D revision=eco --only lock,design,bench,coverage,mutants --out "$out/function-eco"; } \
  > "$out/function-eco.log" 2>&1 &
eco_function=$!

step place make place
step equivalence make equiv
step early signoff run "$config" --early build/place/yelm_vlsu.def --out "$out/early"
step floorplan make check-floorplan
step floorplan-bad-case make check-floorplan-case
step supplies make check-supplies
step supplies-bad-case make check-supplies-case
step spares-bad-case make check-spares-case
step eco-check-bad-case make check-eco-case
step metal-check-bad-case make check-metal-case
step masks-gds-bad-case make metal-masks-gds-case
step scan-shift make scan-shift
step scan-shift-bad-case make scan-shift-case
step reset-unknowns make xcheck
step reset-unknowns-bad-case make xcheck-case
step reset-release make reset-checks
step reset-release-bad-case make reset-checks-case
step function-eco finish "$eco_function" "$out/function-eco.log"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "check: ${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
