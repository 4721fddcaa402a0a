#!/usr/bin/env bash
# CI suite
set -uo pipefail

passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "suite: ${name} ..."
  local start=$SECONDS
  if "$@" > "build/ci/${name}.log" 2>&1; then
    passed=$((passed + 1))
    echo "suite: ${name} passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "suite: ${name} FAILED in $((SECONDS - start)) s, last lines:"
    tail -n 25 "build/ci/${name}.log"
  fi
}

mkdir -p build/ci

# function: reference model, bench and format rates, then mutants at both levels
step model make model-test
step bench-slice make bench-slice
step bench-top make bench-top
step format-rates make format-rates
step coverage make coverage
step mutants-slice make mutants-slice
step mutants-top make mutants-top

# layout: slice through global placement, its checks and equivalence
step place-slice make place-slice
step check-slice make check-slice
step equiv-slice make equiv-slice
step early-slice make early-slice

# top: synthesis against the slice's views, then early sign-off
step views-slice make views-slice
step synth-top make synth-top
step early-top make early-top

if [ ${failed} -gt 0 ]; then
  echo "suite: failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
