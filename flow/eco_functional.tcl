# Functional ECO on the routed base

# Apply the edits that flow/eco_patch.py found: each ties one input pin from a
# spare tie cell, or moves it to a net that already carries the needed
# function. Cells stay where they are, and only the changed nets are routed
# again.
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(EDITS)
source [file join [file dirname [info script]] eco_edit.tcl]

# Note every pin's net, to name the pins that the edits move
set start_nets [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set start_nets "[$inst getName]/[[$iterm getMTerm] getName]" [[$iterm getNet] getName]
    }
  }
}

set upper_cost [expr {1000000 * $dbu}]

# Take a tie within 100 um over a move to a live net, because a tie adds no
# load to a net that switches
set live_cost [expr {100 * $dbu}]

# Find the spare tie cells
set ties {0 {} 1 {}}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_tie_(low|high)$} [$inst getName] -> level]} {
    dict lappend ties [expr {$level eq "high"}] $inst
  }
}
if {[llength [dict get $ties 0]] == 0 || [llength [dict get $ties 1]] == 0} {
  utl::error FLW 950 "no spare tie cells in the base"
}

# Choose each register's edit by the reach from the pin to its new source
set chosen [dict create]
foreach edit $eco_edits {
  lassign $edit register instance pin old_net kind target
  set inst [$block findInst $instance]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    utl::error FLW 951 "no pin $instance/$pin in the base"
  }
  set iterm [$inst findITerm $pin]
  if {[[$iterm getNet] getName] ne $old_net} {
    utl::error FLW 952 "$instance/$pin is on [[$iterm getNet] getName], not $old_net"
  }
  set here [centre [$iterm getBBox]]
  set best inf
  set source ""
  if {$kind eq "tie"} {
    foreach tie [dict get $ties $target] {
      set distance [expr {[reach $here [centre [$tie getBBox]]]}]
      foreach term [$tie getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [upper_wiring [$term getNet]]} {
          set distance [expr {$distance + $upper_cost}]
        }
      }
      if {$distance < $best} {
        set best $distance
        set source $tie
      }
    }
  } else {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      utl::error FLW 953 "no net $target in the base"
    }
    foreach other [$net getITerms] {
      set distance [expr {[reach $here [centre [$other getBBox]]] + $live_cost +
        ([upper_wiring $net] ? $upper_cost : 0)}]
      if {$distance < $best} {
        set best $distance
        set source $net
      }
    }
  }
  puts [format "eco: %s/%s to %s %s, reach %.2f um%s" $instance $pin $kind \
    [expr {$kind eq "tie" ? [$source getName] : $target}] [expr {(fmod($best, $upper_cost) - ($kind eq "net" ? $live_cost : 0)) / double($dbu)}] \
    [expr {$best >= $upper_cost ? ", wires above M4" : ""}]]
  if {![dict exists $chosen $register] || $best < [lindex [dict get $chosen $register] 0]} {
    dict set chosen $register [list $best $iterm $kind $source]
  }
}

# Move each chosen pin to its new source
set ::eco_nets {}
set ::eco_cut_nets {}
set ::eco_used_spares {}
dict for {register choice} $chosen {
  lassign $choice distance iterm kind source
  set old [$iterm getNet]
  if {$kind eq "tie"} {
    foreach term [$source getITerms] {
      if {[$term isOutputSignal]} {
        set output $term
      }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$source getName]_eco"]
      $net setSigType SIGNAL
      $output connect $net
    }
    lappend ::eco_used_spares [$source getName]
  } else {
    set net $source
  }

  # Lift dont_touch from a spare tie net for the move, and put it back
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set shapes [cut_at_pin $old $iterm]
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $held
  lappend ::eco_cut_nets [$old getName]
  lappend ::eco_nets [$net getName]
  puts [format "eco: %s: %s/%s moved from %s to %s (%.2f um)" $register [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$old getName] [$net getName] [expr {(fmod($distance, $upper_cost) - ($kind eq "net" ? $live_cost : 0)) / double($dbu)}]]
  puts "eco: $shapes shapes of [$old getName] cut off the pin"
  if {[upper_wiring $net]} {
    utl::warn FLW 954 "$register: the new source [$net getName] has wires above M4, which the route takes off"
  }
}

# Apply the timing edits that the revision names for this level
if {[info exists ::env(TIMING_EDITS)]} {
  source [file join [file dirname [info script]] eco_timing.tcl]
  source $::env(TIMING_EDITS)
  eco_timing_edits [dict get $ingress_edits $::env(MACRO)]
}
set eco_nets [lsort -unique $::eco_nets]
set cut_nets [lsort -unique $::eco_cut_nets]
set used [lsort -unique $::eco_used_spares]

# Name the pins on the changed nets that were on another net at the start
set moved_pins {}
foreach name $eco_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $start_nets $pin] || [dict get $start_nets $pin] ne $name} {
      lappend moved_pins $pin
    }
  }
}
set moved_pins [lsort -unique $moved_pins]

# Route the changed nets with every other wire held
source [file join [file dirname [info script]] eco_route.tcl]
write_db $::env(ECO_DB)

set summary [open $::env(OUT).summary w]
puts $summary "edits [dict size $chosen]"
puts $summary "spare_cells_used [llength $used]"
puts $summary "spare_cells [join $used ,]"
puts $summary "nets_rerouted [llength [lsort -unique [concat $eco_nets $cut_nets]]]"
puts $summary "nets [join [lsort -unique [concat $eco_nets $cut_nets]] ,]"
puts $summary "nets_routed [join $eco_nets ,]"
puts $summary "nets_cut [join $cut_nets ,]"
puts $summary "moved_pins [join $moved_pins ,]"
puts $summary "moved_cells [join [lsort -unique [lmap pin $moved_pins {string range $pin 0 [expr {[string last / $pin] - 1}]}]] ,]"
close $summary
puts "eco: [dict size $chosen] functional edits, [llength $used] spare cells, [llength $eco_nets] nets routed and [llength $cut_nets] cut"
