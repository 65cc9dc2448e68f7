# After the clock tree

# Read the constraints again with the tree built, so that port budgets count from
# the registers' mean clock arrival, then repair timing.
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
repair_timing_helper
detailed_placement
