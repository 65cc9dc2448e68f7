# Scan chain stitching

# Cut the scan flops into eight horizontal stripes of equal count by their place
# after the first global placement, and chain each stripe west to east from
# scan_in[i] to scan_out[i]. SDFH has only QN, so each stage inverts.
set block [ord::get_db_block]
set chains 8
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that nothing reads, with the cells that only drive it
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $cell
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

# Collect the flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 921 "only $count scan flops to stitch"
}
set flops [lsort -integer -index 2 $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lsort -integer -index 1 [lrange $flops $first $last]]

  # Feed the first flop from scan_in
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  set previous ""
  foreach entry $stripe {
    set inst [lindex $entry 0]
    if {$previous ne ""} {
      set net [output_net $block $previous QN]
    }
    [$inst findITerm SI] connect $net
    set previous $inst
  }

  # Drive scan_out from the last flop, gated by scan_en in place of the tie cell,
  # so that the port stays at 0 in functional mode as the RTL keeps it
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    remove_unread $tied
  }
  set net [odb::dbNet_create $block "scan_out_gated_$chain"]
  $output connect $net
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect [output_net $block $previous QN]
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $net
  puts "Scan chain $chain: [llength $stripe] flops"
}
