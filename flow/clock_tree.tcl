# Clock tree plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the bank clock gates
# Each gate goes to the middle of the flops that it clocks, so that its gated
# net is short and its subtree starts inside the bank. The placer leaves a gate
# near its enable logic instead, up to 70 um from its bank.
set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [[$iterm getInst] getLocation] x y
      incr count
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$count == 0} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set farthest [expr {max($farthest, (abs($x - $old_x) + abs($y - $old_y)) / double($dbu))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts [format "Clock gates: %d moved beside their banks, the farthest by %.1f um" $moved $farthest]
detailed_placement

# Find the clock centre
# The root goes where the registers are centred along the band's middle line,
# which is also the height of the clk pin, so the trunk is one straight run.
set sum_x 0.0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {([$master isSequential] || [$master isBlock]) && [$inst findITerm GCLK] eq "NULL"} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x + [$master getWidth] / 2}]
    incr registers
  }
}
set pin [$block findBTerm clk]
set pin_box [[lindex [$pin getBPins] 0] getBBox]
set trunk_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set root_x [expr {$sum_x / $registers / $dbu}]
set core [$block getCoreArea]
set entry_x [expr {[$core xMin] / double($dbu) + 1.0}]

# Build the trunk
# A buffer at the pin drives the trunk east to the root buffer, because the
# port's own driver cannot drive that run within the clock slew limit. Both
# stay as placed, and the tree is built below the root.
set trunk_cell BUFx16f_ASAP7_75t_L
set entry [insert_buffer -net clk -buffer_cell $trunk_cell -location [list $entry_x $trunk_y] \
  -buffer_name clock_entry -net_name clock_trunk]
set trunk [[[$block findInst [get_full_name $entry]] findITerm Y] getNet]
set sinks {}
foreach iterm [$trunk getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set root [insert_buffer -load_pins [get_pins $sinks] -buffer_cell $trunk_cell -location [list $root_x $trunk_y] \
  -buffer_name clock_root -net_name clock_tree]
set_dont_touch [list $entry $root]
set_dont_touch [get_nets clk]
set_dont_touch [get_nets [$trunk getName]]
puts [format "Clock trunk: from the pin at %.1f um to the root at %.1f um, the centre of %d registers" $entry_x $root_x $registers]
