# Sign-off of the ntt_engine hard macro

include = "signoff/ntt_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/ntt_engine.synth.v"
def = "build/flow/final/ntt_engine.def"
gds = "build/flow/final/ntt_engine.gds"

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
