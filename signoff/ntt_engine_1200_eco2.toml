# Sign-off of ntt_engine_1200 after the second metal revision eco2

include = "signoff/ntt_engine_1200_eco2.limits.toml"
design = "build/eco2/design_1200.json"
patience = 3

[files]
synth = "build/eco2/flow_1200/synth/ntt_engine.synth.v"
def = "build/eco2/flow_1200/final/ntt_engine.def"
gds = "build/eco2/flow_1200/final/ntt_engine.gds"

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

# eco1's routed database, changed in metal alone
[frozen]
start = "build/eco2/flow_1200/start/ntt_engine.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9"]
reason = "eco2 is the second metal revision, on the routed ntt_engine_1200_eco1 of release 1.2: every cell, fill and spares included, keeps its master and place, the pins, outline and clock tree stay as they are, and M5 to M9 with the vias that land on them are unchanged, so that only the masks of M1 to M4 and V1 to V3 change against eco1"

# The revision's own goals: no cell added, removed, resized or moved, and only
# the five nets that the edits need routed again (the carry net, and the
# bypass's driver and tie nets, routed; the two old nets cut back)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5
