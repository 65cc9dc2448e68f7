# Routed block ECO

# Time the routed block with extracted parasitics at both corners, fix what
# routing left (slew, capacitance, setup, hold in both modes), reroute the nets
# that the fixes touched, and write the database that the final stage reads.
# A block that meets every check is written unchanged.
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set libs $platform/lib/NLDM
set out $::env(OUT)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set flow_dir [file dirname [info script]]
set setup_target $::env(ECO_SETUP_MARGIN)

# Find the level's SRAM macro
if {![info exists ::env(SRAM_MASTER)] || $::env(SRAM_MASTER) eq ""} {
  error "SRAM_MASTER is not set (make exports the level's SRAM macro from its flow settings)"
}
set sram_master $::env(SRAM_MASTER)

# Read both corners and the routed database
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach file [list \
      asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
      asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz \
      asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib] {
      read_liberty -corner $corner $libs/$file
    }
  }
  read_liberty -corner $corner $libs/$sram_master.lib
}
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source [file join [file dirname [info script]] setrc.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Read a mode's constraints. The rules view is the functional mode with
# scan_en free, because the timer passes no edge along a net held by case
# analysis and would not see the slew on the scan enable tree.
proc read_mode {mode} {
  set ::mode [expr {$mode eq "rules" ? "func" : $mode}]
  foreach file $::env(CONSTRAINTS) {
    read_sdc $file
  }
  if {$mode eq "rules"} {
    unset_case_analysis [get_ports scan_en]
  }
  if {$mode ne "shift"} {
    source [file join $::flow_dir ingress_margin.tcl]
  }
  if {$::env(ECO_SRAM_HOLD_MARGIN) > 0} {
    source [file join $::flow_dir sram_hold_margin.tcl]
  }
}

proc measure {label} {
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  read_mode shift
  set shift_hold [sta::worst_slack -min]
  read_mode rules
  set slews [sta::max_slew_violation_count]
  set capacitances [sta::max_capacitance_violation_count]
  read_mode func
  set figures [dict create \
    setup_wns_ps [sta::worst_slack -max] \
    setup_tns_ps [sta::total_negative_slack -max] \
    hold_wns_ps [sta::worst_slack -min] \
    shift_hold_wns_ps $shift_hold \
    slew_violations $slews \
    capacitance_violations $capacitances]
  dict for {name value} $figures {
    puts [format "eco: %s %s %.1f" $label $name $value]
  }
  return $figures
}

# Keep a record of every cell
proc cell_record {block} {
  set record [dict create]
  foreach inst [$block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $record
}

# Repair on the routed block in up to two rounds, with the fill taken out
# A round routes only the nets of new, resized or moved cells, and the next
# round times the result on extracted wires again, so that the hold buffers
# that the last repair adds are placed by what sign-off will see.
source [file join [file dirname [info script]] hold_ports.tcl]
set before [measure before]
unset_dont_touch [port_hold_nets]
set figures $before

# Raise thresholds where setup keeps the margin, before any hold repair,
# since a raised cell is slower and would leave a hold buffer put in before
# it with hold to spare (run recovery-1)
set vt_swapped [dict create SL 0 L 0]
if {[info exists ::env(VT_SETUP_MARGIN)] && $::env(VT_SETUP_MARGIN) ne ""} {
  source [file join [file dirname [info script]] vt_recover.tcl]
  if {[dict get $vt_swapped SL] + [dict get $vt_swapped L] > 0} {
    set figures [measure vt]
  }
}
# Area and power recovery (flow/area_recover.tcl), where the level's
# settings give ECO_RECOVER_MARGIN, runs ahead of the repairs: a round that
# removes buffers, a round of repairs for the slew and setup misses that
# their loads bring, and a round that sizes cells down on the repaired
# block's extracted timing; the repairs then get up to two rounds as without
# it
set recover_phases {}
if {[info exists ::env(ECO_RECOVER_MARGIN)] && $::env(ECO_RECOVER_MARGIN) ne ""} {
  set recover_phases {buffers repair sizes}
}
# With the recovery on, slew repairs keep 5% of the limit in hand: sign-off's
# extraction read four pins of the recovered ntt_engine up to 0.7% over the
# limit (322.1 against 320 ps) where the stage's own read them under it
# (record recovery-2)
set design_repair_args [expr {[llength $recover_phases] > 0 ? {-slew_margin 5} : {}}]
set recover_figures [dict create buffers_removed 0 buffers_area_change_um2 0.00 cells_sized_down 0 sizes_area_change_um2 0.00]
set most_rounds [expr {[llength $recover_phases] > 0 ? 5 : 2}]
set inserted 0
set resized 0
set rerouted 0
set rounds 0
while {$rounds < $most_rounds && ([llength $recover_phases] > 0 || [dict get $figures setup_wns_ps] < $setup_target || [dict get $figures hold_wns_ps] < 0 ||
    [dict get $figures shift_hold_wns_ps] < 0 || [dict get $figures slew_violations] > 0 ||
    [dict get $figures capacitance_violations] > 0)} {
  incr rounds
  remove_fillers
  set old [cell_record $block]

  # Repair only what misses, so that a slew fix brings no hold padding
  global_route -start_incremental
  set recover_nets {}
  set recovering 0
  if {[llength $recover_phases] > 0} {
    set recover_phase [lindex $recover_phases 0]
    set recover_phases [lrange $recover_phases 1 end]
    set recovering [expr {$recover_phase ne "repair"}]
  }
  if {$recovering} {
    source [file join $flow_dir area_recover.tcl]
  } elseif {[dict get $figures slew_violations] > 0 || [dict get $figures capacitance_violations] > 0} {
    read_mode rules
    repair_design {*}$design_repair_args
    read_mode func
  }
  if {!$recovering && [dict get $figures setup_wns_ps] < $setup_target} {
    repair_timing -setup -setup_margin $setup_target
  }
  if {!$recovering && [dict get $figures hold_wns_ps] < 0} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  }
  if {!$recovering && [dict get $figures shift_hold_wns_ps] < 0} {
    read_mode shift
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    read_mode func
  }
  detailed_placement

  # Take the wires off every net of a new, resized or moved cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $old $name]} {
      incr inserted
    } elseif {[dict get $old $name] ne $now} {
      incr resized
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  # and off the nets that a removed buffer joined
  foreach name $recover_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr rerouted [dict size $touched]
  global_route -end_incremental
  detailed_route -output_drc $out.drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  set figures [measure "round$rounds"]
}
set open [expr {$rounds > 0 || [dict get $vt_swapped SL] + [dict get $vt_swapped L] > 0}]


# Measure again and write the database
# The soft blockages that guided placement round the SRAMs go with the ECO,
# because a partial soft blockage cannot be written to a DEF that OpenROAD
# reads again.
set after $figures
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
write_db $::env(ECO_DB)

set summary [open $out.summary w]
puts $summary "changed [expr {$open ? "yes" : "none"}]"
puts $summary "rounds $rounds"
puts $summary "vt_slvt_to_lvt [dict get $vt_swapped SL]"
puts $summary "vt_lvt_to_rvt [dict get $vt_swapped L]"
puts $summary "recovery_cells_sized_down [dict get $recover_figures cells_sized_down]"
puts $summary "recovery_sizes_area_change_um2 [dict get $recover_figures sizes_area_change_um2]"
puts $summary "recovery_buffers_removed [dict get $recover_figures buffers_removed]"
puts $summary "recovery_buffers_area_change_um2 [dict get $recover_figures buffers_area_change_um2]"
puts $summary "cells_inserted $inserted"
puts $summary "cells_resized_or_moved $resized"
puts $summary "nets_rerouted $rerouted"
dict for {name value} $before {
  puts $summary [format "before_%s %.1f" $name $value]
}
dict for {name value} $after {
  puts $summary [format "after_%s %.1f" $name $value]
}
close $summary
puts "eco: [expr {$open ? "$inserted cells inserted, $resized resized or moved, $rerouted nets rerouted" : "nothing to fix, database unchanged"}]"
