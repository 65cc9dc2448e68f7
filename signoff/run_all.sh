#!/bin/bash
# Sign-off of every level
cd "$(dirname "$0")/.."
mkdir -p build/logs

# Both grades build side by side at a pinned thread count, then both ECOs on
# them, and the four levels are signed off two at a time. Every argument goes
# to the sign-off command; its thread count is pinned unless one is given.
threads=${THREADS:-7}
arguments=("$@")
if [[ " $* " != *" -j "* ]]; then
  arguments+=(-j "$threads")
fi
status=0
declare -A verdicts

build() {
  local name=$1
  shift
  echo "== build $name: make $*"
  if make --no-print-directory THREADS="$threads" "$@" > "build/logs/build-$name.log" 2>&1; then
    echo "   built $name"
  else
    tail -20 "build/logs/build-$name.log"
    echo "   FAILED to build $name (build/logs/build-$name.log)"
    return 1
  fi
}

level() {
  local name=$1 grade=$2 revision=$3
  echo "== sign-off of $name"
  REVISION=$revision bash signoff/run.sh "$grade" "${arguments[@]}" > "build/logs/signoff-$name.log" 2>&1
  local result=$?
  grep -E "^(sign-off|own scripts):" "build/logs/signoff-$name.log" | sed "s/^/   $name /"
  return $result
}

# Build both grades, then both ECOs
build ntt_engine views GRADE=1067 & first=$!
build ntt_engine_1200 views GRADE=1200 & second=$!
wait $first || status=1
wait $second || status=1
if [ $status -eq 0 ]; then
  build ntt_engine_eco1 views GRADE=1067 REVISION=eco1 & first=$!
  build ntt_engine_1200_eco1 views GRADE=1200 REVISION=eco1 & second=$!
  wait $first || status=1
  wait $second || status=1
fi
if [ $status -ne 0 ]; then
  echo "SIGNOFF FAIL: a level did not build"
  exit 1
fi

# Sign off the grades, then the ECOs
for pair in "ntt_engine 1067 base ntt_engine_1200 1200 base" \
            "ntt_engine_eco1 1067 eco1 ntt_engine_1200_eco1 1200 eco1"; do
  set -- $pair
  level "$1" "$2" "$3" & first=$!
  level "$4" "$5" "$6" & second=$!
  wait $first && verdicts[$1]=pass || { verdicts[$1]=FAIL; status=1; }
  wait $second && verdicts[$4]=pass || { verdicts[$4]=FAIL; status=1; }
done

# Name each level's verdict
echo "== summary"
for name in ntt_engine ntt_engine_1200 ntt_engine_eco1 ntt_engine_1200_eco1; do
  verdict=$(sed -n 's/^sign-off: //p' "build/logs/signoff-$name.log")
  own=$(sed -n 's/^own scripts: //p' "build/logs/signoff-$name.log")
  printf "%-22s %-5s %s; own scripts: %s\n" "$name" "${verdicts[$name]}" "${verdict:-no verdict}" "${own:-not run}"
done
if [ $status -eq 0 ]; then
  echo "ALL LEVELS PASS: 4 levels signed off, every own script passing"
else
  echo "NOT ALL LEVELS PASS"
fi
exit $status
