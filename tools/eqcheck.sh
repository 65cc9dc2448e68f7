#!/usr/bin/env bash
# Equivalence of a layout netlist and the RTL

set -euo pipefail

out=$1
netlist=$2
stages=$3
shift 3
threads=${THREADS:-8}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$out"
out=$(readlink -f "$out")
rm -rf "$out/in"
mkdir -p "$out/in"

# Collect the slow libraries
: "${SRAM_MASTER:?SRAM_MASTER, the SRAM macro of the level, is unset}"
lib_args=()
lib_list=""
for vt in RVT LVT SLVT; do
  for file in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
              AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    lib_args+=(--lib "$libs/asap7sc7p5t_$file")
    lib_list+="'$libs/asap7sc7p5t_$file', "
  done
done
lib_args+=(--lib "$libs/$SRAM_MASTER.lib")
lib_list+="'$libs/$SRAM_MASTER.lib'"

# Write the reference without the scan outputs, which the RTL ties low
echo "eqcheck: reference from the RTL"
gatesyn ref --top ntt_engine "${lib_args[@]}" --remove-port scan_out \
  --findings "$out/in/findings.txt" -o "$out/in/reference.v" "$@" > "$out/reference.log" 2>&1

# Copy the netlist with scan_out made an inner wire
echo "eqcheck: netlist $netlist"
python3 - "$netlist" "$out/in/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
body = re.sub(r"^(\s*)output\s+\[7:0\]\s+scan_out\s*;", r"\1wire [7:0] scan_out;", text[header_end:], flags=re.M)
open(sys.argv[2], "w").write(header + body)
EOF
cp -r "$stages" "$out/in/stages"

# Prove with scan_en held at 0, the functional mode
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'ntt_engine'
verilog_design2_top: 'ntt_engine'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1200
threads: $threads
report_json: 'report.json'
EOF
echo "eqcheck: proving"
cd "$out"
status=0
eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
grep -h "Verdict" eqcheck.log || tail -5 eqcheck.log
exit $status
