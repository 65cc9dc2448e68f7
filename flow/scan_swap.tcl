# Scan flop swap

# Swap every flop for its scan twin of the same drive (DFFHQNxN to SDFHxN, same
# threshold), keep its name and nets, and tie the scan enable to scan_en. The
# scan input stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> drive threshold]} {
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_ASAP7_75t_$threshold"]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "no scan twin for $name"
  }

  # Rebuild the flop on the twin master, since swapMaster needs equal pin lists
  set inst_name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

# Check that no plain flop is left
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    incr left
    puts "Not swapped: [$inst getName] ([$master getName])"
  }
}
if {$left} {
  utl::error FLW 912 "$left flops have no scan twin"
}
puts "Scan swap: $swapped flops now scan flops"
