# Functional ECO on the routed base

# Apply the edits that flow/eco_patch.py found: each ties one input pin from a
# spare tie cell, or moves it to a net that already carries the needed
# function. Cells stay where they are, and only the changed nets are routed
# again.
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
# A new source whose wires reach M5 to M7 is routed again on M1 to M4 and
# loses its upper shapes, which changes those masks, so such a source is
# taken only when no other serves.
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

# Take a tie within 100 um over a move to a live net, because a tie adds no
# load to a net that switches
set live_cost [expr {100 * $dbu}]

# Cut a net's wire off a pin
# The wire is decoded path by path. The shapes that land on the pin go, and
# then every path on M1 to M4 (vias up to V3) left hanging with an open end,
# until each end reaches a pin again. Wire on M5 and above stays as a stub,
# so that the upper masks keep their shapes.
proc path_nodes {path} {
  set level [[lindex $path 0 1] getRoutingLevel]
  set nodes {}
  foreach item [lrange $path 1 end] {
    switch [lindex $item 0] {
      point { lappend nodes "[lindex $item 1],[lindex $item 2],$level" }
      via {
        set point [lindex $nodes end]
        lappend nodes "[join [lrange [split $point ,] 0 1] ,],[expr {$level + 1}]"
      }
    }
  }
  return $nodes
}

proc inside {node boxes} {
  lassign [split $node ,] x y level
  foreach box $boxes {
    lassign $box box_level x0 y0 x1 y1
    if {$level == $box_level && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc cut_at_pin {net iterm} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set paths {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend paths [list [list path [$decoder getLayer] [$decoder getWireType]]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lset paths end [concat [lindex $paths end] [list [list point {*}[$decoder getPoint]]]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lset paths end [concat [lindex $paths end] [list [list via [$decoder getTechVia]]]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lset paths end [concat [lindex $paths end] [list [list rect {*}[$decoder getRect]]]]
    } else {
      utl::error FLW 955 "[$net getName]: wire opcode $op is not handled by the cut"
    }
  }

  # Find the moved pin's shapes and the other pins', where ends may stay
  set box [$iterm getBBox]
  set moved [list [list 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  set anchors {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      set box [$other getBBox]
      lappend anchors [list 1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend anchors [list [[$box getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Take off the paths that land on the moved pin
  set kept {}
  set cut 0
  foreach path $paths {
    set touches 0
    foreach node [path_nodes $path] {
      if {[inside $node $moved]} {
        set touches 1
      }
    }
    if {$touches} {
      incr cut
    } else {
      lappend kept $path
    }
  }
  if {$cut == 0} {
    utl::error FLW 956 "[$net getName]: no shape of its wire lands on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # Take off the low paths left hanging, one open end at a time
  # A path that meets an upper via stays, so that the via keeps its landing.
  set trimmed 1
  while {$trimmed} {
    set trimmed 0
    set uses [dict create]
    set upper {}
    foreach path $kept {
      set nodes [lsort -unique [path_nodes $path]]
      foreach node $nodes {
        dict incr uses $node
      }
      set level [[lindex $path 0 1] getRoutingLevel]
      set is_via [expr {[lsearch -index 0 $path via] >= 0}]
      if {$level > 4 || ($is_via && $level > 3)} {
        lappend upper {*}$nodes
      }
    }
    set next {}
    foreach path $kept {
      set level [[lindex $path 0 1] getRoutingLevel]
      set is_via [expr {[lsearch -index 0 $path via] >= 0}]
      set nodes [lsort -unique [path_nodes $path]]
      set open 0
      if {$level <= 4 && (!$is_via || $level <= 3)} {
        foreach node $nodes {
          if {[dict get $uses $node] == 1 && ![inside $node $anchors]} {
            set open 1
          }
          if {$node in $upper} {
            set open 0
            break
          }
        }
      }
      if {$open} {
        incr cut
        set trimmed 1
      } else {
        lappend next $path
      }
    }
    set kept $next
  }

  # Write the wire again without them
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach path $kept {
    foreach item $path {
      switch [lindex $item 0] {
        path { $encoder newPath [lindex $item 1] [lindex $item 2] }
        point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        via { $encoder addTechVia [lindex $item 1] }
        rect { $encoder addRect {*}[lrange $item 1 end] }
      }
    }
  }
  $encoder end
  return $cut
}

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
set changed {}
set cut_nets {}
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

  # Lift dont_touch from a spare tie net for the move, and put it back
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set shapes [cut_at_pin $old $iterm]
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $held
  lappend cut_nets [$old getName]
  lappend changed [$net getName]
  puts [format "eco: %s: %s/%s moved from %s to %s (%.2f um)" $register [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$old getName] [$net getName] [expr {(fmod($distance, $upper_cost) - ($kind eq "net" ? $live_cost : 0)) / double($dbu)}]]
  puts "eco: $shapes shapes of [$old getName] cut off the pin"
  if {[upper_wiring $net]} {
    utl::warn FLW 954 "$register: the new source [$net getName] has wires above M4, which the route takes off"
  }
}
set eco_nets [lsort -unique $changed]
set cut_nets [lsort -unique $cut_nets]

# Route the changed nets with every other wire held
source [file join [file dirname [info script]] eco_route.tcl]
write_db $::env(ECO_DB)

set summary [open $::env(OUT).summary w]
puts $summary "edits [dict size $chosen]"
puts $summary "spare_cells_used [llength [lsort -unique $used]]"
puts $summary "spare_cells [join [lsort -unique $used] ,]"
puts $summary "nets_rerouted [llength [lsort -unique [concat $eco_nets $cut_nets]]]"
puts $summary "nets [join [lsort -unique [concat $eco_nets $cut_nets]] ,]"
puts $summary "nets_routed [join $eco_nets ,]"
puts $summary "nets_cut [join $cut_nets ,]"
close $summary
puts "eco: [dict size $chosen] edits, [llength [lsort -unique $used]] spare cells, [llength $eco_nets] nets routed and [llength $cut_nets] cut"
