# Global route overflow trace

# Check the inputs
foreach name {TRACE_DB RESULTS_DIR REPORTS_DIR SCRIPTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 940 "$name is not set; run this script in the environment of the flow"
  }
}
set source_db [file normalize $::env(TRACE_DB)]
set results [file normalize $::env(RESULTS_DIR)]
set reports [file normalize $::env(REPORTS_DIR)]
set flow_log [expr {[info exists ::env(TRACE_FLOW_LOG)] ? $::env(TRACE_FLOW_LOG) : ""}]
if {[file tail $source_db] ne "4_cts.odb"} {
  utl::error FLW 941 "the trace starts from the flow's 4_cts.odb, not [file tail $source_db]"
}
if {[file dirname $source_db] eq $results} {
  utl::error FLW 942 "RESULTS_DIR is the source build's own folder; give the trace a scratch folder"
}

# Copy the database and its constraints into the scratch folder
file mkdir $results $reports
foreach suffix {odb sdc} {
  file copy -force [file rootname $source_db].$suffix $results/4_cts.$suffix
}
puts "Trace: copied [file rootname $source_db].odb and .sdc to $results"

# Run the flow's global route step
# The step routes, repairs, routes the changes again and ends with the flow's
# own overflow count, so the trace reads the state that detailed routing starts from.
source $::env(SCRIPTS_DIR)/global_route.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Look one pitch of the M5 and M6 straps around each edge
set near_um 5.4
set near [expr {round($near_um * $dbu)}]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc distance {a b} {
  set dx [expr {max(0, max([lindex $a 0] - [lindex $b 2], [lindex $b 0] - [lindex $a 2]))}]
  set dy [expr {max(0, max([lindex $a 1] - [lindex $b 3], [lindex $b 1] - [lindex $a 3]))}]
  return [expr {hypot($dx, $dy)}]
}

proc side {box from} {
  if {[distance $box $from] == 0} {
    return "under it"
  }
  set dx [expr {([lindex $box 0] + [lindex $box 2] - [lindex $from 0] - [lindex $from 2]) / 2}]
  set dy [expr {([lindex $box 1] + [lindex $box 3] - [lindex $from 1] - [lindex $from 3]) / 2}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  set parts [split $name .]
  if {[llength $parts] == 1} {
    set stem top
    regexp {^[A-Za-z]+} $name stem
    return "($stem)"
  }
  set unit [lindex $parts 0]
  if {[string match g_* $unit]} {
    append unit .[lindex $parts 1]
  }
  return $unit
}

# Follow a net through the repair's buffers to the units that it feeds
proc load_units {net depth} {
  set units {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set unit [unit_of [$inst getName]]
    if {![string match (* $unit] || $depth == 0} {
      dict incr units $unit
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        dict for {name count} [load_units [$pin getNet] [expr {$depth - 1}]] {
          dict incr units $name $count
        }
      }
    }
  }
  return $units
}

proc net_unit {net} {
  set driver "(port)"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [unit_of [[$iterm getInst] getName]]
    }
  }
  set loads [load_units $net 8]
  if {[string match (* $driver] && [llength $loads] > 0} {
    return "$driver to [lindex [lsort -stride 2 -index 1 -integer -decreasing $loads] 0]"
  }
  return $driver
}

proc tally {counts} {
  set words {}
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lappend words "$name $count"
  }
  return [join $words ", "]
}

# Read the congestion report that the flow counts
# A route that leaves no overflow may write no report, and the hook then counts none.
set report $reports/congestion_post_recover_power.rpt
set entries {}
set text ""
if {[file exists $report]} {
  set stream [open $report]
  set text [read $stream]
  close $stream
}
foreach block_text [regexp -all -inline {violation type:[^\n]*\n(?:\t[^\n]*\n?)+} $text] {
  if {![regexp {violation type: (\w+) congestion} $block_text -> direction]
      || ![regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $block_text -> capacity usage over]
      || ![regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $block_text -> x0 y0 x1 y1]} {
    utl::error FLW 943 "cannot read this entry of $report:\n$block_text"
  }
  set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  lappend entries [dict create direction $direction capacity $capacity usage $usage over $over box $box]
}
set report_tracks 0
foreach entry $entries {
  incr report_tracks [dict get $entry over]
}

