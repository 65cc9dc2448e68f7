# Clock-tree slew at one corner and mode

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set out $::env(SLEW_OUT)
set suffix [dict get {slow SS typical TT fast FF} $::env(SLEW_CORNER)]

# Find the level's SRAM macro
if {![info exists ::env(SRAM_MASTER)] || $::env(SRAM_MASTER) eq ""} {
  error "SRAM_MASTER is not set (make exports the level's SRAM macro from its flow settings)"
}
set sram_master $::env(SRAM_MASTER)

# Read the corner's libraries and the routed block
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
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_def $::env(SLEW_DEF)

# Read the constraints with the tree built
# Read them before the parasitics and only once, because this timer crashes
# (delaysInvalidFromFanin) on a port load set after read_spef. Each mode
# therefore runs in a session of its own.
set ::mode $::env(SLEW_MODE)
set ::clock_tree_built 1
foreach file $::env(SLEW_SDC) {
  read_sdc $file
}

# Extract the routed wires and annotate them
# Take the flow's layer resistances, which the extraction reads as well.
set ::env(PLATFORM_DIR) $platform
source [file join [file dirname [info script]] ../../flow/setrc.tcl]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SLEW_SPEF)
read_spef $::env(SLEW_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set stream [open $out.parasitics w]
puts $stream $annotation
close $stream

# Read the clock-path slew limit back from the timer
write_sdc $out.sdc
set limit ""
set stream [open $out.sdc]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_max_transition\s.*-clock_path\s+([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clocks]} {
    if {"clk" in $clocks && ($limit eq "" || $value < $limit)} {
      set limit $value
    }
  }
}
close $stream

# Classify the library cells
set buffers {}
set inverters {}
set registers {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {[get_property $cell is_buffer]} {
    lappend buffers $name
  } elseif {[get_property $cell is_inverter]} {
    lappend inverters $name
  }
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend registers $name
      break
    }
  }
}

# Count the sinks that the tree must reach
set block [ord::get_db_block]
set flops 0
set gates 0
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match ICG* $name]} {
    incr gates
  } elseif {[$master isBlock]} {
    incr srams
  } elseif {$name in $registers} {
    incr flops
  }
}

# Walk the clock network from each clock source
set pins {}
set nets {}
set clock_nets {}
set visited [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set terminal [$block findBTerm [get_full_name $source]]
    if {$terminal eq "NULL"} {
      lappend pins [list other_in $source [get_property [get_cells -of_objects $source] ref_name]]
      continue
    }
    lappend pins [list port $source port]
    lappend nets [get_nets [[$terminal getNet] getName]]
  }
}
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  if {[dict exists $visited [get_full_name $net]]} {
    continue
  }
  dict set visited [get_full_name $net] 1
  lappend clock_nets $net
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    set port [get_property $pin lib_pin_name]
    set output ""
    if {$cell in $buffers} {
      set kind buffer
      set output Y
    } elseif {$cell in $inverters} {
      set kind inverter
      set output Y
    } elseif {[string match ICG* $cell] && $port eq "CLK"} {
      set kind gate
      set output GCLK
    } elseif {$cell in $registers && [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      set kind sram
    } elseif {$cell in $registers} {
      set kind flop
    } else {
      set kind other
    }
    lappend pins [list ${kind}_in $pin $cell]
    if {$output ne ""} {
      set driver [get_pins [get_full_name $inst]/$output]
      lappend pins [list ${kind}_out $driver $cell]
      lappend nets [get_nets -of_objects $driver]
    }
  }
  foreach terminal [[sta::sta_to_db_net $net] getBTerms] {
    if {[$terminal getIoType] ne "INPUT"} {
      lappend pins [list other_in [get_ports [$terminal getName]] port]
    }
  }
}

# Find clock nets whose driver has no parasitics
set unannotated {}
foreach line [split $annotation \n] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name ne "" && ![string match Found* $name]} {
    dict set unannotated $name 1
  }
}
set bare {}
foreach net $clock_nets {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output" && [dict exists $unannotated [string map {\\ {}} [get_full_name $pin]]]} {
      lappend bare [get_full_name $net]
    }
  }
}

# Write the slew of every pin
set stream [open $out.pins w]
puts $stream "kind\tpin\tcell\trise_ps\tfall_ps"
foreach entry $pins {
  lassign $entry kind pin cell
  puts $stream "$kind\t[get_full_name $pin]\t$cell\t[get_property $pin slew_max_rise]\t[get_property $pin slew_max_fall]"
}
close $stream

# Write what the layout holds
set stream [open $out.facts w]
puts $stream "limit_ps $limit"
puts $stream "flops $flops"
puts $stream "gates $gates"
puts $stream "srams $srams"
puts $stream "clock_nets [llength $clock_nets]"
puts $stream "unannotated_clock_nets [llength $bare] [lrange $bare 0 9]"
close $stream
puts "clock slew: [llength $pins] pins on [llength $clock_nets] clock nets written to $out.pins"
