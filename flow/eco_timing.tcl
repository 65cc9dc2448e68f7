# Timing edits on the routed block

source [file join [file dirname [info script]] eco_edit.tcl]

# Start the stage's lists
# The procedures route nothing. They leave the nets to route again in
# ::eco_nets, the nets only cut back in ::eco_cut_nets and the spare cells
# taken in ::eco_used_spares.
foreach list {eco_nets eco_cut_nets eco_used_spares} {
  if {![info exists ::$list]} {
    set ::$list {}
  }
}

proc eco_microns {distance} {
  format %.2f [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Find the one input and one output of a buffer
proc eco_buffer_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {$input ne ""} {
        utl::error FLW 971 "[$inst getName] has more than one input"
      }
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq ""} {
    utl::error FLW 972 "[$inst getName] is not a connected buffer"
  }
  return [list $input $output]
}

proc eco_find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "no cell $name in the block"
  }
  if {[string match spare_* $name]} {
    utl::error FLW 973 "$name is a spare cell"
  }
  return $inst
}

# Find the nearest spare whose name matches, by reach from a point
# A spare whose output net has wiring above M4 is taken only when no other
# serves, because routing that net again would change the upper masks. A tie
# cell may serve several pins, so only gates already taken are passed by.
proc eco_nearest_spare {pattern here {free_output 0}} {
  set block [ord::get_db_block]
  set upper_cost [expr {1000000 * [$block getDbUnitsPerMicron]}]
  set best inf
  set chosen ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name] || ($free_output && $name in $::eco_used_spares)} {
      continue
    }
    set distance [reach $here [centre [$inst getBBox]]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && $free_output} {
        set distance inf
      } elseif {$net ne "NULL" && [upper_wiring $net]} {
        set distance [expr {$distance + $upper_cost}]
      }
    }
    if {$distance < $best} {
      set best $distance
      set chosen $inst
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 974 "no free spare cell matches $pattern"
  }
  return [list $chosen [expr {fmod($best, $upper_cost)}]]
}

# Connect a pin to a net, lifting dont_touch on both for the moment of the move
proc eco_connect {iterm net} {
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  set held_net [$net isDoNotTouch]
  set old [$iterm getNet]
  set held_old [expr {$old eq "NULL" ? 0 : [$old isDoNotTouch]}]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  if {$old ne "NULL"} {
    $old setDoNotTouch $held_old
  }
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
}

# Tie a pin low from the nearest spare tie cell
proc eco_tie_low {iterm} {
  lassign [eco_nearest_spare spare_*_tie_low [centre [$iterm getBBox]]] tie distance
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} {
      set net [$term getNet]
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 975 "[$tie getName] drives no net"
  }
  eco_connect $iterm $net
  lappend ::eco_nets [$net getName]
  lappend ::eco_used_spares [$tie getName]
  puts "eco_timing: [eco_pin_name $iterm] tied low from [$tie getName] on [$net getName], [eco_microns $distance] um"
  return $net
}

# Sort the lists, and drop a cut net that is routed again in full
proc eco_tidy_lists {} {
  set ::eco_nets [lsort -unique $::eco_nets]
  set cut {}
  foreach net [lsort -unique $::eco_cut_nets] {
    if {$net ni $::eco_nets} {
      lappend cut $net
    }
  }
  set ::eco_cut_nets $cut
  set ::eco_used_spares [lsort -unique $::eco_used_spares]
}

# Refuse a net that would be routed again with wires above M4
# The route runs on M2 to M4 alone and would take the upper wires off, which
# changes masks that a metal revision holds.
proc eco_check_upper {net name} {
  if {[upper_wiring $net]} {
    utl::error FLW 976 "$name: [$net getName] has wires above M4, so it cannot be routed again in this revision"
  }
}

