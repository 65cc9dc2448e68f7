# After the clock tree

# Read the constraints again with the tree built, so that port budgets count from
# the registers' mean clock arrival, then repair timing
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
repair_design -case_ports -slew_margin 20
repair_timing_helper

# Repair hold in the shift mode too, then return to the functional constraints.
# The timer passes no edge through a clock gate whose test pin is held at 1, so
# here it sees only the ungated flops. The scan paths of the others were
# repaired above, as the functional mode times the scan inputs as well.
set ::mode shift
source $::env(CONSTRAINTS)
repair_timing -hold -hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set ::mode func
source $::env(CONSTRAINTS)

detailed_placement