# Hold the reading to the count of the flow's own hook
set stream [open $reports/global_route_overflow.txt]
set hook_text [read $stream]
close $stream
if {![regexp {overflow_tracks (\d+)\s+overflow_gcell_edges (\d+)} $hook_text -> hook_tracks hook_edges]
    || $hook_tracks != $report_tracks || $hook_edges != [llength $entries]
    || [regexp -all {violation type:} $text] != [llength $entries]} {
  utl::error FLW 946 "read $report_tracks tracks on [llength $entries] edges from $report, which the hook counts otherwise"
}
puts "Trace: $report holds [llength $entries] overflowing gcell edges, $report_tracks tracks"

# Find every gcell edge whose usage exceeds its capacity on a routing layer
# A horizontal layer's value at gcell (i, j) belongs to the edge to gcell
# (i+1, j), and a vertical one's to the edge to (i, j+1). The capacity is the
# layer's whole track count, and the usage also holds the tracks that the layer
# adjustment and blockages take, so usage over capacity is the overflow.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  utl::error FLW 944 "the block has no gcell grid after global routing"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set overflows {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
      set capacity [expr {round([$grid getCapacity $layer $i $j])}]
      set usage [expr {round([$grid getUsage $layer $i $j])}]
      if {$usage <= $capacity} {
        continue
      }
      set next_i [expr {$horizontal ? $i + 1 : $i}]
      set next_j [expr {$horizontal ? $j : $j + 1}]
      set box [list [lindex $grid_x $i] [lindex $grid_y $j] [lindex $grid_x [expr {$i + 1}]] [lindex $grid_y [expr {$j + 1}]]]
      set pair [list [lindex $box 0] [lindex $box 1] \
        [lindex $grid_x [expr {$next_i + 1}]] [lindex $grid_y [expr {$next_j + 1}]]]
      lappend overflows [dict create layer $layer horizontal $horizontal i $i j $j \
        next [list $next_i $next_j] capacity $capacity usage $usage box $box pair $pair]
    }
  }
}
set grid_tracks 0
foreach overflow $overflows {
  incr grid_tracks [expr {[dict get $overflow usage] - [dict get $overflow capacity]}]
}
puts "Trace: the gcell grid holds [llength $overflows] gcell edges over capacity, $grid_tracks tracks"

# Collect the guides that cross each overflowing edge, on every layer of its direction
set crossing [dict create]
set stream [open $results/route.guide]
set net_name ""
while {[gets $stream line] >= 0} {
  if {[llength $line] == 1 && $line ne "(" && $line ne ")"} {
    set net_name $line
    continue
  }
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x0 y0 x1 y1 layer_name
  set index 0
  foreach overflow $overflows {
    lassign [dict get $overflow box] gx0 gy0 gx1 gy1
    set layer [dict get $overflow layer]
    set guide_layer [$tech findLayer $layer_name]
    if {[$guide_layer getDirection] eq [$layer getDirection]} {
      if {[dict get $overflow horizontal]} {
        set crosses [expr {$y0 <= $gy0 && $y1 >= $gy1 && $x0 < $gx1 && $x1 > $gx1}]
      } else {
        set crosses [expr {$x0 <= $gx0 && $x1 >= $gx1 && $y0 < $gy1 && $y1 > $gy1}]
      }
      if {$crosses} {
        dict lappend crossing $index [list $net_name $layer_name]
      }
    }
    incr index
  }
}
close $stream

# Gather the SRAMs, regions, blockages and supply shapes
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [string map {\\ {}} [$inst getName]] [rect [$inst getBBox]]]
  }
}
set areas {}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    lappend areas [list "region [$region getName]" [rect $boundary]]
  }
}
foreach blockage [$block getBlockages] {
  set kind [expr {[$blockage isSoft] ? "soft blockage" : "blockage"}]
  lappend areas [list $kind [rect [$blockage getBBox]]]
}
set supply_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend supply_shapes [list via [$net getName] [$via getName] [rect $box]]
      } else {
        lappend supply_shapes [list wire [$net getName] [[$box getTechLayer] getName] [rect $box]]
      }
    }
  }
}

