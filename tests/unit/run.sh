#!/usr/bin/env bash
# Arithmetic unit benches
#
# Usage: tests/unit/run.sh [bench..]   (default: all)
# Builds go to $UNIT_BUILD, by default build/unit under the repository root.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit}
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(mod_add_sub constant_multiplier lane_multiplier butterfly)
fi

sources=(
  tb/models/ICGx1_ASAP7_75t_R.v
  rtl/ntt_pkg.sv
  rtl/ntt_clock_gate.sv
  rtl/ntt_gated_register.sv
  rtl/ntt_mod_add_sub.sv
  rtl/ntt_montgomery_reduce.sv
  rtl/ntt_carry_save_tree.sv
  rtl/ntt_constant_multiplier.sv
  rtl/ntt_lane_multiplier.sv
  rtl/ntt_butterfly.sv
)

mkdir -p "$build" || exit 1
failed=0
cd "$root" || exit 1
for bench in "${benches[@]}"; do
  top=ntt_${bench}_tb
  echo "== $bench: building"
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module "$top" -Mdir "$build/$bench" "${sources[@]}" "tests/unit/$top.sv" > "$build/$bench.build.log" 2>&1; then
    echo "== $bench: build failed, see $build/$bench.build.log"
    failed=1
    continue
  fi

  echo "== $bench: running"
  "$build/$bench/V$top" | grep -v '^- ' | tee "$build/$bench.log"
  if [ "$(grep -c 'BENCH FAIL' "$build/$bench.log")" -ne 0 ] || [ "$(tail -n 1 "$build/$bench.log")" != "BENCH PASS" ]; then
    echo "== $bench: FAILED"
    failed=1
  else
    echo "== $bench: passed"
  fi
done

if [ $failed -ne 0 ]; then
  echo "unit benches: FAILED"
  exit 1
fi
echo "unit benches: all passed"
