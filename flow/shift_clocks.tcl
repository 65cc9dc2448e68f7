# Clocked endpoints by mode

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set libs $platform/lib/NLDM

# Find the level's SRAM macro
if {![info exists ::env(SRAM_MASTER)] || $::env(SRAM_MASTER) eq ""} {
  error "SRAM_MASTER is not set (make exports the level's SRAM macro from its flow settings)"
}
set sram_master $::env(SRAM_MASTER)

# Read both corners, as the flow's own session does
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

# Read the database, or a DEF for a timer that cannot read it
set stage $::env(STAGE_DB)
if {[file extension $stage] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$sram_master.lef
  read_def $stage
} else {
  read_db $stage
}

# Write a DEF with signal ports alone
# The SDC loads every port, and OpenROAD's own timer crashes on a load at a
# supply port, so a DEF for that timer leaves them out.
if {[info exists ::env(SIGNAL_DEF)]} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      odb::dbBTerm_destroy $bterm
    }
  }
  write_def $::env(SIGNAL_DEF)
  puts "shift_clocks: wrote $::env(SIGNAL_DEF)"
  exit
}

# Estimate the wires from the placement
source [file join [file dirname [info script]] setrc.tcl]
estimate_parasitics -placement

# Read the functional constraints, and the shift mode after them as the flow does
set asked_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "shift"}]
set ::clock_tree_built 1
set ::mode func
source $::env(CONSTRAINTS)
write_sdc -no_timestamp $::env(OUT).func.sdc
if {$asked_mode eq "shift"} {
  set ::mode shift
  source $::env(CONSTRAINTS)
}
puts "shift_clocks: read constraints, mode $::mode"
estimate_parasitics -placement

# Hold the scan enable at the flops, as the flow's shift view does
set scan_hold [expr {[info exists ::env(SCAN_HOLD)] ? $::env(SCAN_HOLD) : "port"}]
if {$scan_hold ni {port view view_cut}} {
  error "SCAN_HOLD must be port, view or view_cut, not $scan_hold"
}
if {$scan_hold ne "port"} {
  if {$::mode ne "shift"} {
    error "SCAN_HOLD=$scan_hold applies to the shift mode only"
  }
  source [file join [file dirname [info script]] shift_view.tcl]
  puts "shift_clocks: scan_en held at [llength $enables] flop SE pins"
}

# Cut the paths from scan_en
# With the gates' SE free, scan_en reaches their SE checks and the scan_out
# gates, which sign-off holds constant in the shift mode.
if {$scan_hold eq "view_cut"} {
  set_false_path -from [get_ports scan_en]
}

# Write each corner's hold endpoints with their slack in ps
proc write_endpoints {stream stage} {
  foreach corner {slow fast} {
    set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -corner $corner]
    if {[llength $ends] == 0} {
      error "no hold endpoints at the $corner corner"
    }
    foreach end $ends {
      puts $stream [join [list end $stage $corner [$end check_role] [get_full_name [$end pin]] \
        [format %.3f [expr {[$end slack] * 1e12}]]] \t]
    }
    puts [format "shift_clocks: %s, %s corner: %d hold endpoints, worst %.1f ps" \
      $stage $corner [llength $ends] [expr {[[lindex $ends 0] slack] * 1e12}]]
  }
}

set stream [open $::env(OUT) w]
puts $stream "# [file tail $stage], mode $::mode, scan_en held at the $scan_hold"

# Write the clock pins that a rising clock edge reaches
set reached 0
set pins [all_registers -clock_pins]
foreach pin $pins {
  set arrival [get_property $pin arrival_max_rise]
  set clocked [expr {[llength [get_property $pin clocks]] > 0 && $arrival ni {INF -INF}}]
  incr reached $clocked
  puts $stream [join [list clock [get_full_name $pin] $clocked] \t]
}
puts "shift_clocks: clock reaches $reached of [llength $pins] register clock pins"

# Count before any repair
write_endpoints $stream before

# Repair hold and count again
if {[info exists ::env(REPAIR_MARGIN)]} {
  puts "shift_clocks: repairing hold with a margin of $::env(REPAIR_MARGIN) ps"
  repair_timing -hold -hold_margin $::env(REPAIR_MARGIN) -verbose
  write_endpoints $stream after
}

# Return to the functional constraints
# Sourcing the SDC again leaves pin case analysis and exceptions in place, so
# view_cut takes them off first. Any flop SE pin still at 1 is counted.
if {$scan_hold ne "port"} {
  if {$scan_hold eq "view_cut"} {
    unset_case_analysis [get_pins $enables]
    unset_path_exceptions -from [get_ports scan_en]
  }
  set ::mode func
  source $::env(CONSTRAINTS)
  set held 0
  foreach pin [get_pins $enables] {
    incr held [expr {[sta::pin_sim_logic_value $pin] eq "1"}]
  }
  puts "shift_clocks: back in func, $held of [llength $enables] flop SE pins held at 1"

  # Compare the functional constraints with those read before the shift mode
  write_sdc -no_timestamp $::env(OUT).back.sdc
  set texts {}
  foreach file [list $::env(OUT).func.sdc $::env(OUT).back.sdc] {
    set handle [open $file]
    lappend texts [read $handle]
    close $handle
  }
  puts "shift_clocks: functional constraints [expr {[string equal {*}$texts] ? "equal" : "differ from"}] those before the shift mode"
  write_endpoints $stream restored
}
close $stream
