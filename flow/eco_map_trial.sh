#!/usr/bin/env bash
# Spare mapping trial on the faster grade's routed base
set -euo pipefail

trial=${1:?usage: flow/eco_map_trial.sh TRIAL [synth|map|route|signoff|paths|all]}
step=${2:-all}
cd "$(dirname "$0")/.."
patch_file=eco/trials/$trial/rtl.patch
threads=3
: "${PYTHON:=python3}"

# Pick the start and the trial's folder
# START_BUILD and START_SIGNOFF take a development run and its sign-off in
# place of the grade's own; give such a run its own TRIAL_OUT.
start_build=${START_BUILD:-build/flow_1200}
start_signoff=${START_SIGNOFF:-build/signoff/ntt_engine_1200}
start=$start_build/results/asap7/ntt_engine/base
base_netlist=$start_build/synth/ntt_engine.synth.v
start_slack=$start_signoff/timing/func/SS/sta.tsv
out=${TRIAL_OUT:-build/eco_map/ntt_engine_1200/$trial}

# Take the router from the make include
OPENROAD_EXE=${OPENROAD_EXE:-$(make --no-print-directory -s -f tools/tools.mk -f - print-openroad <<<'print-openroad: ; @echo $(OPENROAD_EXE)')}

say() { echo "== eco map trial $trial: $*"; }

# Check the inputs
[ -f "$patch_file" ] || { echo "eco map trial: FAIL: no $patch_file"; exit 1; }
for file in $start/6_final.odb $start/6_final.v $start/6_final.def $base_netlist $start_slack; do
  [ -f "$file" ] || { echo "eco map trial: FAIL: missing input $file"; exit 1; }
done
mkdir -p $out
say "start $start, slack from $start_slack, out $out"

# Patch the sources and synthesize them
# eco/apply.py takes the trial as a revision of its own and refuses a patch
# that applies only with an offset or fuzz.
if [ "$step" = synth ] || [ "$step" = all ]; then
  say "sources: rtl/ with $patch_file"
  $PYTHON eco/apply.py trials/$trial $out > $out/apply.log 2>&1 || { cat $out/apply.log; exit 1; }
  grep "^apply: eco/" $out/apply.log
  # The patched sources take the start's draw of synthesis alone
  seed=$(make --no-print-directory -s print-synth-seed SEED_FROM=$start_build)
  say "synthesis, draw $seed of the start"
  make --no-print-directory synth GRADE=1200 DESIGN_FILE=$out/design_1200.json BUILD=$out/flow THREADS=$threads \
    SYNTH_TRIES=1 SYNTH_SEED=$seed
fi

# Map the changed cone onto spares
if [ "$step" = map ] || [ "$step" = all ]; then
  say "mapping"
  mkdir -p $out/map
  $PYTHON flow/eco_map.py --scope u_egress \
    --base $base_netlist --patched $out/flow/synth/ntt_engine.synth.v \
    --layout $start/6_final.v --def $start/6_final.def \
    --slack $start_slack \
    --out $out/map/mapping.json | tee $out/map/map.log
fi

# Apply the mapping and route the changed nets
if [ "$step" = route ] || [ "$step" = all ]; then
  say "edit and route"
  mkdir -p $out/route $out/final
  cat > $out/route/session.tcl <<EOF
read_db $start/6_final.odb
set eco_nets {}
set eco_cut_nets {}
set eco_used_spares {}
set ::env(ECO_MAP) $out/map/mapping.tcl
source flow/eco_map.tcl
source flow/eco_route.tcl
write_db $out/route/6_final.odb
write_def $out/final/ntt_engine.def
write_verilog $out/final/ntt_engine.v
set summary [open $out/route/summary w]
puts \$summary "spares_used [join [lsort -unique \$eco_used_spares] ,]"
puts \$summary "nets_routed [join [lsort -unique \$eco_nets] ,]"
puts \$summary "nets_cut [join [lsort -unique \$eco_cut_nets] ,]"
close \$summary
EOF
  OUT=$out/route/eco_route $OPENROAD_EXE -exit -no_init -threads $threads $out/route/session.tcl > $out/route/route.log 2>&1 \
    || { tail -30 $out/route/route.log; exit 1; }
  grep -E "^(eco map|eco_route):" $out/route/route.log
  cat $out/route/summary

  # See that only the changed nets differ from the start
  allowed=$(sed -n 's/^nets_\(routed\|cut\) //p' $out/route/summary | tr ',' ' ')
  $PYTHON flow/def_wires.py $start/6_final.def $out/final/ntt_engine.def --upper M5,M6,M7,M8,M9 --allow $allowed \
    > $out/route/def_wires.log || { tail -20 $out/route/def_wires.log; exit 1; }
  tail -3 $out/route/def_wires.log
  grep -q "^upper_layer_changes no" $out/route/def_wires.log \
    || { echo "eco map trial: FAIL: wiring on M5 and above changed"; exit 1; }
