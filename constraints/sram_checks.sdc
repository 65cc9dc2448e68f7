# SRAM check guard
#
# The kit's SRAM macros have a single typical view (25 C, 0.7 V), with the
# same setup and hold time at every address, data, write-enable and
# chip-enable input, and that view stands in at the slow and the fast corner.
# The functional constraints derate the macros' delays by 10% either way;
# a delay derate leaves timing checks as they are. Their setup and hold checks
# therefore take 10% here: the late check derate scales setup checks and the
# early one hold checks, so that 1.10 on both widens each.
#
# Read after the functional constraints, in both modes, by the ECO stage on
# the routed block, the final reports, the hand-off views and sign-off.
# Synthesis, placement, the clock tree and routing read the functional
# constraints alone, and the ECO stage closes the SRAM inputs against these
# checks (specification, SRAM check guard).
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram*]
