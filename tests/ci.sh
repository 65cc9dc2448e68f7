#!/bin/bash
# Checks that run on every landing
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "build/ci/$name.log"
    echo "   FAILED in $((SECONDS - start)) s (build/ci/$name.log)"
  fi
}


# models and units
step model python3 -m unittest discover -s model
step arithmetic_units bash tests/unit/run.sh

# sign-off's function checks on the RTL and the bench
step signoff_function bash -c 'signoff run signoff/ntt_engine.toml --only lock,design,bench,goals,coverage,mutants --out build/ci/signoff | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF PARTIAL"'

# own checks
step reset_xcheck bash tools/reset_xcheck.sh
step netlist_figures_fails_on_bad_input bash -c '! python3 signoff/scripts/netlist_figures.py tests/cases/own/ungated.v'

# flow through global placement, its checks, equivalence and the early sign-off run
step flow make ci-flow
step netlist_figures bash -c 'python3 signoff/scripts/netlist_figures.py build/flow/synth/ntt_engine.synth.v'
step equivalence make equivalence
step early bash -c 'make --no-print-directory early | tee /dev/stderr | grep -q "^SIGNOFF PARTIAL"'

echo "CI: ${passed} passed, ${failed} failed${failures:+ (${failures[*]})}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
