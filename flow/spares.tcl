# Spare cell groups

# Groups stand on a grid over the core, so that a metal-only ECO finds every
# kind of gate within the distance that the specification derives. The
# flanks, where the port registers are, carry their own column of groups with
# SLVT gates added, because the port paths have the least slack. Cells go in at
# their group's place and the detailed placer legalizes them with the rest.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set reach [expr {20.0 * $dbu}]

# Kinds of a group: name, cell and threshold
# The tie-low cell ties every spare input of its group, and can tie an ECO
# pin low too. The tie-high cell's output is left open for an ECO.
set band_kinds {
  tie_low TIELOx1 R
  tie_high TIEHIx1 R
  inv INVx2 L
  nand2 NAND2x1 L
  nor2 NOR2x1 R
  and2 AND2x2 L
  or2 OR2x2 R
  aoi21 AOI21x1 L
  oai21 OAI21x1 R
  ao22 AO22x1 L
  xor2 XOR2x1 R
  buf BUFx4f L
  flop SDFHx1 R
}
set flank_kinds [concat $band_kinds {
  inv_slvt INVx2 SL
  nand2_slvt NAND2x1 SL
  and2_slvt AND2x2 SL
  ao22_slvt AO22x1 SL
}]

# Find the macros and the flank regions
set ::spare_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::spare_macros [$inst getBBox]
  }
}
set ::spare_flanks {}
foreach region [$block getRegions] {
  if {[string match *_flank [$region getName]]} {
    set box [lindex [$region getBoundaries] 0]
    dict set ::spare_flanks [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $::spare_macros] == 0 || [dict size $::spare_flanks] != 2} {
  utl::error FLW 940 "spares need the macros and both flank regions, found [llength $::spare_macros] macros and [dict size $::spare_flanks] flanks"
}

proc inside_macro {x y} {
  foreach box $::spare_macros {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc flank_of {x y} {
  dict for {name box} $::spare_flanks {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $name
    }
  }
  return ""
}

# Sample the row positions
# Every fourth row and every 2 um along it is fine enough for a 20 um reach.
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] / [$box dy]) % 4 != 0} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [$box xMin]} {$x <= [$box xMax]} {incr x [expr {2 * $dbu}]} {
    lappend samples [list $x $y]
  }
}

# Place group centres along stripes of the grid
# On each stripe the groups are spread evenly over every free stretch between
# the macros, so that the channels between SRAM pairs get their own groups.
# Each flank gets one group a stripe.
set centres {}
set stripes [expr {int(ceil(double([$core dy]) / $pitch))}]
set stripe_pitch [expr {double([$core dy]) / $stripes}]
for {set stripe 0} {$stripe < $stripes} {incr stripe} {
  set y [expr {[$core yMin] + round(($stripe + 0.5) * $stripe_pitch)}]
  set x0 [$core xMin]
  set x1 [$core xMax]
  dict for {name box} $::spare_flanks {
    lassign $box fx0 fy0 fx1 fy1
    lappend centres [list [expr {($fx0 + $fx1) / 2}] $y]
    if {$fx0 <= $x0} {
      set x0 [expr {$fx1 + $dbu}]
    } else {
      set x1 [expr {$fx0 - $dbu}]
    }
  }
  set stretches {}
  set open $x0
  foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $::spare_macros] {
    if {$y < [$box yMin] || $y > [$box yMax] || [$box xMax] < $x0 || [$box xMin] > $x1} {
      continue
    }
    if {[$box xMin] - $open > $dbu} {
      lappend stretches [list $open [$box xMin]]
    }
    set open [$box xMax]
  }
  if {$x1 - $open > $dbu} {
    lappend stretches [list $open $x1]
  }
  foreach stretch $stretches {
    lassign $stretch start end
    set count [expr {max(1, int(ceil(double($end - $start) / $pitch)))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend centres [list [expr {$start + round(($index + 0.5) * ($end - $start) / $count)}] $y]
    }
  }
}

# Add a group at each row position still out of reach
proc distance {sample centre} {
  expr {hypot([lindex $sample 0] - [lindex $centre 0], [lindex $sample 1] - [lindex $centre 1])}
}
set grid_groups [llength $centres]
foreach sample $samples {
  set nearest inf
  foreach centre $centres {
    set nearest [expr {min($nearest, [distance $sample $centre])}]
  }
  if {$nearest > $reach} {
    lappend centres $sample
  }
}
puts "Spares: [llength $centres] groups, $grid_groups on the grid and [expr {[llength $centres] - $grid_groups}] added for reach"

