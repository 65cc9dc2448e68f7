# Setup and hold slack through every standard cell of a routed block

# Times the final database at one corner (slow unless REPORT_CORNER says
# fast) and in one mode (func unless SLACK_MODE says shift) with extracted
# wires and propagated clocks, as flow/report.tcl does
# with EXTRACT=1, and writes for each instance that drives a signal net its
# master, the worst setup and hold slack (ps) at its outputs, and the worst
# setup slack at the drivers of its input nets (a buffer that shields a late
# path keeps large slack at its output but not at its driver), for
# flow/slack_trace.py. Clock nets, fill, taps and macros are left out.
set out $::env(OUT)
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "slow"}]
set suffix [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set libs $platform/lib/NLDM
if {![info exists ::env(SRAM_MASTER)] || $::env(SRAM_MASTER) eq ""} {
  error "SRAM_MASTER is not set (make exports the level's SRAM macro from its flow settings)"
}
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
read_liberty $libs/$::env(SRAM_MASTER).lib
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
# The constraints' mode: func unless SLACK_MODE says shift
set ::mode [expr {[info exists ::env(SLACK_MODE)] ? $::env(SLACK_MODE) : "func"}]
foreach file $::env(CONSTRAINTS) {
  read_sdc $file
}
source [file join [file dirname [info script]] setrc.tcl]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

set stream [open $out w]
puts $stream "instance\tmaster\tsetup_ps\thold_ps\tfanin_setup_ps"
set written 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set setup ""
  set hold ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {$s ne "" && $s < 1e20 && ($setup eq "" || $s < $setup)} {
      set setup $s
    }
    if {$h ne "" && $h < 1e20 && ($hold eq "" || $h < $hold)} {
      set hold $h
    }
  }
  if {$setup eq "" && $hold eq ""} {
    continue
  }
  set fanin ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set s [get_property [get_pins [$other getName]] slack_max]
      if {$s ne "" && $s < 1e20 && ($fanin eq "" || $s < $fanin)} {
        set fanin $s
      }
    }
  }
  puts $stream [join [list [$inst getName] [$master getName] $setup $hold $fanin] \t]
  incr written
}
close $stream
puts "slack trace: $written instances written to $out"