# Report each overflowing gcell edge
set index 0
foreach overflow $overflows {
  set layer [dict get $overflow layer]
  set box [dict get $overflow box]
  set pair [dict get $overflow pair]
  lassign $box x0 y0 x1 y1
  set where [expr {[dict get $overflow horizontal]
    ? "x [um $x1] um, y [um $y0] to [um $y1] um" : "y [um $y1] um, x [um $x0] to [um $x1] um"}]
  puts ""
  puts "Overflow [expr {$index + 1}] of [llength $overflows]: [$layer getName] [string tolower [$layer getDirection]],\
    edge from gcell ([dict get $overflow i], [dict get $overflow j]) to ([join [dict get $overflow next] {, }]) at $where"

  # Split the usage into wires, the layer adjustment and blockages
  set units {}
  set others {}
  set names {}
  set clock_words {}
  set tracks 0
  foreach item [expr {[dict exists $crossing $index] ? [lsort -unique [dict get $crossing $index]] : {}}] {
    lassign $item name layer_name
    set net [$block findNet $name]
    set rule [$net getNonDefaultRule]
    set guide_layer [$tech findLayer $layer_name]
    set width 1
    if {$rule ne "NULL" && [$rule getLayerRule $guide_layer] ne "NULL"} {
      set layer_rule [$rule getLayerRule $guide_layer]
      set width [expr {max(1, round(double([$layer_rule getWidth] + [$layer_rule getSpacing]) / [$guide_layer getPitch]))}]
    }
    set label [string map {\\ {}} $name]
    if {[$net getSigType] eq "CLOCK"} {
      set label "$label (clock, [expr {$rule eq "NULL" ? "default" : [$rule getName]}] rule, $width tracks)"
      lappend clock_words "$label on $layer_name"
    }
    if {$guide_layer ne $layer} {
      dict incr others $layer_name
      continue
    }
    incr tracks $width
    dict incr units [net_unit $net]
    lappend names $label
  }
  set reserved [expr {int([dict get $overflow capacity] * [$layer getLayerAdjustment])}]
  set blocked [expr {[dict get $overflow usage] - $tracks - $reserved}]
  puts "  tracks: capacity [dict get $overflow capacity], usage [dict get $overflow usage]:\
    $tracks by wires, $reserved by the layer adjustment, $blocked by blockages"
  foreach entry $entries {
    if {[dict get $entry box] eq $box} {
      puts "  congestion report: [dict get $entry direction], capacity [dict get $entry capacity],\
        usage [dict get $entry usage], congestion [dict get $entry over]"
    }
  }
  puts "  wires on [$layer getName] by driving unit: [tally $units]"
  puts "  nets on [$layer getName]: [join $names {, }]"
  puts "  nets across the edge on other layers: [expr {[llength $others] ? [tally $others] : "none"}]"
  puts "  clock nets across the edge: [expr {[llength $clock_words] ? [join $clock_words {, }] : "none"}]"

  # Count the cells of the two gcells and around them by unit
  set inside {}
  set around {}
  set clock_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set cell_box [rect [$inst getBBox]]
    set gap [distance $cell_box $pair]
    if {$gap > $near} {
      continue
    }
    set unit [unit_of [$inst getName]]
    dict incr around $unit
    if {[lindex $cell_box 2] > [lindex $pair 0] && [lindex $cell_box 0] < [lindex $pair 2]
        && [lindex $cell_box 3] > [lindex $pair 1] && [lindex $cell_box 1] < [lindex $pair 3]} {
      dict incr inside $unit
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend clock_cells [list [string map {\\ {}} [$inst getName]] $gap]
      }
    }
  }
  set dominant [lindex [lsort -stride 2 -index 1 -integer -decreasing $inside] 0]
  puts "  cells in the two gcells: [expr {[llength $inside] ? [tally $inside] : "none"}];\
    dominant unit: [expr {$dominant eq "" ? "none" : $dominant}]"
  puts "  cells within $near_um um: [tally $around]"

  # Measure the nearest SRAMs, the regions and the nearest blockage
  set ranked {}
  foreach sram $srams {
    lappend ranked [list [lindex $sram 0] [distance [lindex $sram 1] $pair] [side [lindex $sram 1] $pair]]
  }
  set words {}
  foreach item [lrange [lsort -real -index 1 $ranked] 0 1] {
    lappend words "[lindex $item 0] [um [lindex $item 1]] um [lindex $item 2]"
  }
  puts "  nearest SRAMs: [join $words {, }]"
  set ranked {}
  foreach area $areas {
    lappend ranked [list [lindex $area 0] [distance [lindex $area 1] $pair] [side [lindex $area 1] $pair]]
  }
  set words {}
  set blockage_seen 0
  foreach item [lsort -real -index 1 $ranked] {
    set blockage [string match *blockage [lindex $item 0]]
    if {$blockage && $blockage_seen} {
      continue
    }
    set blockage_seen [expr {$blockage_seen || $blockage}]
    set gap [expr {[lindex $item 1] == 0 ? "over the edge" : "[um [lindex $item 1]] um [lindex $item 2]"}]
    lappend words "[lindex $item 0] $gap"
  }
  puts "  regions and nearest blockage: [join $words {, }]"

  # List the supply straps near the edge and the supply vias in its gcells
  set straps {}
  set vias {}
  foreach shape $supply_shapes {
    lassign $shape kind net name shape_box
    set gap [distance $shape_box $pair]
    if {$kind eq "via"} {
      if {$gap == 0} {
        dict incr vias $name
      }
      continue
    }
    lassign $shape_box sx0 sy0 sx1 sy1
    if {$gap > $near || max($sx1 - $sx0, $sy1 - $sy0) < $dbu || $name in {M1 M2}} {
      continue
    }
    if {$sx1 - $sx0 > $sy1 - $sy0} {
      lappend straps "$name $net y [um $sy0] to [um $sy1] ([um $gap] um)"
    } else {
      lappend straps "$name $net x [um $sx0] to [um $sx1] ([um $gap] um)"
    }
  }
  puts "  supply straps within $near_um um: [expr {[llength $straps] ? [join [lsort $straps] {, }] : "none"}]"
  puts "  supply vias in the two gcells: [expr {[llength $vias] ? [tally $vias] : "none"}]"

  # Name the nearest clock drivers
  set words {}
  foreach item [lrange [lsort -real -index 1 $clock_cells] 0 2] {
    lappend words "[lindex $item 0] [um [lindex $item 1]] um"
  }
  puts "  clock drivers within $near_um um: [expr {[llength $words] ? [join $words {, }] : "none"}]"
  incr index
}

