# Hand-off views read back

# Each step runs in a session of its own (CHECK_STEP: layout, flat, ports or
# model) and writes what it reads to CHECK_OUT for the driver to compare.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)
set step $::env(CHECK_STEP)
set macro $::env(CHECK_MACRO)

# Find the level's SRAM macro
if {![info exists ::env(SRAM_MASTER)] || $::env(SRAM_MASTER) eq ""} {
  error "SRAM_MASTER is not set (make exports the level's SRAM macro from its flow settings)"
}
set sram_master $::env(SRAM_MASTER)

proc read_kit_lefs {platform} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/$::sram_master.lef
}

proc read_kit_libs {libs corner} {
  set suffix [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach file [list \
      asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
      asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz \
      asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib] {
      read_liberty $libs/$file
    }
  }
  read_liberty $libs/$::sram_master.lib
}

proc nm {value dbu} {
  return [expr {round($value * 1000.0 / $dbu)}]
}

# Write the worst slack of paths from or to each port group
proc write_port_slacks {out} {
  set groups [dict create \
    ingress [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}] \
    reset [get_ports rst_n] \
    scan_inputs [get_ports {scan_en scan_in[*]}] \
    egress [get_ports {m_axis_*}] \
    ready [get_ports s_axis_tready] \
    scan_outputs [get_ports {scan_out[*]}]]
  set stream [open $out.slacks w]
  dict for {group ports} $groups {
    set direction [expr {[get_property [lindex $ports 0] direction] eq "output" ? "-to" : "-from"}]
    foreach delay {max min} {
      set paths [find_timing_paths $direction $ports -path_delay $delay -group_path_count 1]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
      puts $stream "$group\t[llength $ports]\t$delay\t$slack"
    }
  }
  close $stream
}

if {$step eq "layout"} {
  # Read the abstract and the final layout
  read_kit_lefs $platform
  read_lef $views/$macro.lef
  read_def $::env(CHECK_DEF)
  set stream [open $out.shapes w]

  set master [[ord::get_db] findMaster $macro]
  if {$master eq "NULL"} {
    error "$views/$macro.lef has no macro $macro"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts $stream "die\tlef\t0\t0\t[nm [$master getWidth] $dbu]\t[nm [$master getHeight] $dbu]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $stream "pin\tlef\t[$mterm getName]\t[[$box getTechLayer] getName]\t[nm [$box xMin] $dbu]\t[nm [$box yMin] $dbu]\t[nm [$box xMax] $dbu]\t[nm [$box yMax] $dbu]"
      }
    }
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  puts $stream "die\tdef\t[nm [$die xMin] $dbu]\t[nm [$die yMin] $dbu]\t[nm [$die xMax] $dbu]\t[nm [$die yMax] $dbu]"
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $stream "pin\tdef\t[$bterm getName]\t[[$box getTechLayer] getName]\t[nm [$box xMin] $dbu]\t[nm [$box yMin] $dbu]\t[nm [$box xMax] $dbu]\t[nm [$box yMax] $dbu]"
      }
    }
  }
  close $stream
  puts "check views: layout shapes written to $out.shapes"
  exit
}

if {$step eq "flat"} {
  # Time the netlist with the parasitics and the written constraints of one mode
  # The views leave the ports' driving cell out on purpose, so it is set again
  # from the block's constraints to time the ports as sign-off does. It must
  # come before read_spef, since this timer crashes on a port change after it.
  read_kit_lefs $platform
  read_kit_libs $libs $::env(CHECK_CORNER)
  read_verilog $views/$macro.v
  link_design $macro
  read_sdc $views/${macro}_$::env(CHECK_MODE).sdc
  set stream [open $::env(CHECK_CONSTRAINTS)]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      puts "check views: $line"
      eval $line
    }
  }
  close $stream
  read_spef $views/$macro.spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

  # Count drivers without parasitics whose net has a load
  set unannotated 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] > 1} {
      incr unannotated
    }
  }

  set stream [open $out.slacks w]
  puts $stream "setup\t[sta::worst_slack -max]"
  puts $stream "hold\t[sta::worst_slack -min]"
  puts $stream "unannotated\t$unannotated"
  close $stream
  report_checks -path_delay max -format full_clock_expanded -digits 1 > $out.setup
  report_checks -path_delay min -format full_clock_expanded -digits 1 > $out.hold
  puts "check views: worst slacks written to $out.slacks"
  exit
}

# Constrain every port at 0 ps from the clock edge at clk, so that the slacks
# give the port timing itself, with the written constraints' clock, loads,
# case analysis and derates
set stream [open $views/${macro}_func.sdc]
set written [split [read $stream] \n]
close $stream
set period ""
set loads {}
set derates {}
foreach line $written {
  regexp {^create_clock\s.*-period\s+([0-9.]+)} $line -> period
  if {[regexp {^set_load\s} $line]} {
    lappend loads $line
  } elseif {[regexp {^set_timing_derate\s} $line]} {
    lappend derates $line
  }
}
if {$period eq ""} {
  error "no clock period in $views/${macro}_func.sdc"
}

proc constrain_ports {period loads derates} {
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
  foreach line $loads {
    eval $line
  }
  set_case_analysis 0 [get_ports scan_en]
  foreach line $derates {
    eval $line
  }
}

if {$step eq "ports"} {
  read_kit_lefs $platform
  read_kit_libs $libs $::env(CHECK_CORNER)
  read_verilog $views/$macro.v
  link_design $macro
  constrain_ports $period $loads $derates
  read_spef $views/$macro.spef
  write_port_slacks $out
  puts "check views: port slacks of the flat block written to $out.slacks"
  exit
}

if {$step eq "model"} {
  # Time an empty top that holds only the block's timing view
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $views/$macro.lef
  read_liberty $views/${macro}_$::env(CHECK_CORNER).lib
  read_verilog $::env(CHECK_WRAPPER)
  link_design ${macro}_top

  # Derate the timing view as a cell, without the SRAM's own derate
  # Its clock-to-output times leave out the block's derates while its setup and
  # hold times hold them. The top's -cell_delay derate acts on delays and leaves
  # timing checks alone, so it restores exactly what is missing.
  constrain_ports $period $loads [lsearch -all -inline -not -regexp $derates {get_lib_cells}]
  write_port_slacks $out
  puts "check views: port slacks of the timing view written to $out.slacks"
  exit
}

error "unknown step $step"
