# Unit regions and channel blockages

# Keep ingress, the sequencer and the reset stages in the west flank, by the
# ingress pins, and the registers of egress in the east flank, by the egress
# pins, with the gates that the port reset passes on its way to them. Egress's bank read mux stays out of the flank, so that it can sit with
# the read crossbar on the eight banks' read data instead of drawing all 512
# read wires to the east edge. The placer keeps every other cell out of a
# region, whether it is inclusive or not.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {round(1.0 * $dbu)}]

# Find the flanks between the core edge and the SRAM rows
set west [$core xMax]
set east [$core xMin]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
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
set registers_only {u_egress}

# Find egress's gates in the port reset's cone
# The port reset clears the egress outputs in the next cycle. Its gates up to
# the output flops join egress's registers in the east flank, so the reset
# crosses the die on one net and fans out beside the flops it clears, instead
# of fanning out wherever the placer leaves the enable gate.
set reset_cone {}
set nets [list [[$block findBTerm rst_n] getNet]]
for {set depth 0} {$depth < 3} {incr depth} {
  set next_nets {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential]
          || ![string match u_egress.* [$inst getName]] || [$inst getName] in $reset_cone} {
        continue
      }
      lappend reset_cone [$inst getName]
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend next_nets [$pin getNet]
        }
      }
    }
  }
  set nets $next_nets
}
if {[llength $reset_cone] == 0} {
  utl::error FLW 913 "the port reset reaches no gate of egress"
}
puts "Regions: [llength $reset_cone] egress gates in the port reset's cone"

# Make a region and a group for each flank
dict for {flank box} $flanks {
  set region [odb::dbRegion_create $block ${flank}_flank]
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region ${flank}_units]
  set count 0
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit ni [dict get $units $flank]} {
      continue
    }
    if {$unit in $registers_only && ![[$inst getMaster] isSequential] && [$inst getName] ni $reset_cone} {
      continue
    }
    $group addInst $inst
    incr count
  }
  puts "Regions: $count cells of [dict get $units $flank] in the $flank flank"
}

# Measure the read data pins from the SRAM's band end
set master [[lindex $srams 0] getMaster]
set read_end 0
foreach mterm [$master getMTerms] {
  if {[string match rd_out* [$mterm getName]]} {
    set read_end [expr {max($read_end, [[$mterm getBBox] yMax])}]
  }
}
if {$read_end == 0} {
  utl::error FLW 912 "no rd_out pins on [$master getName]"
}

# Keep cells off the channel mouths
# The read data pins of both SRAMs of a pair face the channel, and their wires
# leave it for the band. Soft blockages over the mouth and the read data end of
# each channel keep the cells of global placement out of their way, while
# repair can still put buffers there.
set mouth [expr {round($::env(CHANNEL_MOUTH) * $dbu)}]
set count 0
foreach left $srams {
  foreach right $srams {
    set a [$left getBBox]
    set b [$right getBBox]
    if {[$a yMin] != [$b yMin] || [$b xMin] <= [$a xMax] || [$b xMin] - [$a xMax] > 12 * $dbu} {
      continue
    }
    if {[$a yMin] > ([$core yMin] + [$core yMax]) / 2} {
      set y0 [expr {[$a yMin] - $keepout - $mouth}]
      set y1 [expr {[$a yMin] + $read_end}]
    } else {
      set y0 [expr {[$a yMax] - $read_end}]
      set y1 [expr {[$a yMax] + $keepout + $mouth}]
    }
    set blockage [odb::dbBlockage_create $block [expr {[$a xMax] + $keepout}] $y0 [expr {[$b xMin] - $keepout}] $y1]
    $blockage setSoft
    incr count
  }
}
puts [format "Blockages: %d channel mouths, %.1f um into the band and %.1f um into the channel" \
  $count [expr {($keepout + $mouth) / double($dbu)}] [expr {$read_end / double($dbu)}]]
