#!/usr/bin/env bash
# Arithmetic unit benches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
simulate=${SIMULATE:-$root/tools/simulate.sh}
logs=${UNIT_BUILD:-$root/build/unit}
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

mkdir -p "$logs" || exit 1
failed=0
cd "$root" || exit 1
for bench in "${benches[@]}"; do
  top=ntt_${bench}_tb
  log=$logs/$bench.log

  # Compile and run; the bench's last line gives the verdict
  echo "== $bench: simulating"
  "$simulate" --top "$top" --timescale 1ns/1ps "${sources[@]}" "tests/unit/$top.sv" > "$log" 2>&1
  status=$?
  cat "$log"
  if [ $status -ne 0 ] || grep -q 'BENCH FAIL' "$log" || [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
    echo "== $bench: FAILED (exit status $status, see $log)"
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