# Create each group's cells, tied low, with their outputs open
set clock_net [[$block findBTerm clk] getNet]
set added 0
set index 0
foreach centre $centres {
  lassign $centre x y
  set flank [flank_of $x $y]
  set kinds [expr {$flank eq "" ? $band_kinds : $flank_kinds}]
  set group [format spare_%02d $index]
  set tie [odb::dbNet_create $block ${group}_low]
  $tie setSigType SIGNAL
  set offset 0
  foreach {kind cell threshold} $kinds {
    set master [$db findMaster ${cell}_ASAP7_75t_$threshold]
    if {$master eq "NULL"} {
      utl::error FLW 941 "no cell ${cell}_ASAP7_75t_$threshold for the spare $kind"
    }
    set inst [odb::dbInst_create $block $master ${group}_$kind]
    if {$flank ne ""} {
      [$block findGroup [string map {_flank _units} $flank]] addInst $inst
    }

    # Stack the group in rows 4 um wide about its centre
    set row [expr {$offset / (4 * $dbu)}]
    $inst setLocation [expr {$x - 2 * $dbu + $offset % (4 * $dbu)}] [expr {$y + ($row - 1) * [$master getHeight]}]
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]

    # Tie the inputs, and clock the flop on the free clock
    # The flop's SI and SE wait for the chains below, because the tie net is
    # dont_touch and its pins can no longer be moved off it.
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$kind eq "flop" && [$mterm getName] in {SI SE}} {
        continue
      } elseif {$kind eq "tie_low" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie
      } elseif {[$mterm getIoType] eq "INPUT" && [$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    incr added
  }
  $tie setDoNotTouch 1
  incr index
}
global_connect
puts "Spares: $added cells in [llength $centres] groups"

# Insert the spare flops into the scan chains
# A hop into a clock gate's flops is priced as 10 um of wire for each branch
# crossing that it adds, because such a hop sees the skew between two
# branches once the tree is built. The spare's own hop is priced four times
# over beyond 20 um, because repair upsized spares that drove 50 um or more
# (run spare-chains-1). The chain ends stay as stitched.
set ::spare_crossing_cost [expr {10.0 * $dbu}]
set ::spare_drive_reach [expr {20.0 * $dbu}]

proc scan_next {net} {
  set pending [list $net]
  set seen {}
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

proc spare_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "GCLK"} {
      return [[$iterm getInst] getName]
    }
  }
  return clk
}

proc chain_entry {inst} {
  set box [$inst getBBox]
  list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [spare_branch $inst]
}

# Cost of a spare between two chain neighbours: added wire and branch crossings
proc insertion_cost {before spare after} {
  lassign $before -> x0 y0 branch0
  lassign $spare -> x y
  lassign $after -> x1 y1 branch1
  set wire [expr {abs($x - $x0) + abs($y - $y0) + abs($x1 - $x) + abs($y1 - $y) - abs($x1 - $x0) - abs($y1 - $y0)}]
  set crossings [expr {($branch0 ne "clk") + ($branch1 ne "clk") - ($branch0 ne $branch1)}]
  set drive [expr {abs($x1 - $x) + abs($y1 - $y)}]
  expr {$wire + $crossings * $::spare_crossing_cost + 4 * max(0, $drive - $::spare_drive_reach)}
}

proc best_hop {chain spare} {
  set best_cost Inf
  set best_index -1
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set cost [insertion_cost [lindex $chain $index-1] $spare [lindex $chain $index]]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best_index $index
    }
  }
  list $best_cost $best_index
}

# Trace each chain from its scan_in through buffers and inverters
set scan_chains {}
set total 0
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set order {}
  set next [scan_next [$port getNet]]
  while {[llength $next] == 1} {
    set inst [lindex $next 0]
    lappend order [chain_entry $inst]
    set net [[$inst findITerm QN] getNet]
    set next [expr {$net eq "NULL" ? {} : [scan_next $net]}]
  }
  if {[llength $next] > 1 || [llength $order] < 2} {
    utl::error FLW 942 "scan chain $chain forks or is too short before its spares go in ([llength $order] flops)"
  }
  lappend scan_chains $order
  incr total [llength $order]
}
set chain_count [llength $scan_chains]
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    lappend spare_flops [chain_entry $inst]
  }
}
if {$chain_count == 0} {
  utl::error FLW 943 "no scan chains to take the spare flops"
}

