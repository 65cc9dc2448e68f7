#!/bin/bash
# Sign-off of the routed block: the sign-off command, then the project's own scripts
cd "$(dirname "$0")/.."
mkdir -p build/own
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/own/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "build/own/$name.log"
    echo "   passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -15 "build/own/$name.log"
    echo "   FAILED (build/own/$name.log)"
  fi
}

# sign-off: every group, both modes, slow and fast corners
echo "== signoff run signoff/ntt_engine.toml"
signoff run signoff/ntt_engine.toml "$@" | tee build/own/signoff.log
verdict=$(tail -1 build/own/signoff.log)

# own scripts on the routed block
step netlist_figures python3 signoff/scripts/netlist_figures.py build/flow/views/ntt_engine.v
step floorplan make --no-print-directory check-floorplan-final
step reset_check_rtl bash tools/reset_xcheck.sh
step reset_check_netlist env NETLIST=build/flow/views/ntt_engine.v OUT=build/reset_xcheck_netlist bash tools/reset_xcheck.sh
step scan_shift make --no-print-directory scan-check
step clock_slew make --no-print-directory clock-slew
step views make --no-print-directory check-views
step power_ratios make --no-print-directory power

echo "sign-off: $verdict"
echo "own scripts: ${passed} passed, ${failed} failed${failures:+ (${failures[*]})}"
[ "$failed" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS"* || "$verdict" == "SIGNOFF OPEN"* ]]
