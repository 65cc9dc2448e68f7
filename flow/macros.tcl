# SRAM placement

# Each slot names the instance pattern of one SRAM. Rows run west to east: set A
# and the twiddle table on the north edge, set B and the coset table on the south edge.
set north {A0 A1 twiddle A2 A3}
set south {B0 B1 coset B2 B3}
set slot_patterns {
  A0 {u_data_buffer.g_set\[0\].g_bank\[0\].*}
  A1 {u_data_buffer.g_set\[0\].g_bank\[1\].*}
  A2 {u_data_buffer.g_set\[0\].g_bank\[2\].*}
  A3 {u_data_buffer.g_set\[0\].g_bank\[3\].*}
  B0 {u_data_buffer.g_set\[1\].g_bank\[0\].*}
  B1 {u_data_buffer.g_set\[1\].g_bank\[1\].*}
  B2 {u_data_buffer.g_set\[1\].g_bank\[2\].*}
  B3 {u_data_buffer.g_set\[1\].g_bank\[3\].*}
  twiddle {u_table_store.g_table\[0\].*}
  coset {u_table_store.g_table\[1\].*}
}

# Find the SRAMs
# The level's settings name the macro and the instances that hold one memory,
# low bits first, so that each slot takes one macro or a row of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master $::env(SRAM_MASTER)
set part_patterns $::env(SRAM_INSTANCES)
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set parts [llength $part_patterns]
set expected [expr {[dict size $slot_patterns] * $parts}]
if {[llength $srams] != $expected} {
  utl::error FLW 901 "expected $expected $sram_master instances, found [llength $srams]"
}

# Match each slot to exactly one SRAM of each part, low bits first
set slot_inst [dict create]
foreach {slot pattern} $slot_patterns {
  set members {}
  foreach part $part_patterns {
    set matches {}
    foreach inst $srams {
      set name [string map {\\ {}} [$inst getName]]
      if {[string match $pattern $name] && [string match $part $name]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      utl::error FLW 902 "slot $slot pattern $pattern part $part matches [llength $matches] SRAMs"
    }
    lappend members [lindex $matches 0]
  }
  dict set slot_inst $slot $members
}

# Measure the core and the SRAM
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set master [[lindex $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Size the flanks for their units
# Ingress, the sequencer and the reset stages take the west flank and egress the
# east flank, at half density over the core height, but no narrower than 8 um,
# which leaves room for the port buffers.
set flank_units {west {u_ingress u_sequencer u_reset} east {u_egress}}
set flank_area {west 0.0 east 0.0}
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] .] 0]
  dict for {flank units} $flank_units {
    if {$unit in $units} {
      set master [$inst getMaster]
      dict set flank_area $flank [expr {[dict get $flank_area $flank] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
}
set core_height [expr {$core_top - $core_bottom}]
dict for {flank area} $flank_area {
  set width [expr {max(8.0, $area / (0.5 * $core_height))}]
  dict set flank_width $flank $width
  puts [format "Flank %s: %.1f um2 of cells, %.2f um wide" $flank $area $width]
}

# Spread two pairs and a single memory across the rest of the width
# A memory of one SRAM pairs with its neighbour, the two facing their pin
# edges across a channel that opens onto the central band. A memory of two
# SRAMs faces its own two pin edges across a channel of 6 um (150 signal
# pins, against 278 in the 10 um of a pair of single SRAMs), and the two
# memories of a pair abut. The two gaps between the three groups are equal.
if {$parts == 1} {
  set inner_channel 0.0
  set channel 10.0
} else {
  set inner_channel 6.0
  set channel 0.0
}
set memory_width [expr {$parts * $sram_width + ($parts - 1) * $inner_channel}]
set pair_width [expr {2 * $memory_width + $channel}]
set gap [expr {($core_width - [dict get $flank_width west] - [dict get $flank_width east] - 2 * $pair_width - $memory_width) / 2.0}]
set pair0_left [expr {$core_left + [dict get $flank_width west]}]
set single_left [expr {$pair0_left + $pair_width + $gap}]
set pair1_left [expr {$single_left + $memory_width + $gap}]
set columns [list \
  $pair0_left [expr {$pair0_left + $memory_width + $channel}] \
  $single_left \
  $pair1_left [expr {$pair1_left + $memory_width + $channel}]]
puts [format "Memories %.2f um wide, gaps of %.2f um beside the single memory" $memory_width $gap]

# Turn each SRAM so that its pins face the channel and its read data the band
# In R0 the pins are on the west edge with the read data at the foot, so south
# SRAMs are flipped about the x axis to bring that foot up. The western SRAM
# of a two-SRAM memory is mirrored to face its eastern one.
if {$parts == 1} {
  set north_orients {MY R0 R0 MY R0}
  set south_orients {R180 MX MX R180 MX}
} else {
  set north_orients [lrepeat 5 {MY R0}]
  set south_orients [lrepeat 5 {R180 MX}]
}

foreach row {north south} {
  if {$row eq "north"} {
    set y [expr {$core_top - $sram_height}]
    set orients $north_orients
  } else {
    set y $core_bottom
    set orients $south_orients
  }
  foreach slot [set $row] memory_x $columns memory_orients $orients {
    foreach inst [dict get $slot_inst $slot] orient $memory_orients part [lrange {0 1 2 3 4 5 6 7} 0 [expr {$parts - 1}]] {
      set x [expr {$memory_x + $part * ($sram_width + $inner_channel)}]
      puts "Placing [$inst getName] ($slot) at [format {%.3f %.3f} $x $y] $orient"
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient

      # Step a north SRAM down by an M4 pitch while snapping its pins to the
      # tracks has lifted it past the core
      while {[[$inst getBBox] yMax] > [$core yMax]} {
        set y [expr {$y - 0.048}]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
      }
      $inst setPlacementStatus FIRM
    }
  }
}
