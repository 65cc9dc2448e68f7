# First detailed-routing iteration

# Check the inputs
foreach name {DRT_DB RESULTS_DIR REPORTS_DIR SCRIPTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 950 "$name is not set; run this script in the environment of the flow"
  }
}
set source_db [file normalize $::env(DRT_DB)]
set results [file normalize $::env(RESULTS_DIR)]
set reports [file normalize $::env(REPORTS_DIR)]
if {[file tail $source_db] ne "5_1_grt.odb"} {
  utl::error FLW 951 "the count starts from the flow's 5_1_grt.odb, not [file tail $source_db]"
}
if {[file dirname $source_db] eq $results} {
  utl::error FLW 952 "RESULTS_DIR is the source build's own folder; give the count a scratch folder"
}

# Copy the global route and its constraints into the scratch folder
file mkdir $results $reports
foreach suffix {odb sdc} {
  file copy -force [file rootname $source_db].$suffix $results/5_1_grt.$suffix
}
file copy -force [file join [file dirname $source_db] route.guide] $results/route.guide

# Run the flow's detailed route step for its first iteration alone, so that
# its violation report holds what the router met before any repair pass
# The step then stops at its check for unrouted nets, which one iteration
# leaves, so that error alone is taken as the step's end.
set ::env(DETAILED_ROUTE_END_ITERATION) 1
if {[catch {source $::env(SCRIPTS_DIR)/detail_route.tcl} message]} {
  if {![string match "*unrouted nets*" $message]} {
    error $message
  }
}

# Count the violations in the central band, between the SRAM rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south 0
set north [expr {[[$block getDieArea] yMax] / double($dbu)}]
set middle [expr {$north / 2.0}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  if {$high < $middle && $high > $south} {
    set south $high
  } elseif {$low > $middle && $low < $north} {
    set north $low
  }
}
set total 0
set band 0
set stream [open $reports/5_route_drc.rpt]
foreach line [split [read $stream] \n] {
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
    incr total
    if {($y1 + $y2) / 2.0 >= $south && ($y1 + $y2) / 2.0 <= $north} {
      incr band
    }
  }
}
close $stream
set summary [open $reports/drt_first.txt w]
puts $summary "first_iteration_violations $total"
puts $summary "central_band_violations $band"
puts $summary [format "central_band_um %.3f %.3f" $south $north]
close $summary
puts [format "First iteration: %d violations, %d in the central band (y %.3f to %.3f um)" $total $band $south $north]
