# Endpoint slack list

# Write the worst path to every endpoint under SLACK_MAX_PS of setup slack at
# the slow corner, as start point, end point and slack, for the path classes
# of flow/slack_classes.py.
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set libs $platform/lib/NLDM

# Find the level's SRAM macro
if {![info exists ::env(SRAM_MASTER)] || $::env(SRAM_MASTER) eq ""} {
  error "SRAM_MASTER is not set (make exports the level's SRAM macro from its flow settings)"
}
set sram_master $::env(SRAM_MASTER)

# Read the slow corner and the database
foreach vt {RVT LVT SLVT} {
  foreach file [list \
    asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $libs/$file
  }
}
read_liberty $libs/$sram_master.lib
read_db $::env(STAGE_DB)

# Read the constraints and estimate the wires
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
foreach file $::env(CONSTRAINTS) {
  read_sdc $file
}
source [file join [file dirname [info script]] setrc.tcl]
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# List the endpoints
set slack_max [expr {[info exists ::env(SLACK_MAX_PS)] ? $::env(SLACK_MAX_PS) : 0.0}]
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max]
set stream [open $::env(OUT) w]
puts $stream "start\tend\tslack_ps"
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $stream [format "%s\t%s\t%.1f" $start $end [get_property $path slack]]
}
close $stream
puts "endpoints: [llength $paths] under $slack_max ps written to $::env(OUT)"
