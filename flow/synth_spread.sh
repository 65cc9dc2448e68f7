#!/bin/bash
# Synthesis spread of two RTLs in both grades, through today's synthesis:
# - function-neutral variants of each RTL (names and declaration order,
#   flow/rtl_variant.py), each simulated by the locked bench on one case and
#   held to its RTL's own bench result;
# - single draws of synthesis on each RTL as it stands (SYNTH_SEED, with
#   SYNTH_TRIES=1), since synthesis meets the gates in an order that a
#   change of the logic draws anew.
#   flow/synth_spread.sh BASE_COMMIT VARIANTS SEEDS [THREADS]
# BASE_COMMIT names the first RTL (release 1.3's: f14c341); the checkout's
# RTL is the second. Netlists in build/flow*/spread_*, logs in build/spread,
# and the table by unit and kind in build/spread/units_GRADE.txt.
set -u
base=${1:?base commit}
variants=${2:?number of name and order variants}
seeds=${3:?number of synthesis draws}
threads=${4:-4}
out=build/spread

# Take the SRAM model of the level's settings for the bench
if [ -z "${SRAM_MODEL:-}" ]; then
  echo "synth_spread: SRAM_MODEL, the SRAM model of the level's settings, is unset"
  exit 1
elif [ ! -f "$SRAM_MODEL" ]; then
  echo "synth_spread: the SRAM model $SRAM_MODEL is missing"
  exit 1
fi
rm -rf $out
mkdir -p $out/src_base $out/src_head
git archive "$base" rtl design.json design_1200.json | tar -x -C $out/src_base
git archive HEAD rtl design.json design_1200.json | tar -x -C $out/src_head
failed=0

# The locked bench on a variant's RTL, case random_1, as the own bad-input
# cases run it on a patched egress; the run's own lines ("- ") are left out
bench() {
  local design=$1 work=$2
  mkdir -p $work
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design > $work/rtl.f
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -j $threads --Mdir $work/obj -o bench --top-module ntt_engine_tb -Irtl \
    "$SRAM_MODEL" tb/models/ICGx1_ASAP7_75t_R.v -f $work/rtl.f tb/ntt_engine_tb.sv > $work/build.log 2>&1 || return 1
  $work/obj/bench +test=random_1 +cases=tests/cases > $work/raw.log 2>&1
  grep -v "^- " $work/raw.log > $work/run.log
  tail -1 $work/run.log
}

synth() {
  local rtl=$1 name=$2 seed=$3 grade suffix
  for grade in 1067 1200; do
    suffix=$([ $grade = 1200 ] && echo _1200)
    make --no-print-directory GRADE=$grade THREADS=$threads SYNTH_SEED=$seed SYNTH_TRIES=1 \
      DESIGN_FILE=$out/$rtl/$name/src$suffix/design.json RUN=spread_${rtl}_$name synth \
      > $out/$rtl/$name.synth$suffix.log 2>&1 || { tail -5 $out/$rtl/$name.synth$suffix.log; failed=1; continue; }
    echo "$rtl $name $grade: $(sed -n 's/^cells //p' build/flow$suffix/spread_${rtl}_$name/synth/results.txt) cells"
  done
}

for rtl in base head; do
  mkdir -p $out/$rtl
  for ((k = 0; k < variants; k++)); do
    name=v${k}_s0
    for suffix in "" _1200; do
      python3 flow/rtl_variant.py --design $out/src_$rtl/design$suffix.json --root $out/src_$rtl \
        --variant $k --out $out/$rtl/$name/src$suffix > $out/$rtl/$name.variant$suffix.log 2>&1 \
        || { cat $out/$rtl/$name.variant$suffix.log; failed=1; continue 2; }
    done
    synth $rtl $name 0
    # A name and order variant that synthesis builds alike, names aside
    if [ $k != 0 ]; then
      for suffix in "" _1200; do
        if cmp -s <(sed "s/_v$k\b//g" build/flow$suffix/spread_${rtl}_$name/synth/ntt_engine.synth.v) \
            build/flow$suffix/spread_${rtl}_v0_s0/synth/ntt_engine.synth.v; then
          echo "$rtl $name ${suffix:-_1067}: netlist equals v0_s0's but for the names"
        else
          echo "$rtl $name ${suffix:-_1067}: netlist differs from v0_s0's"
        fi
      done
    fi
    bench $out/$rtl/$name/src/design.json $out/$rtl/$name/bench > $out/$rtl/$name.bench.log 2>&1 \
      || { echo "$rtl $name: bench did not run"; tail -5 $out/$rtl/$name.bench.log; failed=1; continue; }
    if [ $k = 0 ]; then
      echo "$rtl $name: bench $(tail -1 $out/$rtl/$name.bench.log)"
    elif cmp -s $out/$rtl/v0_s0/bench/run.log $out/$rtl/$name/bench/run.log; then
      echo "$rtl $name: bench result equals v0's, line for line"
    else
      echo "$rtl $name: bench result differs from v0's"; failed=1
    fi
  done
  for ((s = 1; s < seeds; s++)); do
    name=v0_s$s
    mkdir -p $out/$rtl/$name
    cp -r $out/$rtl/v0_s0/src $out/$rtl/v0_s0/src_1200 $out/$rtl/$name/
    for suffix in "" _1200; do
      sed -i "s#/v0_s0/#/$name/#" $out/$rtl/$name/src$suffix/design.json
    done
    synth $rtl $name $s
  done
done

for grade in 1067 1200; do
  suffix=$([ $grade = 1200 ] && echo _1200)
  args=()
  for rtl in base head; do
    # The draws of the RTL as it stands; the name variants are reported above
    for netlist in build/flow$suffix/spread_${rtl}_v0_s*/synth/ntt_engine.synth.v; do
      args+=("$rtl=$netlist")
    done
  done
  python3 flow/synth_units.py "${args[@]}" --json $out/units_$grade.json > $out/units_$grade.txt || failed=1
done
exit $failed
