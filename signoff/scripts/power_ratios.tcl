# Power of one activity window

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set out $::env(POWER_OUT)

# Take the SRAM macro from the level's settings
if {![info exists ::env(SRAM_MASTER)] || $::env(SRAM_MASTER) eq ""} {
  puts "power: SRAM_MASTER, the SRAM macro of the level's settings, is unset"
  exit 1
}
set sram $::env(SRAM_MASTER)

# Read the typical libraries and the routed block
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$sram.lef
foreach vt {RVT LVT SLVT} {
  foreach file [list \
    asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
    asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $libs/$file
  }
}
read_liberty $libs/$sram.lib
read_def $::env(POWER_DEF)

# Constrain the functional mode with the built tree
set ::mode func
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# Annotate parasitics and activity
read_spef $::env(POWER_SPEF)
with_output_to_variable parasitics { report_parasitic_annotation }
set stream [open $out.parasitics w]
puts $stream $parasitics
close $stream
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
with_output_to_variable annotation { report_activity_annotation }
set stream [open $out.annotation w]
puts $stream $annotation
close $stream

# Report by group
report_power -digits 6
report_power -format json -digits 6 > $out.json

# Write each instance's power, grouped as report_power groups it
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
  set registers {}
  foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
  }
  set stream [open $out.instances.tsv w]
  puts $stream "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    set libcell [$inst liberty_cell]

    # Fill and decap cells have no liberty cell here and no power in the report
    if {$libcell eq "NULL"} {
      puts $stream [join [list [string map {\\ {}} $name] $cell none 0.0 0.0 0.0 0.0] \t]
      continue
    }
    set group combinational
    if {[get_property $libcell is_memory]} {
      set group macro
    } else {
      foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
        if {[sta::is_clock $pin]} {
          set group clock
          break
        }
      }
      if {$group ne "clock" && [dict exists $registers $name]} {
        set group sequential
      }
    }
    puts $stream [join [list [string map {\\ {}} $name] $cell $group \
      {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  }
  close $stream
}
