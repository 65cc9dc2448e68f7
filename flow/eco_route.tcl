# Metal-only ECO route

# Read the changed nets and the layer limits
set block [ord::get_db_block]
if {![info exists eco_nets]} {
  set eco_nets [regexp -all -inline {\S+} $::env(ECO_NETS)]
}
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M4"}]
set min_layer [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "M2"}]
set max_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "M7"}]
set report [expr {[info exists ::env(OUT)] ? $::env(OUT) : "eco_route"}]
set start [clock milliseconds]
puts "eco_route: [llength $eco_nets] nets to route on $min_layer-$top_layer"

# Take the old wires off the changed nets
set changed [dict create]
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  dict set changed $name $net
}

# Fix the wires of every other net
# The router moves routed neighbours to make way, dont_touch nets included, but
# it left FIXED wires in place in every case of run eco-route-1. Each net gets
# its own wire type back after the route.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]]} {
    lappend held $net [$net getWireType]
    $net setWireType FIXED
  }
}
puts "eco_route: [expr {[llength $held] / 2}] nets fixed"

# Route the changed nets below the upper layers
# A failing step must not leave the other nets FIXED, so the wire types are put
# back before its error is passed on.
set_routing_layers -signal $min_layer-$top_layer
set failed [catch {
  global_route
  detailed_route -top_routing_layer $top_layer -output_drc $report.drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
} message]

# Restore the wire types and layers
foreach {net type} $held {
  $net setWireType $type
}
set_routing_layers -signal $min_layer-$max_layer
if {$failed} {
  error "eco_route: $message"
}

# Check the whole block again
drt::check_drc -output_file $report.check.rpt
set check [open $report.check.rpt]
set markers [regexp -all -line {^violation type:} [read $check]]
close $check
puts "eco_route: $violations routing violations, $markers in the check of the block,\
  [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
if {$violations > 0 || $markers > 0} {
  error "eco_route: violations left (see $report.drc.rpt and $report.check.rpt); a net that cannot\
    close on $min_layer-$top_layer can be given more layers with ECO_TOP_LAYER"
}
