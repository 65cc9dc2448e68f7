#!/bin/bash
# Sign-off of the routed block: the sign-off command, then the project's own scripts
cd "$(dirname "$0")/.."

# Pick the grade
# GRADE, or a first argument of 1067 or 1200, picks the level. Every other
# argument goes to the sign-off command.
grade=${GRADE:-1067}
if [[ ${1:-} == 1067 || ${1:-} == 1200 ]]; then
  grade=$1
  shift
fi
case $grade in
  1067) suffix= ;;
  1200) suffix=_1200 ;;
  *)
    echo "GRADE must be 1067 or 1200, not $grade"
    exit 1
    ;;
esac
export GRADE=$grade
level=ntt_engine$suffix
flow=build/flow$suffix
own=build/own$suffix
mkdir -p "$own"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$own/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -3 "$own/$name.log"
    echo "   passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -15 "$own/$name.log"
    echo "   FAILED ($own/$name.log)"
  fi
}

# Check reset on the routed netlist
# The reset bench instantiates ntt_engine, so a level of another name is
# simulated from a copy under that name.
reset_check_netlist() {
  local netlist=$flow/views/$level.v
  if [ "$level" != ntt_engine ]; then
    mkdir -p "$own/work/reset"
    sed -E "s/^module $level\b/module ntt_engine/" "$netlist" > "$own/work/reset/ntt_engine.v" || return 1
    netlist=$own/work/reset/ntt_engine.v
  fi
  NETLIST=$netlist OUT=build/reset_xcheck_netlist$suffix bash tools/reset_xcheck.sh
}

# sign-off: every group, both modes, slow and fast corners
echo "== signoff run signoff/$level.toml"
signoff run "signoff/$level.toml" "$@" | tee "$own/signoff.log"
verdict=$(tail -1 "$own/signoff.log")

# own scripts on the routed block
step netlist_figures python3 signoff/scripts/netlist_figures.py "$flow/views/$level.v"
step floorplan make --no-print-directory GRADE="$grade" check-floorplan-final
step reset_check_rtl env OUT=build/reset_xcheck$suffix bash tools/reset_xcheck.sh
step reset_check_netlist reset_check_netlist
step scan_shift make --no-print-directory GRADE="$grade" scan-check
step clock_slew make --no-print-directory GRADE="$grade" clock-slew
step views make --no-print-directory GRADE="$grade" check-views
step power_ratios make --no-print-directory GRADE="$grade" power
if [ "$level" != ntt_engine ]; then
  step abstracts python3 signoff/scripts/compare_abstracts.py build/flow/views/ntt_engine.lef "$flow/views/$level.lef"
fi

echo "sign-off: $verdict"
echo "own scripts: ${passed} passed, ${failed} failed${failures:+ (${failures[*]})}"
[ "$failed" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS"* || "$verdict" == "SIGNOFF OPEN"* ]]
