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
