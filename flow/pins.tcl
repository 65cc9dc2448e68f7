# Pin placement

# Ingress goes on the west edge and egress on the east edge, both on M4 in bit
# order from south to north. clk takes the middle of the west edge, and the
# scan ports the heights that release 1.0 gave them.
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

# Spread the bus pins evenly, and put each special pin halfway between two of
# them, in the free gap nearest its height
proc place_edge {x bottom height names specials} {
  set layer M4
  set pitch [expr {$height / ([llength $names] + 1)}]
  set slot 1
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$bottom + $slot * $pitch}]] -force_to_die_boundary
    incr slot
  }
  set gaps [llength $names]
  set taken {}
  dict for {name y} $specials {
    set wanted [expr {min(max(round(($y - $bottom) / $pitch - 0.5), 0), $gaps)}]
    for {set step 0} {$step <= 2 * $gaps} {incr step} {
      set gap [expr {$wanted + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
      if {$gap >= 0 && $gap <= $gaps && $gap ni $taken} {
        break
      }
    }
    lappend taken $gap
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$bottom + ($gap + 0.5) * $pitch}]] -force_to_die_boundary
  }
}

# Pin the clock and the scan ports
# Release 1.0 put scan_in[i] and scan_out[i] at the heights of chain i's
# first and last flops in its own placement, on a die 120.96 um high. The
# heights are fixed here, so that every later build of either grade keeps
# release 1.0's pins and pin order and drops into a floorplan made for it,
# wherever the stitching now ends the chains. The chains reach their pins
# over longer wires, which the 10 ns shift clock allows. A die of another
# height takes the same heights scaled to it, which keeps the pin order.
set scan_in_heights {31.788 38.988 52.428 64.044 67.644 69.420 72.108 88.236}
set scan_out_heights {23.196 61.404 65.916 60.492 69.564 62.316 73.212 108.684}
set scale [expr {$die_height / 120.960}]
set west_pinned [dict create clk [expr {$die_bottom + $die_height / 2}]]
set east_pinned [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set west_pinned "scan_in\[$chain\]" [expr {[lindex $scan_in_heights $chain] * $scale}]
  dict set east_pinned "scan_out\[$chain\]" [expr {[lindex $scan_out_heights $chain] * $scale}]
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
