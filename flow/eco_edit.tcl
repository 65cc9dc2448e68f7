# ECO edit procedures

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

proc pin_boxes {iterm} {
  set box [$iterm getBBox]
  set levels {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > 0 && $level ni $levels} {
        lappend levels $level
      }
    }
  }
  set boxes {}
  foreach level [lsort -integer $levels] {
    lappend boxes [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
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
  # A pin is taken on each layer that its master's shapes use, because some
  # pins (SDFHx1's D among them) are reached on M2 and not on M1.
  set moved [pin_boxes $iterm]
  set anchors {}
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      lappend anchors {*}[pin_boxes $other]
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
  set removed {}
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
      lappend removed $path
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
        lappend removed $path
        set trimmed 1
      } else {
        lappend next $path
      }
    }
    set kept $next
  }

  # Keep the landing of each removed via on a wire that stays
  # A via's top enclosure can be what gives a kept landing its minimum area, as
  # under an upper via whose lower path was cut, so its footprint stays as a
  # patch on that layer and the layer's shapes do not change.
  set used_nodes {}
  foreach path $kept {
    lappend used_nodes {*}[path_nodes $path]
  }
  set used_nodes [lsort -unique $used_nodes]
  foreach path $removed {
    set layer [lindex $path 0 1]
    set point {}
    foreach item [lrange $path 1 end] {
      switch [lindex $item 0] {
        point { set point [lrange $item 1 2] }
        via {
          set via [lindex $item 1]
          set top [expr {[$layer getRoutingLevel] + 1}]
          if {[lsearch -exact $used_nodes "[join $point ,],$top"] < 0} {
            continue
          }
          foreach box [$via getBoxes] {
            set box_layer [$box getTechLayer]
            if {[$box_layer getRoutingLevel] == $top} {
              lappend kept [list [list path $box_layer ROUTED] [list point {*}$point] \
                [list rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
              puts "eco: [$net getName]: landing of [$via getName] kept on [$box_layer getName] at [join $point ,]"
            }
          }
        }
      }
    }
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
