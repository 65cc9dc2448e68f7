# Stage reports

# Time a stage's database at one corner (slow unless REPORT_CORNER says fast),
# write it as DEF and Verilog, and count what the flow checks hold it to.
set out $::env(OUT)
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
set suffix [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set libs $platform/lib/NLDM

# Find the level's SRAM macro
if {![info exists ::env(SRAM_MASTER)] || $::env(SRAM_MASTER) eq ""} {
  error "SRAM_MASTER is not set (make exports the level's SRAM macro from its flow settings)"
}
set sram_master $::env(SRAM_MASTER)

# Read the corner's libraries and the database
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
read_liberty $libs/$sram_master.lib
read_db $::env(STAGE_DB)

# Read the constraints, with propagated clocks once the tree is built, and
# estimate wires by placement or, once routed (EXTRACT=1), extract them
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
puts "constraints: reading"
foreach file $::env(CONSTRAINTS) {
  read_sdc $file
}
puts "constraints: read"
source [file join [file dirname [info script]] setrc.tcl]
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# Report timing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $out.paths
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out.endpoints
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $out.hold
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]

# Count what the checks hold the placement to
check_setup -verbose > $out.check_setup
set unconstrained 0
set constraint_gaps 0
set stream [open $out.check_setup]
while {[gets $stream line] >= 0} {
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoint} $line -> count]} {
    set unconstrained $count
  } elseif {[string match Warning:* $line]} {
    incr constraint_gaps
  }
}
close $stream

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set illegal_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {!$inside || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "Illegal macro: [$inst getName] [$inst getPlacementStatus]"
    incr illegal_macros
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      puts "Overlapping macros: [$inst getName] [$other getName]"
      incr illegal_macros
    }
  }
}

set unconnected_supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName]} message]} {
    puts "Supply [$net getName]: $message"
    incr unconnected_supplies
  }
}

# Measure the clock tree
# Arrivals are the late ones at every register and SRAM clock pin of this
# corner, without derates, and the tree is walked from the clock pin through
# buffers and gates.
set clock_figures {}
if {$::clock_tree_built} {
  unset_timing_derate
  set arrivals {}
  set tree_cells 0
  # Each pin's arrival and branch (its clock gate, or clk) go to OUT.arrivals
  set listing [open $out.arrivals w]
  puts $listing "pin\tbranch\tmacro\tarrival_ps"
  set nets [list [list [[$block findBTerm clk] getNet] clk]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net branch
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set gated [$inst findITerm GCLK]
      if {$gated ne "NULL"} {
        lappend nets [list [$gated getNet] [$inst getName]]
      } elseif {[$master isSequential] || [$master isBlock]} {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set arrival [get_property [get_pins $name] arrival_max_rise]
        lappend arrivals $arrival
        puts $listing "$name\t$branch\t[$master isBlock]\t$arrival"
      } else {
        incr tree_cells
        lappend nets [list [[$inst findITerm Y] getNet] $branch]
      }
    }
  }
  close $listing
  set hold_buffers 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
  set clock_figures [list \
    clock_sinks [llength $arrivals] \
    clock_latency_min_ps [tcl::mathfunc::min {*}$arrivals] \
    clock_latency_max_ps [tcl::mathfunc::max {*}$arrivals] \
    clock_skew_ps [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
    clock_tree_cells $tree_cells \
    hold_buffers $hold_buffers]
}

# Write the placed design, without the soft blockages that guide placement,
# which a DEF cannot hold together with a partial density
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
write_def $out.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v

# Summarize
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set summary [open $out.summary w]
puts $summary "corner $corner"
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary "unconstrained_endpoints $unconstrained"
puts $summary "other_constraint_gaps $constraint_gaps"
puts $summary "illegal_macros $illegal_macros"
puts $summary "unconnected_supplies $unconnected_supplies"
foreach {name value} $clock_figures {
  puts $summary [format "%s %.1f" $name $value]
}
close $summary
