# Clock tree probe: the flow's tree plan and tree builder on a copy of a placed
# database, with the clock group's power at the full-load activity
#
# Runs in the environment of the flow (make's overflow-trace style 'run'
# target): PROBE_DB is a build's 3_place.odb, RESULTS_DIR a scratch folder,
# PROBE_SAIF the own power script's full-load activity of the same netlist and
# PROBE_SCOPE its scope. The tree is built as the flow's clock tree stage
# builds it (PRE_CTS_TCL, then clock_tree_synthesis with CTS_ARGS), with
# placement-estimated wires; the stage's repairs after the tree are not run.
# Prints one line 'Probe:' with the tree's buffers by master and level and the
# clock group's power, which compares trees on one placement, not with the
# routed figures of the power script.

foreach name {PROBE_DB PROBE_SAIF PROBE_SCOPE RESULTS_DIR SCRIPTS_DIR CTS_ARGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 950 "$name is not set; run this script in the environment of the flow"
  }
}
set source_db [file normalize $::env(PROBE_DB)]
set results [file normalize $::env(RESULTS_DIR)]
if {[file tail $source_db] ne "3_place.odb"} {
  utl::error FLW 951 "the probe starts from the flow's 3_place.odb, not [file tail $source_db]"
}
if {[file dirname $source_db] eq $results} {
  utl::error FLW 952 "RESULTS_DIR is the source build's own folder; give the probe a scratch folder"
}
file mkdir $results
foreach suffix {odb sdc} {
  file copy -force [file rootname $source_db].$suffix $results/3_place.$suffix
}

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_place.odb 3_place.sdc
source_step_tcl PRE CTS
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement

# Tree cells by master and by level below the port
set block [ord::get_db_block]
set masters [dict create]
set levels [dict create]
set pending [list [list [[$block findBTerm clk] getNet] 0]]
set seen [dict create]
while {[llength $pending]} {
  lassign [lindex $pending end] net level
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      dict incr masters [lindex [split $master _] 0]
      dict incr levels [expr {$level + 1}]
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend pending [list $out [expr {$level + 1}]]
      }
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL"} {
        lappend pending [list $out $level]
      }
    }
  }
}

# Clock group power at the full-load activity, at the slow corner (the flow loads
# no typical one), which ranks trees on one placement and matches no figure
read_saif -scope $::env(PROBE_SCOPE) $::env(PROBE_SAIF)
report_power -scene slow -digits 6 > $results/power.rpt
set handle [open $results/power.rpt]
set report [read $handle]
close $handle
set clock_mw unknown
set total_mw unknown
foreach line [split $report "\n"] {
  if {[regexp {^Clock\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} $line -> i s l t]} {
    set clock_mw [format %.3f [expr {$t * 1e3}]]
  }
  if {[regexp {^Total\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} $line -> i s l t]} {
    set total_mw [format %.3f [expr {$t * 1e3}]]
  }
}
if {$clock_mw eq "unknown"} {
  puts $report
  utl::error FLW 953 "no Clock row in report_power"
}
set count 0
dict for {k v} $masters { incr count $v }
puts "Probe: [dict size $seen] clock nets, $count buffers, by master [lsort -stride 2 -index 0 $masters], by level [lsort -stride 2 -integer -index 0 $levels], clock group $clock_mw mW, total $total_mw mW (placement estimate)"
