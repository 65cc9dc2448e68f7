# Port nets kept from hold repair before detailed routing

# Before detailed routing the hold estimate reads every port group low, by 12
# to 54 ps at the median in one grade or the other, against -6 to +7 ps for
# every unit and clock branch (run hold-1). The nets of the port paths are
# kept from repair until the repair on extracted wires takes them back.
proc port_hold_nets {} {
  set nets {}
  foreach port [all_inputs -no_clocks] {
    lappend nets {*}[get_nets -quiet -of_objects $port]
    foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
      lappend nets {*}[get_nets -quiet -of_objects $endpoint]
    }
  }
  foreach port [all_outputs] {
    lappend nets {*}[get_nets -quiet -of_objects $port]
  }
  return [lsort -unique $nets]
}