fi

# Time the result with sign-off
# The modes, macro and inserted ports come from the level's own configuration,
# up to its frozen section, which compares with the other grade and is
# replaced here by the trial's start.
if [ "$step" = signoff ] || [ "$step" = all ]; then
  say "sign-off of slack, electrical rules and the frozen layers"
  command -v signoff > /dev/null || { echo "eco map trial: FAIL: no signoff command"; exit 1; }
  config=$out/signoff.toml
  level_part=$(awk '/^\[\[macro\]\]/ { keep = 1 } /^\[frozen\]/ || /^\[\[goal\]\]/ { exit } keep' signoff/ntt_engine_1200.toml \
    | awk '{ line[NR] = $0 } END { last = NR; while (last > 0 && (line[last] == "" || line[last] ~ /^#/)) last--;
      for (i = 1; i <= last; i++) print line[i] }')
  grep -q '^name = "func"' <<<"$level_part" \
    || { echo "eco map trial: FAIL: no func mode taken from signoff/ntt_engine_1200.toml"; exit 1; }
  {
    echo "# Sign-off of the spare mapping trial $trial on ntt_engine_1200"
    echo
    echo 'include = "signoff/ntt_engine_1200.limits.toml"'
    echo "name = \"ntt_engine_1200_$trial\""
    echo "design = \"$out/design_1200.json\""
    echo "patience = 3"
    echo
    echo "[files]"
    echo "synth = \"$out/flow/synth/ntt_engine.synth.v\""
    echo "def = \"$out/final/ntt_engine.def\""
    echo
    echo "$level_part"
    echo
    echo "[frozen]"
    echo "start = \"$start/6_final.def\""
    echo 'keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]'
    echo 'layers = ["M5", "M6", "M7", "M8", "M9"]'
    echo "reason = \"the trial is a metal-only edit of the routed base\""
  } > $config

  # Sign-off ends PARTIAL, not PASS, with checks left out, so its exit code is
  # not used. The three checks are read from its report instead.
  rm -rf $out/signoff
  flock /var/cache/ntt-signoff-helpers.lock signoff run $config --only slack,electrical,frozen --out $out/signoff \
    > $out/signoff.log 2>&1 || true
  tail -5 $out/signoff.log
  [ -f $out/signoff/report.json ] || { echo "eco map trial: FAIL: sign-off wrote no report"; exit 1; }
  $PYTHON - "$out" <<'EOF'
import json, sys
out = sys.argv[1]
mapping = json.load(open(f"{out}/map/mapping.json"))
report = json.load(open(f"{out}/signoff/report.json"))
endpoints = [f"{register}/D" for register in mapping["changed_registers"]]
endpoints += [f"{flop['spare']}/D" for flop in mapping["flops"].values()]
missing = 0
for corner, kinds in (("SS", ("setup", "hold")), ("FF", ("setup", "hold"))):
    rows = {}
    for line in open(f"{out}/signoff/timing/func/{corner}/sta.tsv"):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[2] in kinds and fields[5] in endpoints:
            key = (fields[2], fields[5])
            if key not in rows or float(fields[4]) < rows[key][0]:
                rows[key] = (float(fields[4]), fields[6] if len(fields) > 6 else "")
    for kind in kinds:
        for endpoint in endpoints:
            if (kind, endpoint) in rows:
                slack, startpoint = rows[(kind, endpoint)]
                print(f"eco map trial: {corner} {kind} {slack * 1000:+.1f} ps at {endpoint} from {startpoint}")
            else:
                print(f"eco map trial: FAIL: no {kind} slack at {endpoint} in the {corner} facts")
                missing += 1
