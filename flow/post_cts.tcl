# After the clock tree

set flow_dir [file dirname [info script]]
source [file join $flow_dir clock_nets.tcl]

# Read the constraints again with the tree built, so that port budgets count from
# the registers' mean clock arrival, then repair timing
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
source [file join $flow_dir ingress_margin.tcl]
repair_design -case_ports -slew_margin 20

# Repair setup with the port paths free, then keep them from hold repair
# until the ECO stage
repair_timing_helper -setup
source [file join $flow_dir hold_ports.tcl]
set_dont_touch [port_hold_nets]
repair_timing_helper -hold

# Repair hold in the shift mode too, then return to the functional constraints.
# The flow's timer clocks every flop and SRAM in this mode, behind the gates
# too, as sign-off does (run shift-clocks-1).
set ::mode shift
source $::env(CONSTRAINTS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set ::mode func
source $::env(CONSTRAINTS)
source [file join $flow_dir ingress_margin.tcl]

detailed_placement
