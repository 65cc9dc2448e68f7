# Unit regions

# Keep ingress, the sequencer and the reset stages in the west flank, by the
# ingress pins, and egress in the east flank, by the egress pins. The regions are
# inclusive: other cells may still use the flanks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {round(1.0 * $dbu)}]

# Find the flanks between the core edge and the SRAM rows
set west [$core xMax]
set east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set west [expr {min($west, [[$inst getBBox] xMin])}]
    set east [expr {max($east, [[$inst getBBox] xMax])}]
  }
}
set flanks [dict create \
  west [list [$core xMin] [$core yMin] [expr {$west - $keepout}] [$core yMax]] \
  east [list [expr {$east + $keepout}] [$core yMin] [$core xMax] [$core yMax]]]
set units {
  west {u_ingress u_sequencer u_reset}
  east {u_egress}
}

# Make a region and a group for each flank
dict for {flank box} $flanks {
  set region [odb::dbRegion_create $block ${flank}_flank]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region ${flank}_units]
  set count 0
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit in [dict get $units $flank]} {
      $group addInst $inst
      incr count
    }
  }
  puts "Regions: $count cells of [dict get $units $flank] in the $flank flank"
}

# Thin out the SRAM corners
# Where the band meets a gap beside an SRAM, the routes between the two turn
# round the macro's corner and overflow the gcells there. Cells within a few
# microns of each corner may take only part of the area.
set corner_size [expr {round(6.0 * $dbu)}]
set corner_density 20
set corners 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set north [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
  set y [expr {$north ? [$box yMin] - $keepout : [$box yMax] + $keepout}]
  foreach x [list [expr {[$box xMin] - $keepout}] [expr {[$box xMax] + $keepout}]] {
    set x0 [expr {max([$core xMin], $x - $corner_size)}]
    set x1 [expr {min([$core xMax], $x + $corner_size)}]
    set y0 [expr {$y - $corner_size}]
    set y1 [expr {$y + $corner_size}]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    $blockage setMaxDensity $corner_density
    incr corners
  }
}
puts "Regions: $corners SRAM corners held to $corner_density% density"

# Clear a strip along each SRAM's pin edge
# The global placer keeps cells out of 3 um beyond the halo, which leaves the
# tracks there to the routes into the SRAM's signal pins.
set strip [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend pin_x [[$iterm getBBox] xMin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  if {$mean < ([$box xMin] + [$box xMax]) / 2} {
    set x0 [expr {[$box xMin] - $keepout - $strip}]
    set x1 [expr {[$box xMin] - $keepout}]
  } else {
    set x0 [expr {[$box xMax] + $keepout}]
    set x1 [expr {[$box xMax] + $keepout + $strip}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
  $blockage setMaxDensity 0
}
