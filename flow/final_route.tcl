# Global route overflow

# Count the overflow that the last global route update of the stage leaves,
# which detailed routing starts from, and write it where the run records read it.
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set tracks 0
set edges 0
if {[file exists $report]} {
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {congestion:([0-9]+)} $line -> count]} {
      incr tracks $count
      incr edges
    }
  }
  close $stream
} elseif {![grt::have_routes]} {
  utl::error FLW 930 "no global routes and no congestion report of the last global route update: $report"
} else {
  # The router writes the congestion report only while overflow is left, so
  # routes without a report have none.
  set report "no report, no overflow left"
}
set stream [open $::env(REPORTS_DIR)/global_route_overflow.txt w]
puts $stream "overflow_tracks $tracks"
puts $stream "overflow_gcell_edges $edges"
close $stream
puts "Global route overflow: $tracks tracks on $edges gcell edges (see $report)"
