# Spare mapping on the loaded block

# Apply the moves that flow/eco_map.py wrote (ECO_MAP or ::eco_map_file) to
# the block in memory, and add the nets to route, the nets cut and the spares
# taken to ::eco_nets, ::eco_cut_nets and ::eco_used_spares. The caller
# routes, so that other edits can join the same route.
set eco_map_file [expr {[info exists ::eco_map_file] ? $::eco_map_file : $::env(ECO_MAP)}]
source $eco_map_file
source [file join [file dirname [info script]] eco_edit.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {eco_nets eco_cut_nets eco_used_spares} {
  if {![info exists ::$name]} {
    set ::$name {}
  }
}

# Create the new nets
foreach name $eco_map_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 960 "net $name is already in the block"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}

# Move each pin to its new net
# dont_touch is lifted from the two nets and the instance only for the
# connect, so that the spares and the tie nets keep it.
foreach move $eco_map_moves {
  lassign $move instance pin old_name new_name
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 961 "no pin $instance/$pin in the block"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_now [expr {$old eq "NULL" ? "" : [$old getName]}]
  if {$old_now ne $old_name} {
    utl::error FLW 962 "$instance/$pin is on '$old_now', not '$old_name'"
  }
  set net [$block findNet $new_name]
  if {$net eq "NULL"} {
    utl::error FLW 963 "no net $new_name in the block"
  }
  set held_inst [$inst isDoNotTouch]
  set held_new [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    set held_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    # Route a net that loses a pin again when it has no wire above M4, since
    # a cut can take off a wire that joins two of its other pins (the tie net
    # of a group runs over every spare input). Only a net with upper wiring
    # is cut, so that its upper masks stay as they are.
    set shapes 0
    if {[upper_wiring $old]} {
      set shapes [cut_at_pin $old $iterm]
      lappend ::eco_cut_nets $old_name
    } else {
      lappend ::eco_nets $old_name
    }
    $iterm disconnect
    $old setDoNotTouch $held_old
    puts "eco map: $instance/$pin off $old_name ([expr {$old_name in $::eco_cut_nets ? "$shapes shapes cut" : "routed again"}])"
  }
  $iterm connect $net
  $net setDoNotTouch $held_new
  $inst setDoNotTouch $held_inst
  lappend ::eco_nets $new_name
  if {[string match spare_* $instance]} {
    lappend ::eco_used_spares $instance
  }
  set where [centre [$iterm getBBox]]
  puts [format "eco map: %s/%s on %s at %.2f %.2f um" $instance $pin $new_name \
    [expr {[lindex $where 0] / double($dbu)}] [expr {[lindex $where 1] / double($dbu)}]]
}

# Drop repeats, and cut no net that is routed whole
set ::eco_nets [lsort -unique $::eco_nets]
set ::eco_used_spares [lsort -unique $::eco_used_spares]
set ::eco_cut_nets [lsort -unique $::eco_cut_nets]
set cut_only {}
foreach name $::eco_cut_nets {
  if {$name ni $::eco_nets} {
    lappend cut_only $name
  }
}
set ::eco_cut_nets $cut_only
foreach name $::eco_nets {
  if {[upper_wiring [$block findNet $name]]} {
    utl::warn FLW 964 "net $name has wiring above M4, which its route takes off"
  }
}
puts "eco map: [llength $eco_map_moves] moves, [llength $::eco_used_spares] spares, [llength $::eco_nets] nets to route, [llength $::eco_cut_nets] cut"
