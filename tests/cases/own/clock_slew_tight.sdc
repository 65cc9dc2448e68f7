# Clock slew limit below the routed tree's

# Read after the block's constraints. 55 ps lies under the worst clock slew of
# the routed tree at every corner, so the clock-slew check must fail on it.
set_max_transition -clock_path 55 [get_clocks clk]
