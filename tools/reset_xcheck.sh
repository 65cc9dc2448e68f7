#!/bin/bash
# Four-state reset check: no control output or control flop unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."

out=${OUT:-build/reset_xcheck}
mkdir -p "$out"

# Take the SRAM macro's model from the level's settings
if [ -z "${SRAM_MODEL:-}" ]; then
  echo "reset check: SRAM_MODEL, the SRAM model of the level's settings, is unset"
  echo "RESET CHECK FAIL"
  exit 1
elif [ ! -f "$SRAM_MODEL" ]; then
  echo "reset check: the SRAM model $SRAM_MODEL is missing"
  echo "RESET CHECK FAIL"
  exit 1
fi

# RTL by default, from design.json or from the list in RTL_FILES; NETLIST=path
# checks a netlist with the kit's RVT cell models, copied at run time as LVT
# and SLVT twins, which the kit does not ship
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
  elif [ -n "${RTL_FILES:-}" ]; then
    cat "$RTL_FILES"
  else
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  fi
  echo "$SRAM_MODEL"
  [ -n "${NETLIST:-}" ] || echo tb/models/ICGx1_ASAP7_75t_R.v
  echo tb/ntt_reset_xcheck_tb.sv
} > "$out/files.f"

# Simulate, with a dump of every signal of the RTL
echo "reset check: four states, $(wc -l < "$out/files.f") files"
rm -f "$out/dump.vcd"
if [ -n "${NETLIST:-}" ]; then
  options=(--gates)
else
  options=(--dump "$out/dump.vcd")
fi
bash tools/simulate.sh -f "$out/files.f" --top ntt_reset_xcheck_tb "${options[@]}" "$@" > "$out/sim.log" 2>&1 || true
tail -3 "$out/sim.log"
status=0
grep -q "^RESET CHECK PASS" "$out/sim.log" && ! grep -q "ERROR" "$out/sim.log" || status=1

# Check the control flops of the RTL
# A flop with no reset can read as known at the ports, because the RTL's case
# defaults and comparisons turn an unknown state into a known output. So every
# flop on the free clock is read from the dump as well. It must be known when
# rst_n rises, or become known in the idle cycles after it, as pipeline flops
# without a reset do. Gate-level runs have no such optimism and skip this.
if [ -z "${NETLIST:-}" ]; then
  python3 - "$out/files.f" "$out/dump.vcd" <<'EOF' || status=1
import re
import sys

TOP = "ntt_reset_xcheck_tb"
DUT = TOP + ".dut"

# Find the registers on the free clock and the instances of every module
registers = {}
instances = {}
for path in open(sys.argv[1]).read().split():
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = module.groups()
        found = set()
        for block in re.finditer(r"always_ff\s*@\(\s*posedge\s+clk\s*\)", body):
            depth = 0
            end = len(body)
            for token in re.finditer(r"\bbegin\b|\bend\b|;", body[block.end():]):
                depth += {"begin": 1, "end": -1}.get(token.group(), 0)
                if depth == 0 and token.group() != "begin":
                    end = block.end() + token.end()
                    break
            for target in re.findall(r"([\w\[\]{}, .:'-]+?)\s*<=", body[block.end():end]):
                found.update(re.findall(r"\b[A-Za-z_]\w*\b", re.sub(r"\[[^\]]*\]", "", target)))
        registers[name] = found
        instances[name] = {instance: kind for kind, instance in re.findall(
            r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", body, re.M)}

# Map the dump's codes to those registers, and follow rst_n
watched = {}
names = {}
scopes = []
reset_code = None
values = {}
with open(sys.argv[2]) as stream:
    for line in stream:
        words = line.split()
        if words[:1] == ["$scope"]:
            path = ".".join([scope for scope, _ in scopes] + [words[2]])
            parent = scopes[-1][1] if scopes else None
            if path == DUT:
                module = "ntt_engine"
            elif parent:
                module = instances.get(parent, {}).get(words[2], parent)
            else:
                module = None
            scopes.append((words[2], module))
        elif words[:1] == ["$upscope"]:
            scopes.pop()
        elif words[:1] == ["$var"]:
            path = ".".join(scope for scope, _ in scopes)
            if path == TOP and words[4] == "rst_n":
                reset_code = words[3]
            if scopes and scopes[-1][1] and words[4] in registers.get(scopes[-1][1], ()):
                watched.setdefault(words[3], []).append(f"{path}.{words[4]}")
        elif words[:1] == ["$enddefinitions"]:
            break
    if reset_code is None or not watched:
        print("reset check: the dump has no rst_n or no control flops")
        sys.exit(1)

    # Take the values when rst_n rises, and at the end of the run
    at_release = None
    reset_seen = False
    for line in stream:
        if line[0] == "#" and at_release is None and reset_seen and values.get(reset_code) == "1":
            at_release = dict(values)
        if line[0] in "bB":
            value, code = line[1:].split()
        elif line[0] in "01xzXZ":
            value, code = line[0], line[1:].strip()
        else:
            continue
        values[code] = value
        if code == reset_code and value == "0":
            reset_seen = True
if at_release is None:
    print("reset check: rst_n never rose after reset in the dump")
    sys.exit(1)

def unknown(state, code):
    return re.search(r"[xzXZ]", state.get(code, "x")) is not None

stuck = sorted(name for code in watched if unknown(at_release, code) and unknown(values, code) for name in watched[code])
flushed = sum(1 for code in watched if unknown(at_release, code) and not unknown(values, code))
print(f"reset check: {len(watched)} control flops on the free clock, {flushed} known only after reset, {len(stuck)} never known")
for name in stuck:
    print(f"reset check: never known: {name}")
sys.exit(1 if stuck else 0)
EOF
fi

if [ $status -ne 0 ]; then
  echo "RESET CHECK FAIL"
else
  echo "RESET CHECK PASS"
fi
exit $status