# Bypass a buffer
# Its loads move to its driver's net and its input is tied low. The cell stays
# in place with its output net cut back to the output pin.
proc eco_bypass {name} {
  set inst [eco_find_cell $name]
  lassign [eco_buffer_pins $inst] input output
  set source [$input getNet]
  set sink [$output getNet]
  set driver ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 977 "[$source getName] has no driving cell pin"
  }
  if {[llength [$sink getBTerms]] > 0} {
    utl::error FLW 978 "[$sink getName] reaches a port, which a bypass cannot move"
  }
  eco_check_upper $source $name

  # Move every load onto the driver's net
  set from [centre [$driver getBBox]]
  foreach load [$sink getITerms] {
    if {$load eq $output} {
      continue
    }
    set shapes [cut_at_pin $sink $load]
    eco_connect $load $source
    puts "eco_timing: $name bypassed: [eco_pin_name $load] moved from [$sink getName] to [$source getName]\
      ([eco_microns [reach $from [centre [$load getBBox]]]] um from [eco_pin_name $driver]), $shapes shapes cut"
  }

  # Take the stub off the output pin
  # The cut keeps the wire that lands on the output pin, which is a dead end
  # once the net drives nothing. A stub that reaches M5 stays, to hold that mask.
  if {[$sink getWire] ne "NULL" && ![upper_wiring $sink]} {
    odb::dbWire_destroy [$sink getWire]
    puts "eco_timing: [$sink getName] left with [eco_pin_name $output] alone, its wire taken off"
  }

  # Tie the input
  eco_tie_low $input
  lappend ::eco_nets [$source getName]
  lappend ::eco_cut_nets [$sink getName]
  eco_tidy_lists
}

# Replace a buffer by the nearest free spare buffer
# The spare takes the old input net and the old output net, and the old cell
# keeps its place with its input tied low and its output open.
proc eco_replace {name {pattern spare_*_buf}} {
  set inst [eco_find_cell $name]
  lassign [eco_buffer_pins $inst] input output
  set source [$input getNet]
  set sink [$output getNet]
  eco_check_upper $source $name
  eco_check_upper $sink $name
  lassign [eco_nearest_spare $pattern [centre [$inst getBBox]] 1] spare distance
  lassign [eco_buffer_pins_free $spare] spare_input spare_output
  puts "eco_timing: $name replaced by [$spare getName] ([[$spare getMaster] getName]), [eco_microns $distance] um away"

  # Take the spare's input off its tie
  set tie_net [$spare_input getNet]
  if {$tie_net ne "NULL"} {
    set shapes [cut_at_pin $tie_net $spare_input]
    lappend ::eco_cut_nets [$tie_net getName]
    puts "eco_timing: [eco_pin_name $spare_input] taken off [$tie_net getName], $shapes shapes cut"
  }

  # Hand both nets over to the spare
  eco_connect $spare_input $source
  set held [$sink isDoNotTouch]
  $sink setDoNotTouch 0
  $output disconnect
  $sink setDoNotTouch $held
  eco_connect $spare_output $sink
  puts "eco_timing: [eco_pin_name $spare_input] on [$source getName], [eco_pin_name $spare_output] on [$sink getName]"

  # Tie the old input
  eco_tie_low $input
  lappend ::eco_nets [$source getName] [$sink getName]
  lappend ::eco_used_spares [$spare getName]
  eco_tidy_lists
}

# Find a spare buffer's pins, its output unconnected
proc eco_buffer_pins_free {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$input eq "" || $output eq "" || [$output getNet] ne "NULL"} {
    utl::error FLW 979 "[$inst getName] is not a free buffer"
  }
  return [list $input $output]
}

# Apply a grade's edits, given as {bypass CELL ...} or {replace CELL ...}
proc eco_timing_edits {edits} {
  foreach {kind name} $edits {
    switch -- $kind {
      bypass { eco_bypass $name }
      replace { eco_replace $name }
      default { utl::error FLW 969 "unknown timing edit $kind for $name" }
    }
  }
  puts "eco_timing: [expr {[llength $edits] / 2}] edits, nets to route: $::eco_nets, cut: $::eco_cut_nets,\
    spares: $::eco_used_spares"
}
