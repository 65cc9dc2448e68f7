#!/bin/bash
# Sign-off of the routed block: the sign-off command, then the project's own scripts
cd "$(dirname "$0")/.."

# Pick the level
# GRADE, or a first argument of 1067, 1200, square or 256x32, picks the
# level, and REVISION (base, or a metal revision of eco/) the revision. square
# is the 937.5 ps grade in the square outline, and 256x32 the 937.5 ps grade
# built from 256x32 SRAM macros. Every other argument goes to the sign-off
# command.
grade=${GRADE:-1067}
if [[ ${1:-} == 1067 || ${1:-} == 1200 || ${1:-} == square || ${1:-} == 256x32 ]]; then
  grade=$1
  shift
fi
outline=base
memory=256x64
case $grade in
  1067) suffix= ;;
  1200) suffix=_1200 ;;
  square)
    suffix=_square
    grade=1067
    outline=square
    ;;
  256x32)
    suffix=_256x32
    grade=1067
    memory=256x32
    ;;
  *)
    echo "GRADE must be 1067, 1200, square or 256x32, not $grade"
    exit 1
    ;;
esac
revision=${REVISION:-base}
export GRADE=$grade REVISION=$revision
macro=ntt_engine$suffix
levels=(GRADE="$grade" OUTLINE="$outline" MEMORY="$memory" REVISION="$revision")

# Take the level's SRAM settings, which the simulations below read
eval "$(make --no-print-directory "${levels[@]}" sram-settings)" || exit 1
case $revision in
  base)
    level=$macro
    flow=build/flow$suffix
    own=build/own$suffix
    ;;
  *)
    if ! ls eco/"$revision"/*.patch > /dev/null 2>&1; then
      echo "REVISION must be base or a metal revision with patches in eco/$revision, not $revision"
      exit 1
    fi
    level=${macro}_$revision
    flow=build/$revision/flow$suffix
    own=build/$revision/own$suffix
    ;;
esac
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

# Check reset on the RTL of the revision
reset_check_rtl() {
  if [ "$revision" = base ] && [ "$memory" = 256x64 ]; then
    OUT=$own/reset_xcheck bash tools/reset_xcheck.sh
  elif [ "$revision" = base ]; then
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      "design$suffix.json" > "$own/rtl.f" || return 1
    RTL_FILES=$own/rtl.f OUT=$own/reset_xcheck bash tools/reset_xcheck.sh
  else
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
      "build/$revision/design$suffix.json" > "$own/rtl.f" || return 1
    RTL_FILES=$own/rtl.f OUT=$own/reset_xcheck bash tools/reset_xcheck.sh
  fi
}

# Check reset on the routed netlist
# The reset bench instantiates ntt_engine, so a level of another name is
# simulated from a copy under that name.
reset_check_netlist() {
  local netlist=$flow/views/$macro.v
  if [ "$macro" != ntt_engine ]; then
    mkdir -p "$own/work/reset"
    sed -E "s/^module $macro\b/module ntt_engine/" "$netlist" > "$own/work/reset/ntt_engine.v" || return 1
    netlist=$own/work/reset/ntt_engine.v
  fi
  NETLIST=$netlist OUT=$own/reset_xcheck_netlist bash tools/reset_xcheck.sh
}

# sign-off: every group, both modes, slow and fast corners
echo "== signoff run signoff/$level.toml"
signoff run "signoff/$level.toml" "$@" | tee "$own/signoff.log"
verdict=$(tail -1 "$own/signoff.log")

# own scripts on the routed block
step netlist_figures python3 signoff/scripts/netlist_figures.py "$flow/views/$macro.v"
step floorplan make --no-print-directory "${levels[@]}" check-floorplan-final
step reset_check_rtl reset_check_rtl
step reset_check_netlist reset_check_netlist
step scan_shift make --no-print-directory "${levels[@]}" scan-check
step clock_slew make --no-print-directory "${levels[@]}" clock-slew
step views make --no-print-directory "${levels[@]}" check-views
step power_ratios make --no-print-directory "${levels[@]}" power
step hold_excess python3 signoff/scripts/hold_excess.py --signoff "build/signoff/$level" \
  --def "$flow/final/ntt_engine.def" --netlist "$flow/views/$macro.v" --work "$own/work/hold_excess"

# The faster grade keeps ntt_engine's abstract and release 1.3's. The square
# level and the 256x32 level keep ntt_engine's pins in outlines of their own,
# held by their limits, so release 1.3's abstract is not compared there.
if [ "$outline" = square ] || [ "$memory" = 256x32 ]; then
  step abstracts python3 signoff/scripts/compare_derived_abstract.py build/flow/views/ntt_engine.lef \
    "$flow/views/$macro.lef" --limits "signoff/$macro.limits.toml"
  echo "== release_abstract: not run, since $macro has an outline of its own"
else
  if [ "$macro" != ntt_engine ]; then
    step abstracts python3 signoff/scripts/compare_abstracts.py build/flow/views/ntt_engine.lef "$flow/views/$macro.lef"
  fi
  step release_abstract python3 signoff/scripts/compare_abstracts.py signoff/reference/ntt_engine_release_1.3.lef \
    "$flow/views/$macro.lef"
fi

# The routed base is the start of the next metal revision, whose masks are
# made for the layers of the committed digest
if [ "$revision" = base ]; then
  step base_digest python3 flow/base_digest.py --check "eco/base/$macro.digest" "$flow/final/ntt_engine.def"
else
  step start_digest python3 flow/base_digest.py --check "eco/base/$macro.digest" "$flow/start/ntt_engine.def"
  step abstract_of_base cmp "build/flow$suffix/views/$macro.lef" "$flow/views/$macro.lef"
fi

echo "sign-off: $verdict"
echo "own scripts: ${passed} passed, ${failed} failed${failures:+ (${failures[*]})}"
[ "$failed" -eq 0 ] && [[ "$verdict" == "SIGNOFF PASS"* || "$verdict" == "SIGNOFF OPEN"* ]]
