#!/bin/bash
# Four-state reset check in Poppy: no control output unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/reset_xcheck}
mkdir -p "$out"

# RTL by default; NETLIST=path checks a netlist with the kit's RVT cell models,
# copied at run time as LVT and SLVT twins, which the kit does not ship
if [ -n "${NETLIST:-}" ]; then
  mkdir -p "$out/models"
  for source in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
    name=$(basename "$source")
    cp "$source" "$out/models/$name"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$source" > "$out/models/${name/RVT/LVT}"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$source" > "$out/models/${name/RVT/SLVT}"
  done
fi
{
  if [ -n "${NETLIST:-}" ]; then
    echo "$NETLIST"
    ls "$out"/models/*.v
    echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v"
  else
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  fi
  echo tb/models/fakeram_256x64.v
  [ -n "${NETLIST:-}" ] || echo tb/models/ICGx1_ASAP7_75t_R.v
  echo tb/ntt_reset_xcheck_tb.sv
} > "$out/files.f"

echo "reset check: poppy sim, four states, $(wc -l < "$out/files.f") files"
poppy sim -f "$out/files.f" --top ntt_reset_xcheck_tb ${NETLIST:+-nospecify} "$@" > "$out/sim.log" 2>&1 || true
tail -3 "$out/sim.log"
grep -q "^RESET CHECK PASS" "$out/sim.log" && ! grep -q "ERROR" "$out/sim.log"
