# Multiplier padding

# Give every cell of the partial-product arrays, in the lane multipliers and
# in the butterfly's constant multipliers, one site of room on each side. The
# arrays of XOR and adder cells have the most wire per cell of the block, and
# placed at the common density they left the gcells above them over capacity.
set arrays [get_cells -hierarchical *.u_partial.*]
set_placement_padding -instances $arrays -left 1 -right 1
puts "Padding: [llength $arrays] cells of the partial-product arrays"
