#!/bin/bash
# Sign-off of every level
cd "$(dirname "$0")/.."
mkdir -p build/logs

# The four levels build side by side at a pinned thread count, and each is
# signed off once all are built. Every argument goes to the sign-off command; its
# thread count is pinned unless one is given.
threads=${THREADS:-7}
arguments=("$@")
if [[ " $* " != *" -j "* ]]; then
  arguments+=(-j "$threads")
fi
levels=(ntt_engine ntt_engine_1200 ntt_engine_square ntt_engine_256x32)
rm -f build/logs/built-* build/logs/verdict-* build/logs/memory-*

build() {
  local name=$1
  shift
  echo "== build $name: make $*"
  if make --no-print-directory THREADS="$threads" "$@" > "build/logs/build-$name.log" 2>&1; then
    echo "   built $name"
    echo pass > "build/logs/built-$name"
  else
    tail -20 "build/logs/build-$name.log"
    echo "   FAILED to build $name (build/logs/build-$name.log)"
    echo FAIL > "build/logs/built-$name"
    return 1
  fi
}

# A level's sign-off and own scripts, with the peak resident memory of their
# whole process tree (flow/tree_memory.py, sampled once a second)
level() {
  local name=$1 grade=$2
  echo "== sign-off of $name ($(date +%H:%M:%S))"
  if python3 flow/tree_memory.py --report "build/logs/memory-$name.txt" -- \
    bash signoff/run.sh "$grade" "${arguments[@]}" > "build/logs/signoff-$name.log" 2>&1; then
    echo pass > "build/logs/verdict-$name"
  else
    echo FAIL > "build/logs/verdict-$name"
  fi
  grep -E "^(sign-off|own scripts):" "build/logs/signoff-$name.log" | sed "s/^/   $name /"
  sed "s/^/   $name /" "build/logs/memory-$name.txt" | head -1
}

# Build every level, then sign each off
# The other levels' own checks read ntt_engine's abstract, which its build
# writes, so every build ends before a sign-off starts. Sign-offs run side by
# side only as far as memory allows: one level's sign-off and own scripts
# reached a peak of 14.9 GB over their whole process tree (run signoff-19,
# ntt_engine_256x32), and four side by side with a CI run had the kernel end
# one for want of memory in release 2.3's run. Each sign-off is counted at
# LEVEL_PEAK_GB (16 GB, the largest measured peak rounded up), and as many
# run at once as fit in four fifths of the memory that the machine has
# available when the sign-offs start (two on a 47 GB machine), at least one.
build ntt_engine views GRADE=1067 &
build ntt_engine_1200 views GRADE=1200 &
build ntt_engine_square views GRADE=1067 OUTLINE=square &
build ntt_engine_256x32 views GRADE=1067 MEMORY=256x32 &
wait
peak_gb=${LEVEL_PEAK_GB:-16}
available_kb=$(sed -n 's/^MemAvailable: *\([0-9]*\) kB/\1/p' /proc/meminfo)
if [ -z "$available_kb" ]; then
  echo "== cannot read the available memory from /proc/meminfo; signing off one level at a time"
  slots=1
else
  slots=$(( available_kb * 4 / 5 / (peak_gb * 1024 * 1024) ))
  [ "$slots" -ge 1 ] || slots=1
  echo "== $(( available_kb / 1024 / 1024 )) GB available: $slots sign-off(s) at a time at $peak_gb GB each"
fi
for name in "${levels[@]}"; do
  case $name in
    ntt_engine_1200) grade=1200 ;;
    ntt_engine_square) grade=square ;;
    ntt_engine_256x32) grade=256x32 ;;
    *) grade=1067 ;;
  esac
  if [ "$(cat "build/logs/built-$name" 2> /dev/null)" = pass ]; then
    while [ "$(jobs -rp | wc -l)" -ge "$slots" ]; do
      wait -n
    done
    level "$name" "$grade" &
  else
    echo FAIL > "build/logs/verdict-$name"
  fi
done
wait

# Name each level's verdict
echo "== summary"
status=0
for name in "${levels[@]}"; do
  built=$(cat "build/logs/built-$name" 2> /dev/null)
  verdict=$(sed -n 's/^sign-off: //p' "build/logs/signoff-$name.log" 2> /dev/null)
  own=$(sed -n 's/^own scripts: //p' "build/logs/signoff-$name.log" 2> /dev/null)
  result=$(cat "build/logs/verdict-$name" 2> /dev/null)
  [ "$result" = pass ] || status=1
  if [ "$built" != pass ]; then
    verdict="not built"
  fi
  printf "%-22s %-5s %s; own scripts: %s\n" "$name" "${result:-FAIL}" "${verdict:-no verdict}" "${own:-not run}"
done
if [ $status -eq 0 ]; then
  echo "ALL LEVELS PASS: ${#levels[@]} levels signed off, every own script passing"
else
  echo "NOT ALL LEVELS PASS"
fi
exit $status
