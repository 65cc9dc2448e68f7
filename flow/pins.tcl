# Pin placement

# Ingress goes on the west edge and egress on the east edge, both on M4 in bit
# order from south to north. clk takes the middle of the west edge, and scan_in[i]
# and scan_out[i] the middle of chain i's stripe, as chains run in horizontal stripes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set chains 8

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Spread the bus pins evenly, and put each special pin halfway between two of them
proc place_edge {x bottom height names specials} {
  set layer M4
  set pitch [expr {$height / ([llength $names] + 1)}]
  set slot 1
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$bottom + $slot * $pitch}]] -force_to_die_boundary
    incr slot
  }
  dict for {name y} $specials {
    set half [expr {round(($y - $bottom) / $pitch - 0.5) + 0.5}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$bottom + $half * $pitch}]] -force_to_die_boundary
  }
}

# Pin scan ports and the clock
set stripe [expr {$die_height / $chains}]
set west_pinned [dict create clk [expr {$die_bottom + $die_height / 2}]]
set east_pinned [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set y [expr {$die_bottom + ($chain + 0.5) * $stripe}]
  dict set west_pinned "scan_in\[$chain\]" $y
  dict set east_pinned "scan_out\[$chain\]" $y
}

# Place the west edge
set west [concat \
  [lrange [bus_bits s_axis_tdata 128] 0 63] \
  rst_n scan_en s_axis_tvalid s_axis_tready s_axis_tuser s_axis_tlast \
  [lrange [bus_bits s_axis_tdata 128] 64 127]]
place_edge $die_left $die_bottom $die_height $west $west_pinned

# Place the east edge
set east [concat \
  [lrange [bus_bits m_axis_tdata 128] 0 63] \
  m_axis_tvalid m_axis_tuser\[0\] m_axis_tuser\[1\] m_axis_tlast \
  [lrange [bus_bits m_axis_tdata 128] 64 127]]
place_edge $die_right $die_bottom $die_height $east $east_pinned
