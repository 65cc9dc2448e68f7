# Port buffers

set block [ord::get_db_block]

# Buffer scan_en's net too, which repair otherwise leaves alone because the
# constraints hold the port by case analysis. Its tree is not repaired again
# with the others, so it keeps a fifth of the slew limit for the routes to come.
repair_design -case_ports -slew_margin 20

# Put a buffer between every port and the logic, as sign-off asks, and keep
# later repair off the port's net so that no logic is moved onto it again. An
# input's net must reach one buffer alone, an output's must come from a buffer.
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal]} {
      lappend loads [$master getName]
    } else {
      lappend drivers [$master getName]
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set buffered [expr {[llength $loads] == 1 && [string match BUF* [lindex $loads 0]]}]
  } else {
    set buffered [expr {[llength $drivers] == 1 && [string match BUF* [lindex $drivers 0]]}]
  }
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
    incr added
  }
  set_dont_touch [$net getName]
}
puts "Port buffers: $added added"
