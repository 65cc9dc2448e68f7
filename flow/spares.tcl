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
set pitch [expr {28.0 * $dbu}]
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
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$kind eq "tie_low" && [$mterm getIoType] eq "OUTPUT"} {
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
