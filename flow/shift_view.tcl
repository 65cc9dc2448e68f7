# Shift mode for OpenSTA

# OpenSTA passes no clock through a clock gate whose test pin is held at 1, so
# this view holds the scan enable of every flop at 1 and leaves the gates' test
# pins free. The gates then pass the clock, and every flop is timed.
set block [ord::get_db_block]
set enables {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend enables "[$inst getName]/SE"
  }
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins $enables]

# Time no path from scan_en itself. It stays at 1 for the whole mode, and its
# net to the gates' test pins would otherwise be checked as data against the
# gates' clock.
set_false_path -from [get_ports scan_en]
