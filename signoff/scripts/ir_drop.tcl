# Static drop of each supply

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set libs $platform/lib/NLDM
set sram $::env(SRAM_MASTER)
set out $::env(IR_OUT)
set supply 0.7
set limit_pct 2.0

# Read the typical libraries and the layout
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
read_def $::env(IR_DEF)

# Give M8 and M9 the extraction rules' resistance
source $::env(IR_SETRC)

# Constrain the functional mode
set ::mode func
set ::clock_tree_built $::env(IR_TREE_BUILT)
read_sdc $::env(IR_SDC)

# Annotate activity
# A routed block takes its extracted wires and the full-load run's activity.
# A placed block has neither, so its cells switch at a default rate, while the
# SRAMs draw their Liberty power on the free-running clock in either case.
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
}
if {$::env(IR_ACTIVITY) ne ""} {
  read_saif -scope $::env(IR_SCOPE) $::env(IR_ACTIVITY)
  set activity "full-load activity of $::env(IR_ACTIVITY)"
} else {
  set_power_activity -global -activity 0.1
  set_power_activity -input -activity 0.1
  set activity "a default activity of 0.1 on every net"
}
puts "ir: $activity"

# Report the power of each SRAM
set stream [open $out.macros.tsv w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set macro_total 0.0
set macro_count 0
foreach inst [get_cells -hierarchical * -filter "ref_name == $sram"] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $stream [join [list [string map {\\ {}} [get_full_name $inst]] $sram {*}$power] \t]
  set macro_total [expr {$macro_total + [lindex $power 3]}]
  incr macro_count
}
close $stream
if {$macro_count == 0} {
  puts "IR FAIL: no $sram instance in the layout"
  exit 1
}
puts [format "ir: %d %s macros draw %.3f mW, %.3f mW each on average" \
  $macro_count $sram [expr {$macro_total * 1e3}] [expr {$macro_total * 1e3 / $macro_count}]]
report_power -digits 6

# Solve each rail with its M9 straps as ideal sources
# The worst drop is read back from the node voltages that the solver writes.
set failed 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage $supply
  set file $out.$net.voltage.csv
  file delete $file
  analyze_power_grid -net $net -voltage_file $file
  if {![file exists $file]} {
    puts "IR FAIL: the analysis of $net wrote no voltages"
    exit 1
  }
  set stream [open $file]
  set nodes 0
  set drop 0.0
  set worst ""
  foreach line [split [read $stream] \n] {
    set fields [split $line ,]
    set voltage [string trim [lindex $fields end]]
    if {![string is double -strict $voltage]} {
      continue
    }
    incr nodes
    set node_drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {$node_drop > $drop} {
      set drop $node_drop
      set worst [string trim [join [lrange $fields 0 end-1] ,]]
    }
  }
  close $stream
  if {$nodes == 0} {
    puts "IR FAIL: no node voltage read for $net from $file"
    exit 1
  }
  set pct [expr {100.0 * $drop / $supply}]
  set verdict [expr {$pct <= $limit_pct ? "within" : "over"}]
  puts [format "ir: %s drop %.2f mV, %.3f%% of %.2f V at %s, %s the %.1f%% limit (%d nodes)" \
    $net [expr {$drop * 1e3}] $pct $supply $worst $verdict $limit_pct $nodes]
  if {$pct > $limit_pct} {
    incr failed
  }
}
if {$failed} {
  puts "IR FAIL: $failed rails over $limit_pct%"
  exit 1
}
puts "IR PASS: both rails within $limit_pct%"