# Name the report's entries that no layer of the last route confirms
set stale 0
foreach entry $entries {
  set found 0
  foreach overflow $overflows {
    if {[dict get $overflow box] eq [dict get $entry box]} {
      set found 1
    }
  }
  if {!$found} {
    incr stale
    lassign [dict get $entry box] x0 y0 x1 y1
    set i [lsearch -exact $grid_x $x0]
    set j [lsearch -exact $grid_y $y0]
    set words {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [$block getMinRoutingLayer]
          && [$layer getRoutingLevel] <= [$block getMaxRoutingLayer]
          && [string equal -nocase [$layer getDirection] [dict get $entry direction]]} {
        lappend words "[$layer getName] [expr {round([$grid getCapacity $layer $i $j])}]/[expr {round([$grid getUsage $layer $i $j])}]"
      }
    }
    puts ""
    puts "Report entry without overflow: gcell ($i, $j), x [um $x0] to [um $x1] um, y [um $y0] to [um $y1] um,\
      capacity [dict get $entry capacity], usage [dict get $entry usage], congestion [dict get $entry over]"
    puts "  capacity/usage in the last route: [join $words {, }]; no layer is over capacity"
  }
}

# Compare the totals
puts ""
puts "Trace: the flow's count from the report: $report_tracks tracks on [llength $entries] gcell edges"
puts "Trace: the gcell grid of the last route: $grid_tracks tracks on [llength $overflows] gcell edges"
if {$stale > 0} {
  puts "Trace: $stale report entries have no overflow in the last route and come from an earlier route"
}
if {$flow_log ne ""} {
  set stream [open $flow_log]
  set log_text [read $stream]
  close $stream
  if {![regexp {Global route overflow: (\d+) tracks on (\d+) gcell edges} $log_text -> log_tracks log_edges]} {
    utl::error FLW 945 "no overflow count in $flow_log"
  }
  puts "Trace: the flow's own log ($flow_log): $log_tracks tracks on $log_edges gcell edges"
}
