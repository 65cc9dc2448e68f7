#!/bin/bash
# Spare flop off its chain
set -uo pipefail
cd "$(dirname "$0")/../../.."

build=build/flow${RUN:+/$RUN}
work=build/ci/own/spare_off_chain
rm -rf "$work"
mkdir -p "$work"

# Pick a spare flop on a shortest chain, so that the chains end two flops apart
python3 flow/scan_chains.py "$build/placed.v" "$work/chains.csv" | tail -1 || exit 1
spare=$(python3 -c '
import csv, sys
rows = [row for row in csv.DictReader(open(sys.argv[1])) if row["chain"] != "none" and row["instance"][:9] != "scan_out["]
lengths = {}
for row in rows:
    lengths[row["chain"]] = lengths.get(row["chain"], 0) + 1
shortest = min(lengths.values())
print(next(row["instance"] for row in rows if row["spare"] == "1" and lengths[row["chain"]] == shortest))
' "$work/chains.csv") || exit 1
echo "spare_off_chain: $spare taken off its chain"

# Take the spare off its chain in the placed netlist and layout
python3 tests/cases/own/spare_off_chain.py "$spare" "$build/placed.v" "$work/placed.v" || exit 1
python3 tests/cases/own/spare_off_chain.py "$spare" "$build/placed.def" "$work/placed.def" || exit 1

# Run a check and pass only on its failure with every expected message
expect_failure() {
  local name=$1 log=$work/$1.log
  shift 1
  local patterns=()
  while [ "$1" != -- ]; do
    patterns+=("$1")
    shift
  done
  shift
  echo "spare_off_chain: $name: $*"
  "$@" > "$log" 2>&1
  local status=$?
  grep -E "FAULT|fault|FAIL|^ok +(chain|[0-9]+ of [0-9]+ spare)" "$log"
  echo "spare_off_chain: $name exited with status $status"
  if [ $status -eq 0 ]; then
    echo "spare_off_chain: FAILED, $name passed its bad input"
    return 1
  fi
  for pattern in "${patterns[@]}"; do
    if ! grep -Eq -- "$pattern" "$log"; then
      echo "spare_off_chain: FAILED, $name failed without the message /$pattern/"
      return 1
    fi
  done
}

expect_failure scan_shift \
  "^scan: fault: $spare: SI unconnected$" "^scan: fault: spare flop $spare is on no whole chain$" \
  '^scan: fault: chains of [0-9]+ to [0-9]+ flops, more than 1 apart$' '^SCAN FAIL: ' -- \
  python3 signoff/scripts/scan_shift.py --netlist "$work/placed.v" --out "$work/scan" --scratch "$work/scratch" || exit 1
expect_failure check_floorplan \
  "^FAULT [0-9]+ of [0-9]+ spare flops on a chain: off are $spare$" '^FAULT chains within 2 flops' \
  "^FAULT 1 spare pins not tied low or left open: $spare/SI$" -- \
  openroad -exit -python flow/check_floorplan.py "$work/placed.def" --config flow/config_1067.mk --netlist "$build/synth/ntt_engine.synth.v" || exit 1
echo "spare_off_chain: failed as expected"