# Give each chain its share, so that lengths end within one flop
set total [expr {$total + [llength $spare_flops]}]
set short [expr {$total / $chain_count}]
set long_chains [expr {$total % $chain_count}]
set room {}
foreach order $scan_chains {
  if {[llength $order] > $short + 1 || ([llength $order] == $short + 1 && $long_chains == 0)} {
    utl::error FLW 944 "a scan chain of [llength $order] flops is already longer than the $total flops allow"
  }
  if {[llength $order] == $short + 1} {
    incr long_chains -1
  }
  lappend room [expr {$short - [llength $order]}]
}

# Deal the spares to chains by cost, the cheapest pairs first
set pairs {}
set costs [dict create]
foreach spare $spare_flops {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set cost [lindex [best_hop [lindex $scan_chains $chain] $spare] 0]
    dict set costs [[lindex $spare 0] getName] $chain $cost
    lappend pairs [list $spare $chain $cost]
  }
}
set dealt [dict create]
foreach pair [lsort -real -index 2 $pairs] {
  lassign $pair spare chain
  set name [[lindex $spare 0] getName]
  if {[dict exists $dealt $name]} {
    continue
  }
  set left [lindex $room $chain]
  if {$left > 0} {
    lset room $chain [expr {$left - 1}]
  } elseif {$left == 0 && $long_chains > 0} {
    lset room $chain -1
    incr long_chains -1
  } else {
    continue
  }
  dict set dealt $name [list $spare $chain]
}
if {[dict size $dealt] != [llength $spare_flops]} {
  utl::error FLW 945 "[dict size $dealt] of [llength $spare_flops] spare flops dealt to chains"
}

# Swap pairs of spares between chains while that lowers the cost
set improved 1
while {$improved} {
  set improved 0
  set names [dict keys $dealt]
  foreach first $names {
    foreach second $names {
      lassign [dict get $dealt $first] spare_a chain_a
      lassign [dict get $dealt $second] spare_b chain_b
      if {$chain_a == $chain_b} {
        continue
      }
      set now [expr {[dict get $costs $first $chain_a] + [dict get $costs $second $chain_b]}]
      set swapped [expr {[dict get $costs $first $chain_b] + [dict get $costs $second $chain_a]}]
      if {$swapped < $now - 1} {
        dict set dealt $first [list $spare_a $chain_b]
        dict set dealt $second [list $spare_b $chain_a]
        set improved 1
      }
    }
  }
}

# Wire each spare into its best hop: SI from the flop before, QN to the one after
set crossings_added 0
set longest_drive 0
foreach name [lsort [dict keys $dealt]] {
  lassign [dict get $dealt $name] spare chain
  set order [lindex $scan_chains $chain]
  lassign [best_hop $order $spare] -> index
  set inst [lindex $spare 0]
  set after [lindex $order $index 0]
  set input [$after findITerm SI]
  set net [$input getNet]
  $input disconnect
  [$inst findITerm SI] connect $net
  set output [odb::dbNet_create $block ${name}_scan]
  [$inst findITerm QN] connect $output
  $input connect $output
  [$inst findITerm SE] connect [[$after findITerm SE] getNet]
  lset scan_chains $chain [linsert $order $index $spare]
  set branch_before [lindex $order $index-1 3]
  set branch_after [lindex $order $index 3]
  incr crossings_added [expr {($branch_before ne "clk") + ($branch_after ne "clk") - ($branch_before ne $branch_after)}]
  lassign $spare -> x y
  lassign [lindex $order $index] -> x1 y1
  set longest_drive [expr {max($longest_drive, abs($x1 - $x) + abs($y1 - $y))}]
}
set chain 0
foreach order $scan_chains {
  set count 0
  foreach entry $order {
    if {[string match spare_* [[lindex $entry 0] getName]]} {
      incr count
    }
  }
  puts "Spares: scan chain $chain has [llength $order] flops, $count of them spare"
  incr chain
}
puts [format "Spares: %d spare flops on %d chains, %d branch crossings added, the longest spare hop %.1f um" \
  [dict size $dealt] $chain_count $crossings_added [expr {$longest_drive / $dbu}]]
