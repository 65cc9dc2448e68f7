# Sign-off of the ntt_engine_1200 hard macro

include = "signoff/ntt_engine_1200.limits.toml"
design = "design_1200.json"
patience = 3

[files]
synth = "build/flow_1200/synth/ntt_engine.synth.v"
def = "build/flow_1200/final/ntt_engine.def"
gds = "build/flow_1200/final/ntt_engine.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/ntt_engine.sdc", "constraints/sram_checks.sdc"]
vars = { mode = "func", grade = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/ntt_engine.sdc", "constraints/sram_checks.sdc"]
vars = { mode = "shift", grade = "1200" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches eight chains after placement"

# Outline and pins of the routed ntt_engine
[frozen]
start = "build/flow/final/ntt_engine.def"
keep = ["pins", "pin_order", "outline"]
reason = "ntt_engine_1200 takes the place of ntt_engine unchanged, so it keeps the die, core, pin shapes and pin order of the routed ntt_engine"
