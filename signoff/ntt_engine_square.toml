# Sign-off of the ntt_engine_square hard macro

include = "signoff/ntt_engine_square.limits.toml"
design = "design.json"
patience = 3

# A trial build of the level signs off with -D build=build/flow_square/NAME
[vars]
build = "build/flow_square"

[files]
synth = "$build/synth/ntt_engine.synth.v"
def = "$build/final/ntt_engine.def"
gds = "$build/final/ntt_engine.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/ntt_engine.sdc", "constraints/sram_checks.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ntt_engine.sdc", "constraints/sram_checks.sdc"]
vars = { mode = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches eight chains after placement"
