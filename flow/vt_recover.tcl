# Threshold recovery on the routed block

# Swap cells to a higher threshold where the setup slack through them keeps
# VT_SETUP_MARGIN, SLVT to LVT first and then LVT to RVT. The three flavors of
# a cell share one footprint and pin layout, so no wire changes. Clock cells,
# spares and fill stay as they are. Expects extracted parasitics and the
# functional constraints in the session.
set db [ord::get_db]
set vt_margin $::env(VT_SETUP_MARGIN)

proc vt_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$iterm getName]] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_candidates {block from} {
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $master] || [$inst getName] eq ""} {
      continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL|spare_)} [$inst getName]] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {!$clocked} {
      lappend found $inst
    }
  }
  return $found
}

# Swap one flavor, slackest cells first, and take back each swap that leaves
# a path through the cell under the margin
foreach {from to} {SL L L R} {
  set ranked {}
  foreach inst [vt_candidates $block $from] {
    set slack [vt_slack $inst]
    if {$slack > $vt_margin} {
      lappend ranked [list $slack $inst]
    }
  }
  set kept 0
  set changed [dict create]
  foreach pair [lsort -real -decreasing -index 0 $ranked] {
    set inst [lindex $pair 1]
    set old [$inst getMaster]
    set new [$db findMaster [regsub "_$from\$" [$old getName] "_$to"]]
    if {$new eq "NULL"} {
      continue
    }
    $inst swapMaster $new
    if {[vt_slack $inst] < $vt_margin} {
      $inst swapMaster $old
    } else {
      incr kept
      dict set changed [$inst getName] $old
    }
  }

  # Take back the swaps on paths that the others pushed under the margin,
  # since a swap also loads the cell's driver, which feeds paths that the
  # check above did not look at
  set rounds 0
  while {[sta::worst_slack -max] < $vt_margin && [incr rounds] <= 50} {
    set undone 0
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $vt_margin] {
      foreach point [$path points] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [$point pin]]]
        if {$inst eq "NULL"} {
          continue
        }
        set name [$inst getName]
        if {[dict exists $changed $name]} {
          $inst swapMaster [dict get $changed $name]
          dict unset changed $name
          incr kept -1
          incr undone
        }
      }
    }
    puts [format "vt: round %d took back %d swaps, worst setup %.1f ps" $rounds $undone [sta::worst_slack -max]]
    if {$undone == 0} {
      break
    }
  }
  dict set vt_swapped $from $kept
  puts [format "vt: %d of %d %s cells with slack over %.1f ps went to %s, worst setup %.1f ps" \
    $kept [llength $ranked] $from $vt_margin $to [sta::worst_slack -max]]
}
