# Scan chain stitching

# Chain flops of one clock branch next to each other, so that a scan hop rarely
# crosses from one branch of the tree to another, where it sees skew and takes
# hold buffers. SDFH has only QN, so each stage inverts.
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

# Name the clock branch of a flop: the clock gate whose GCLK drives its CLK net,
# or clk for a flop on the free clock. The tree is not built yet, so either
# drives the net directly.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 922 "[$inst getName] has no clock"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "clk"} {
      return clk
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "GCLK"} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 923 "[$inst getName]: clock net [$net getName] comes from neither clk nor a clock gate"
}

proc mean {flops index} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [lindex $flop $index]}]
  }
  return [expr {$sum / [llength $flops]}]
}

# Order flops by nearest neighbour, starting from the one closest to x y
proc nearest_path {flops x y} {
  set path {}
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend path $flop
    lassign $flop -> x y
  }
  return $path
}

# Group the flops by clock branch
set branches [dict create]
set count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend branches [clock_branch $inst] [list $inst $x $y]
    incr count
  }
}
if {$count < $chains} {
  utl::error FLW 921 "only $count scan flops to stitch"
}
puts "Scan stitch: $count flops on [dict size $branches] clock branches"

# Take each gate's flops as one group, and cut the free clock into one part a
# chain by height, because its flops spread over the whole die while a gate's
# flops sit together
set groups {}
dict for {branch flops} $branches {
  if {$branch ne "clk"} {
    lappend groups [list $branch $flops [mean $flops 2]]
  }
}
if {[dict exists $branches clk]} {
  set free [lsort -integer -index 2 [dict get $branches clk]]
  set size [llength $free]
  for {set part 0} {$part < $chains} {incr part} {
    set flops [lrange $free [expr {$part * $size / $chains}] [expr {($part + 1) * $size / $chains - 1}]]
    if {[llength $flops]} {
      lappend groups [list clk $flops [mean $flops 2]]
    }
  }
}

# Deal the groups south to north into chains of equal length. A group that
# overflows a chain leaves its northern flops to the next one.
set chain 0
set room [expr {$count / $chains}]
set pieces [dict create]
foreach group [lsort -real -index 2 $groups] {
  lassign $group branch flops
  set flops [lsort -integer -index 2 $flops]
  while {[llength $flops]} {
    if {$room == 0} {
      incr chain
      set room [expr {($chain + 1) * $count / $chains - $chain * $count / $chains}]
    }
    set taken [expr {min($room, [llength $flops])}]
    dict lappend pieces $chain [list $branch [lrange $flops 0 $taken-1]]
    set flops [lrange $flops $taken end]
    incr room -$taken
  }
}

# Start each chain from the west edge
set west [[$block getCoreArea] xMin]
for {set chain 0} {$chain < $chains} {incr chain} {
  # Order the chain's pieces west to east, and the flops of each piece by place
  set sorted {}
  foreach piece [dict get $pieces $chain] {
    lappend sorted [list {*}$piece [mean [lindex $piece 1] 1]]
  }
  set sorted [lsort -real -index 2 $sorted]
  set order {}
  set x $west
  set y [mean [lindex $sorted 0 1] 2]
  set previous_branch ""
  set crossings 0
  foreach piece $sorted {
    lassign $piece branch flops
    set path [nearest_path $flops $x $y]
    lassign [lindex $path end] -> x y
    lappend order {*}$path
    if {$previous_branch ne "" && $branch ne $previous_branch} {
      incr crossings
    }
    set previous_branch $branch
  }

  # Feed the first flop from scan_in
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }
  set previous ""
  foreach entry $order {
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
  puts "Scan chain $chain: [llength $order] flops, [llength [dict get $pieces $chain]] pieces, $crossings hops between clock branches"
}
