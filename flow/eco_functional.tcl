# Functional ECO on the routed base

# Apply the edits that flow/eco_patch.py found: each moves one input pin to a
# net that already carries the needed function, or ties it from a spare tie
# cell. Cells stay where they are, and only the changed nets are routed again.
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(EDITS)

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc reach {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Tell whether a net has wiring above M4
# A changed net whose wires reach M5 to M7 is routed again on M1 to M4 and
# loses its upper shapes, which changes those masks, so an edit that changes
# such a net is taken only when no other serves.
proc upper_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > 4} {
      return 1
    }
  }
  return 0
}
set upper_cost [expr {1000000 * $dbu}]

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
  set old_cost [expr {[upper_wiring [$iterm getNet]] ? $upper_cost : 0}]
  set best inf
  set source ""
  if {$kind eq "tie"} {
    foreach tie [dict get $ties $target] {
      set distance [expr {[reach $here [centre [$tie getBBox]]] + $old_cost}]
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
      set distance [expr {[reach $here [centre [$other getBBox]]] + $old_cost + ([upper_wiring $net] ? $upper_cost : 0)}]
      if {$distance < $best} {
        set best $distance
        set source $net
      }
    }
  }
  puts [format "eco: %s/%s to %s %s, reach %.2f um%s" $instance $pin $kind \
    [expr {$kind eq "tie" ? [$source getName] : $target}] [expr {fmod($best, $upper_cost) / double($dbu)}] \
    [expr {$best >= $upper_cost ? ", wires above M4" : ""}]]
  if {![dict exists $chosen $register] || $best < [lindex [dict get $chosen $register] 0]} {
    dict set chosen $register [list $best $iterm $kind $source]
  }
}

# Move each chosen pin to its new source
set changed {}
set used {}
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
    lappend used [$source getName]
  } else {
    set net $source
  }
  $iterm disconnect
  $iterm connect $net
  lappend changed [$old getName] [$net getName]
  puts [format "eco: %s: %s/%s moved from %s to %s (%.2f um)" $register [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$old getName] [$net getName] [expr {fmod($distance, $upper_cost) / double($dbu)}]]
  if {[upper_wiring $old] || [upper_wiring $net]} {
    utl::warn FLW 954 "$register: a changed net has wires above M4, which the route takes off"
  }
}
set eco_nets [lsort -unique $changed]

# Route the changed nets with every other wire held
source [file join [file dirname [info script]] eco_route.tcl]
write_db $::env(ECO_DB)

set summary [open $::env(OUT).summary w]
puts $summary "edits [dict size $chosen]"
puts $summary "spare_cells_used [llength [lsort -unique $used]]"
puts $summary "spare_cells [join [lsort -unique $used] ,]"
puts $summary "nets_rerouted [llength $eco_nets]"
puts $summary "nets [join $eco_nets ,]"
close $summary
puts "eco: [dict size $chosen] edits, [llength [lsort -unique $used]] spare cells, [llength $eco_nets] nets routed again"
