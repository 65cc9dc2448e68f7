# Hold and parasitics at the SRAM inputs

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set libs $platform/lib/NLDM
set sram $::env(SRAM_MASTER)
set out $::env(OUT)

# Read the fast corner and the routed database
foreach vt {RVT LVT SLVT} {
  foreach file [list \
    asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $libs/$file
  }
}
read_liberty $libs/$sram.lib
read_db $::env(STAGE_DB)
source [file join [file dirname [info script]] setrc.tcl]

# Load the parasitics
# PARASITICS=flow extracts as the ECO stage does and writes the result, and a
# SPEF path reads another extraction of the same layout.
proc load_parasitics {} {
  if {$::env(PARASITICS) eq "flow"} {
    extract_parasitics {*}$::extract_options -ext_model_file $::platform/rcx_patterns.rules
  } else {
    read_spef $::env(PARASITICS)
  }
}
set ::platform $platform
set ::extract_options [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : "-for_timing"}]
# EXTRACT_SETUP names a script of wire or via values to try before extraction
if {[info exists ::env(EXTRACT_SETUP)] && $::env(EXTRACT_SETUP) ne ""} {
  source $::env(EXTRACT_SETUP)
}
load_parasitics
if {$::env(PARASITICS) eq "flow"} {
  write_spef $out.spef
}

# Read the functional constraints and load the parasitics again, as the
# ECO stage does, so that the port loads reach the timer
set ::mode func
set ::clock_tree_built 1
foreach file $::env(CONSTRAINTS) {
  read_sdc $file
}
load_parasitics

# Write the hold slack of every SRAM input in ps, with the data's arrival,
# the SRAM clock pin's arrival and the reconvergence credit of its worst path
set stream [open $out.tsv w]
puts $stream "pin\thold_ps\tdata_ps\tclock_ps\tcrpr_ps"
set count 0
foreach inst [get_cells -hierarchical * -filter "ref_name == $sram"] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set paths [find_timing_paths -to $pin -path_delay min]
    if {[llength $paths] == 0} {
      puts "sram_inputs: no hold path ends at [get_full_name $pin]"
      exit 1
    }
    set path [lindex $paths 0]
    puts $stream [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" [string map {\\ {}} [get_full_name $pin]] \
      [expr {[$path slack] * 1e12}] [expr {[$path data_arrival_time] * 1e12}] \
      [expr {[$path target_clk_arrival] * 1e12}] [expr {[$path crpr] * 1e12}]]
    incr count
  }
}
close $stream
puts "sram_inputs: $count SRAM input pins of $sram timed with $::env(PARASITICS) parasitics"
