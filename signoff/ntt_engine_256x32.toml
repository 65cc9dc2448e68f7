# Sign-off of the ntt_engine_256x32 hard macro

include = "signoff/ntt_engine_256x32.limits.toml"
design = "design_256x32.json"
patience = 3

# A trial build of the level signs off with -D build=build/flow_256x32/NAME
[vars]
build = "build/flow_256x32"

[files]
synth = "$build/synth/ntt_engine.synth.v"
def = "$build/final/ntt_engine.def"
gds = "$build/final/ntt_engine.gds"

[[macro]]
name = "fakeram7_256x32"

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
