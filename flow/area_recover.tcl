# Area and power recovery on the routed block (sourced by flow/eco.tcl)

# Timing repair before routing works on estimated wires, and on the routed
# block with extracted wires a share of its buffers and upsized cells sit on
# paths that keep large slack (flow/slack_trace.py). This step takes them
# back where the routed timing allows, in rounds of flow/eco.tcl, each routed
# and extracted before the next (recover_phase):
#
# - buffers: a non-inverting buffer that timing repair put in (named rebuffer, split or
#   clone) goes where the setup slack at its output and at the driver of its
#   input keeps ECO_RECOVER_MARGIN (ps, slow corner) and the hold slack at its
#   output keeps ECO_RECOVER_HOLD_MARGIN (ps, fast corner) in the functional
#   and the shift mode; inverters stay, since they may carry a polarity that
#   the logic needs;
# - sizes: after a round of repairs for the misses that the removed
#   buffers' loads bring, a cell whose outputs keep ECO_RECOVER_SIZE_MARGIN
#   (ps; the threshold swaps' margin, flow/vt_recover.tcl) takes the next
#   smaller size of its function, with no change of threshold.
#
# Sizing runs on the extracted timing of the routed and repaired block: a
# removed buffer's nets have no wires until they are routed again, so
# nothing is timed in the round that removes buffers. (The repair's own
# power recovery sized nothing down on this block while any end stood under
# its margin: record recovery-2, attempt 2.)
#
# Expects the session of flow/eco.tcl (extracted parasitics, the functional
# constraints, global_route -start_incremental) and recover_phase, and
# leaves in recover_nets the names of the nets that a removed buffer joined,
# whose wires the caller takes off, and in recover_figures the counts.
set recover_margin $::env(ECO_RECOVER_MARGIN)
set recover_hold_margin $::env(ECO_RECOVER_HOLD_MARGIN)

proc recover_pin_slack {iterm kind} {
  set value [get_property [get_pins [$iterm getName]] $kind]
  if {$value eq "" || $value > 1e20} {
    return ""
  }
  return $value
}

proc recover_core_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m getType] eq "CORE"} {
      set area [expr {$area + double([$m getWidth]) * [$m getHeight]}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / ($dbu * $dbu)}]
}
set recover_nets {}
set recover_area_before [recover_core_area $block]

