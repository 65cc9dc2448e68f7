# Hold slack by endpoint

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set libs $platform/lib/NLDM

# Find the level's SRAM macro
if {![info exists ::env(SRAM_MASTER)] || $::env(SRAM_MASTER) eq ""} {
  error "SRAM_MASTER is not set (make exports the level's SRAM macro from its flow settings)"
}
set sram_master $::env(SRAM_MASTER)

# Read the fast corner and the database
foreach vt {RVT LVT SLVT} {
  foreach file [list \
    asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $libs/$file
  }
}
read_liberty $libs/$sram_master.lib
read_db $::env(STAGE_DB)
source [file join [file dirname [info script]] setrc.tcl]

# Estimate from the placement or the global routes, or read a SPEF
proc load_parasitics {source} {
  switch -- $source {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    default {
      if {![file readable $source]} {
        error "PARASITICS must be placement, global_route or a readable SPEF, not $source"
      }
      read_spef $source
    }
  }
}

# Read the functional constraints between two loads of the parasitics
# The SDC picks its port reference pin from the clock arrivals it sees, and its
# port loads reach the timer only once the parasitics are loaded again.
set parasitics $::env(PARASITICS)
load_parasitics $parasitics
set ::mode func
set ::clock_tree_built 1
puts "hold_compare: reading constraints"
foreach file $::env(CONSTRAINTS) {
  source $file
}
load_parasitics $parasitics

# Find every hold endpoint
puts "hold_compare: timing [file tail $::env(STAGE_DB)] with $parasitics parasitics"
set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000]
if {[llength $ends] == 0} {
  error "no hold endpoints found"
}

# Write pin, check and slack in ps
set out $::env(OUT)
set stream [open $out w]
puts $stream "# hold slack (ps) of [file tail $::env(STAGE_DB)], fast corner, func, $parasitics parasitics"
foreach end $ends {
  puts $stream [join [list [get_full_name [$end pin]] [$end check_role] \
    [format %.3f [expr {[$end slack] * 1e12}]]] \t]
}

# Write the clock path of every register, cells from the root down
# Clock buffers, inverters and clock gates pass the clock on; every other cell
# that the clock reaches is a sink.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set waiting [list [list $clock_net {}]]
set sinks 0
while {[llength $waiting]} {
  lassign [lindex $waiting 0] net path
  set waiting [lrange $waiting 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend waiting [list [$pin getNet] [concat $path [list [$inst getName]]]]
        }
      }
    } else {
      puts $stream [join [list @clock "[$inst getName]/[[$iterm getMTerm] getName]" [join $path " "]] \t]
      incr sinks
    }
  }
}
close $stream
puts "hold_compare: clock paths of $sinks sinks written"
puts [format "hold_compare: %d endpoints, worst %.1f ps, written to %s" \
  [llength $ends] [expr {[[lindex $ends 0] slack] * 1e12}] $out]
