# ntt_engine synthesis

set out_dir [file normalize [lindex $argv 0]]
set sources [lrange $argv 1 end]
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

# Read the slow corner, RVT first and the level's SRAM macro last
# SYNTH_VTS names the thresholds that synthesis may choose from.
set thresholds [expr {[info exists ::env(SYNTH_VTS)] ? $::env(SYNTH_VTS) : "RVT LVT SLVT"}]
foreach vt $thresholds {
  read_liberty \
    $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs/$::env(SRAM_MASTER).lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MASTER).lef
flow_source $platform/setRC.tcl

# Bar cells
# Every flop must have a scan twin for the swap after the floorplan: DFFHQNx1-3
# become SDFHx1-3. The small xp and x1p sizes are barred as in the platform, for pin access.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHL* DLL* SDF*
}

# Keep every register of the RTL
# signoff's structure check pairs registers by name, so none are merged or
# dropped for being constant or equal, and none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Keep module borders for counting only
# Logic is optimised across them, and the flat netlist names each cell after its unit.
set_keep_hierarchy -all -across

read_rtl -top ntt_engine -include $root/rtl {*}$sources
read_sdc -read_dir /opt/signoff $root/constraints/ntt_engine.sdc

# SYNTH_SEED draws another order in which synthesis meets the gates (0 is
# synthesis's default), and SYNTH_TRIES builds that many draws from it and
# keeps the best by synthesis's estimate of the layout (FLOW-047).
set seed [expr {[info exists ::env(SYNTH_SEED)] ? $::env(SYNTH_SEED) : 0}]
set tries [expr {[info exists ::env(SYNTH_TRIES)] ? $::env(SYNTH_TRIES) : 1}]
synthesize -seed $seed {*}[expr {$tries > 1 ? [list -tries $tries] : {}}] -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/ntt_engine.synth.v
write_reference -findings $out_dir/findings.txt $out_dir/reference.v

# Print the results for the build log
set stream [open $out_dir/results.txt]
foreach line [split [string trim [read $stream]] \n] {
  if {![string match #* $line]} {
    puts "synthesis: $line"
  }
}
close $stream