if {$recover_phase eq "sizes"} {
  # Size down, thresholds unchanged: every logic or repair cell whose outputs
  # keep the margin takes the next smaller size of its function in its
  # flavor, slackest first, and a swap that leaves its outputs under the
  # margin is taken back at once; then swaps on paths that the others pushed
  # under the margin are taken back, as flow/vt_recover.tcl does, and the
  # slew and capacitance limits are repaired. Registers, clock cells, hold
  # buffers, ties, spares and fill keep their size. The step's variables are
  # its own, since it runs in flow/eco.tcl's scope.
  set size_margin $::env(ECO_RECOVER_SIZE_MARGIN)
  set smaller [dict create]
  set by_function [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+?)(x[0-9]+(?:p[0-9]+)?f?|xp[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive vt]} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
          break
        }
      }
      if {!$barred} {
        dict lappend by_function "$function $vt" [list [expr {[$master getWidth] * [$master getHeight]}] $name]
      }
    }
  }
  dict for {key sizes} $by_function {
    set previous ""
    foreach pair [lsort -real -index 0 $sizes] {
      if {$previous ne "" && [lindex $previous 0] < [lindex $pair 0]} {
        dict set smaller [lindex $pair 1] [lindex $previous 1]
      }
      set previous $pair
    }
  }
  proc recover_output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [recover_pin_slack $iterm slack_max]
      if {$slack eq ""} {
        return ""
      }
      if {$slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }
  set size_ranked {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $smaller $master] || [$inst isDoNotTouch]} {
      continue
    }
    if {[regexp {^(FILLER|DECAP|TAPCELL|spare_|hold[0-9]|clkbuf_|clkload|clock_)} [$inst getName]] ||
        [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $master]} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set slack [recover_output_slack $inst]
    if {$slack ne "" && $slack >= $size_margin} {
      lappend size_ranked [list $slack $inst]
    }
  }
  set sized_down [dict create]
  foreach pair [lsort -real -decreasing -index 0 $size_ranked] {
    set inst [lindex $pair 1]
    set was_master [$inst getMaster]
    $inst swapMaster [[ord::get_db] findMaster [dict get $smaller [$was_master getName]]]
    set slack [recover_output_slack $inst]
    if {$slack eq "" || $slack < $size_margin} {
      $inst swapMaster $was_master
    } else {
      dict set sized_down [$inst getName] $was_master
    }
  }
  set rounds_back 0
  while {[sta::worst_slack -max] < $size_margin && [incr rounds_back] <= 50} {
    set undone 0
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $size_margin] {
      foreach point [$path points] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [$point pin]]]
        if {$inst eq "NULL"} {
          continue
        }
        set name [$inst getName]
        if {[dict exists $sized_down $name]} {
          $inst swapMaster [dict get $sized_down $name]
          dict unset sized_down $name
          incr undone
        }
      }
    }
    if {$undone == 0} {
      break
    }
  }
  # A smaller cell on a long wire or a large load can break a slew or
  # capacitance limit; mend those on the extracted wires before routing
  read_mode rules
  repair_design {*}$design_repair_args
  read_mode func
  set recover_area_after [recover_core_area $block]
  dict set recover_figures cells_sized_down [dict size $sized_down]
  dict set recover_figures sizes_area_change_um2 [format %.2f [expr {$recover_area_after - $recover_area_before}]]
  puts [format "eco: recovery sized down %d of %d cells that keep %.1f ps, core cell area %s um2, worst setup %.1f ps" \
    [dict size $sized_down] [llength $size_ranked] $size_margin [dict get $recover_figures sizes_area_change_um2] \
    [sta::worst_slack -max]]
  return
}

# Candidates and their setup slack in the functional mode
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^(rebuffer|split|clone)[0-9]+$} [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master] || [$inst isDoNotTouch]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    continue
  }
  set in_net [[lindex $inputs 0] getNet]
  set out_net [[lindex $outputs 0] getNet]
  if {[$in_net getSigType] ne "SIGNAL" || [$out_net getSigType] ne "SIGNAL"} {
    continue
  }
  set worst [recover_pin_slack [lindex $outputs 0] slack_max]
  if {$worst eq "" || $worst < $recover_margin} {
    continue
  }
  set driven 0
  foreach other [$in_net getITerms] {
    if {[$other isOutputSignal]} {
      set driven 1
      set slack [recover_pin_slack $other slack_max]
      if {$slack eq "" || $slack < $recover_margin} {
        set worst ""
        break
      }
    }
  }
  # A buffer behind a port or a macro output keeps its place
  if {$worst eq "" || !$driven || [llength [$in_net getBTerms]] > 0} {
    continue
  }
  lappend candidates $inst
}

# Hold at the fast corner in both modes
proc recover_hold_ok {inst margin} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [recover_pin_slack $iterm slack_min]
      if {$slack ne "" && $slack < $margin} {
        return 0
      }
    }
  }
  return 1
}
set kept {}
foreach inst $candidates {
  if {[recover_hold_ok $inst $recover_hold_margin]} {
    lappend kept $inst
  }
}
read_mode shift
set removable {}
foreach inst $kept {
  if {[recover_hold_ok $inst $recover_hold_margin]} {
    lappend removable $inst
  }
}
read_mode func

# Remove the buffers, keeping the names of the nets on both sides
set names {}
foreach inst $removable {
  lappend names [$inst getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend recover_nets [[$iterm getNet] getName]
    }
  }
}
if {[llength $names] > 0} {
  remove_buffers {*}$names
}
set recover_area_after [recover_core_area $block]
dict set recover_figures buffers_removed [llength $names]
dict set recover_figures buffers_area_change_um2 [format %.2f [expr {$recover_area_after - $recover_area_before}]]
puts "eco: recovery removed [llength $names] buffers of [llength $candidates] that keep $recover_margin ps of setup,\
  core cell area [dict get $recover_figures buffers_area_change_um2] um2"
