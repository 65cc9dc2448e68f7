# Clock net routing rules

# Give the trunk and branch nets of the tree double width and spacing on M4 to
# M7, and keep the leaf nets, which end at register pins, on the default rule.
# Every clock net is routed on M4 to M7 away from its pins.
set block [ord::get_db_block]
create_ndr -name clock_double -width {M1:M3 *1 M4:M7 *2 M8:M9 *1} -spacing {M1:M3 *1 M4:M7 *2 M8:M9 *1}
set_routing_layers -signal M2-M7 -clock M4-M7

# Walk the tree from the clock pin through buffers, inverters and gates
set trunks 0
set leaves 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]]
    if {![$master isSequential] && ![$master isBlock] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    } elseif {[$inst findITerm GCLK] eq "NULL"} {
      set leaf 1
    } else {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  if {$leaf} {
    incr leaves
  } else {
    assign_ndr -ndr clock_double -net [$net getName]
    incr trunks
  }
}
puts "Clock nets: $trunks trunk and branch nets on the double rule, $leaves leaf nets on the default rule"
