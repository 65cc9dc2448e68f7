# Sign-off of ntt_engine_1200 after the metal-only ECO eco1

include = "signoff/ntt_engine_1200_eco1.limits.toml"
design = "build/eco1/design_1200.json"
patience = 3

[files]
synth = "build/eco1/flow_1200/synth/ntt_engine.synth.v"
def = "build/eco1/flow_1200/final/ntt_engine.def"
gds = "build/eco1/flow_1200/final/ntt_engine.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/ntt_engine.sdc"]
vars = { mode = "func", grade = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/ntt_engine.sdc"]
vars = { mode = "shift", grade = "1200" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches eight chains after placement"