failed = 0
for name in ("slack", "electrical", "frozen"):
    status = report["checks"].get(name, {}).get("status", "missing")
    print(f"eco map trial: sign-off {name}: {status}")
    failed += status != "pass"
sys.exit(1 if missing or failed else 0)
EOF
fi
# Time each new path on sign-off's parasitics
# Sign-off gives the worst path of each endpoint, which is often not the one
# through the spares, so each spare pin is timed on its own. The changed
# endpoints are timed too, to compare this session with sign-off.
if [ "$step" = paths ] || [ "$step" = signoff ] || [ "$step" = all ]; then
  say "new paths on sign-off's parasitics"
  [ -n "${SRAM_MASTER:-}" ] || { echo "eco map trial: FAIL: SRAM_MASTER is not set (make exports the level's SRAM macro)"; exit 1; }
  pins=$($PYTHON -c '
import json, sys
mapping = json.load(open(sys.argv[1]))
pins = [gate["spare"] + "/Y" for gate in mapping["gates"]]
pins += [flop["spare"] + "/" + pin for flop in mapping["flops"].values() for pin in ("D", "QN")]
pins += [register + "/D" for register in mapping["changed_registers"]]
print(" ".join(pins))' $out/map/mapping.json)
  for corner in SS FF; do
    spef=$out/signoff/parasitics/$corner.spef
    [ -f "$spef" ] || { echo "eco map trial: FAIL: no $spef"; exit 1; }
    cat > $out/route/paths_$corner.tcl <<EOF
set libs \$::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list asap7sc7p5t_INVBUF_\${vt}_${corner}_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_\${vt}_${corner}_nldm_211120.lib.gz \\
      asap7sc7p5t_AO_\${vt}_${corner}_nldm_211120.lib.gz asap7sc7p5t_OA_\${vt}_${corner}_nldm_211120.lib.gz \\
      asap7sc7p5t_SEQ_\${vt}_${corner}_nldm_220123.lib] {
    read_liberty \$libs/\$file
  }
}
read_liberty \$libs/$SRAM_MASTER.lib
read_db $out/route/6_final.odb
set ::mode func
set ::grade 1200
set ::clock_tree_built 1
read_sdc constraints/ntt_engine.sdc
read_spef $spef
foreach pin {$pins} {
  set through [expr {[string match */D \$pin] ? "-to" : "-through"}]
  foreach delay {max min} {
    puts "path \$pin \$delay"
    report_checks \$through [get_pins \$pin] -path_delay \$delay -digits 1
  }
}
EOF
    $OPENROAD_EXE -exit -no_init -threads $threads $out/route/paths_$corner.tcl > $out/route/paths_$corner.log 2>&1 \
      || { tail -20 $out/route/paths_$corner.log; exit 1; }
  done
  $PYTHON - "$out" $pins <<'EOF'
import re, sys
out, pins = sys.argv[1], sys.argv[2:]
failed = 0
for corner in ("SS", "FF"):
    text = open(f"{out}/route/paths_{corner}.log").read()
    for pin in pins:
        for delay, kind in (("max", "setup"), ("min", "hold")):
            block = re.search(rf"^path {re.escape(pin)} {delay}\n(.*?)(?=^path |\Z)", text, re.S | re.M)
            slack = block and re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block.group(1), re.M)
            if not slack:
                print(f"eco map trial: FAIL: no {kind} path through {pin} at {corner}")
                failed += 1
                continue
            start = re.search(r"^Startpoint: (\S+)", block.group(1), re.M).group(1)
            end = re.search(r"^Endpoint: (\S+)", block.group(1), re.M).group(1)
            print(f"eco map trial: {corner} {kind} {float(slack.group(1)):+.1f} ps through {pin}, {start} to {end}")
            failed += slack.group(2) != "MET"
sys.exit(1 if failed else 0)
EOF
fi
say "done"
