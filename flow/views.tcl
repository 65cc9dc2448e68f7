# Hand-off views

# Write the block's views at one corner (VIEW_CORNER: slow, typical or fast),
# each corner in a session of its own, since a session with several corners
# gives every timing view the slow corner's clock-to-output.
set out $::env(OUT)
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set libs $platform/lib/NLDM

# Find the level's SRAM macro
if {![info exists ::env(SRAM_MASTER)] || $::env(SRAM_MASTER) eq ""} {
  error "SRAM_MASTER is not set (make exports the level's SRAM macro from its flow settings)"
}
set sram_master $::env(SRAM_MASTER)

file mkdir $out

# Read the corner's libraries and the final database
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

# Read the functional constraints and the SRAM check guard (CONSTRAINTS, in
# that order) without the port drivers
# write_timing_model would count the driving cell into every arc, so the top
# would see the block's hold some 25 ps better than flat timing does.
set ::clock_tree_built 1
set text {}
foreach file $::env(CONSTRAINTS) {
  set stream [open $file]
  append text [regsub -all -line {^\s*set_driving_cell\s.*$} [read $stream] {}] \n
  close $stream
}
set copy [file join $out constraints_no_drivers.sdc]
set stream [open $copy w]
puts $stream $text
close $stream
# Extract before reading the constraints, so that the port budgets count from
# the clock arrivals on the routed tree, as sign-off takes them
source [file join [file dirname [info script]] setrc.tcl]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $copy

# Write the timing model of this corner
puts "views: timing model at the $corner corner"
write_timing_model -library_name ntt_engine_$corner $out/ntt_engine_$corner.lib

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
  puts "views: abstract, netlist, parasitics and constraints"
  write_abstract_lef -bloat_occupied_layers $out/ntt_engine.lef
  write_verilog -remove_cells {FILLER* DECAP*} $out/ntt_engine.v
  write_spef $out/ntt_engine.spef
  write_sdc $out/ntt_engine_func.sdc

  # Write shift mode with the flops' scan enables held at 1 in place of the
  # port, because OpenSTA passes no clock through a gate whose test pin is
  # held at 1 and would leave every gated flop untimed
  set ::mode shift
  read_sdc $copy
  source [file join [file dirname [info script]] shift_view.tcl]
  write_sdc $out/ntt_engine_shift.sdc
}
