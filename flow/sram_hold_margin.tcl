# SRAM hold margin of the ECO's repair

# On the square outline the table store's write data crosses the band to
# both table SRAMs, and the ECO's extraction read the SRAM data inputs 3.2 ps
# more hold than sign-off (record square-1). The repair therefore sees the
# SRAMs' hold checks ECO_SRAM_HOLD_MARGIN tighter than the constraints give
# them. Sign-off and the views read the constraints as they are.
set found 0
foreach file $::env(CONSTRAINTS) {
  set stream [open $file]
  if {[regexp -line {^set_clock_uncertainty -hold ([0-9.]+)} [read $stream] -> hold_uncertainty]} {
    incr found
  }
  close $stream
}
if {$found != 1} {
  utl::error FLW 960 "$found hold uncertainties in $::env(CONSTRAINTS), not one"
}

# Raise the hold uncertainty at every SRAM clock pin
if {![info exists ::env(SRAM_MASTER)] || $::env(SRAM_MASTER) eq ""} {
  error "SRAM_MASTER is not set (make exports the level's SRAM macro from its flow settings)"
}
set sram_clocks {}
foreach cell [get_cells -hierarchical * -filter "ref_name == $::env(SRAM_MASTER)"] {
  lappend sram_clocks [get_pins -of_objects $cell -filter "direction == input && name == clk"]
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(ECO_SRAM_HOLD_MARGIN)}] $sram_clocks
