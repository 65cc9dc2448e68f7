# Hold buffers bypassed in sign-off's timing

# Read the corner's libraries and the layout
foreach lib [split $::env(LIBS) \n] {
  if {$lib ne ""} { read_liberty $lib }
}
read_db $::env(ODB)

# Read the extracted parasitics with the divider that the SPEF declares
proc read_parasitics {} {
  set stream [open $::env(SPEF)]
  set divider /
  while {[gets $stream line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $stream
  sta::set_path_divider $divider
  read_spef $::env(SPEF)
  sta::set_path_divider /
}
read_parasitics

# Constrain the mode as sign-off does
# The constraints (one file a line in SDC, in sign-off's order) are read from
# the checkout's root, since they source helpers by relative path there, and
# the parasitics are read again afterwards because the port loads reach the
# timer only on a fresh load.
set ::mode $::env(MODE)
set ::env(MODE) $::mode
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set ::grade $::env(GRADE)
}
set ::clock_tree_built 1
set here [pwd]
cd $::env(ROOT)
foreach file [split $::env(SDC) \n] {
  source $file
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

set_cmd_units -time ps
set out [open $::env(OUT).part w]
proc emit {args} { puts $::out [join $args \t] }
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

# Record the worst hold slack for the check against sign-off's report
set worst [sta::worst_slack_cmd min]
emit worst [ps $worst]
puts [format "hold_excess: %s %s worst hold %.3f ps" $::mode $::env(CORNER) [expr {$worst * 1e12}]]

# Collect the hold buffers and their links
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { dict set buffers [$inst getName] $inst }
}
if {![dict size $buffers]} {
  error "no hold buffers (instances hold*) in $::env(ODB)"
}
set parent {}
set input {}
set output {}
dict for {name inst} $buffers {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "$name ([[$inst getMaster] getName]) is not a one-input, one-output buffer"
  }
  dict set input $name "$name/[[[lindex $inputs 0] getMTerm] getName]"
  dict set output $name "$name/[[[lindex $outputs 0] getMTerm] getName]"
  set net [[lindex $inputs 0] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set driver [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] && [dict exists $buffers $driver]} { dict set parent $name $driver }
  }
}

# Group buffers joined output to input into runs, each under its first buffer
proc first {name} {
  while {[dict exists $::parent $name]} { set name [dict get $::parent $name] }
  return $name
}
set runs {}
dict for {name inst} $buffers {
  dict lappend runs [first $name] $name
  emit buffer $name [[$inst getMaster] getName] [first $name]
}

# Find each run's exits, the buffers that drive anything besides another buffer of the run
proc exits {members} {
  set found {}
  foreach name $members {
    set net [[[dict get $::buffers $name] findITerm [lindex [split [dict get $::output $name] /] end]] getNet]
    if {$net eq "NULL"} continue
    set outside [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && !([dict exists $::buffers $load] && $load in $members)} { set outside 1 }
    }
    if {$outside} { lappend found $name }
  }
  return $found
}

# Time every endpoint through each exit with the run's delay taken out
# The timer keeps one delay per arc and edge, so the run's delay on a path depends
# on the edge alone and the worst path of each edge at an endpoint is enough.
set done 0
set start [clock seconds]
dict for {first members} $runs {
  set entry [dict get $input $first]
  foreach name [exits $members] {
    set exit [dict get $output $name]
    set exit_pin [get_pins $exit]
    foreach edge {rise fall} {
      set vertex_slack [get_property $exit_pin slack_min_$edge]
      set vertex_delay [expr {[get_property $exit_pin arrival_min_$edge] - [get_property [get_pins $entry] arrival_min_$edge]}]
      emit exit $first $name $edge $vertex_slack $vertex_delay
      foreach end [find_timing_paths -${edge}_through $exit_pin -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
        set at_entry ""
        set at_exit ""
        set launch ""
        set points [get_property $end points]
        foreach point $points {
          set pin [get_full_name [get_property $point pin]]
          if {$pin eq $entry} { set at_entry [get_property $point arrival] }
          if {$pin eq $exit} { set at_exit [get_property $point arrival] }
        }
        if {$at_entry eq "" || $at_exit eq ""} {
          error "path to [get_full_name [$end pin]] through $exit misses $entry or $exit"
        }
        set endpoint [$end pin]
        set cell [expr {[$endpoint is_top_level_port] ? "port" : [get_property [$endpoint instance] ref_name]}]
        set startpoint [get_property $end startpoint]
        set origin [expr {[$startpoint is_top_level_port] ? "port" : "pin"}]
        emit path $first $name $edge [get_full_name $endpoint] $cell [ps [$end slack]] \
          [format %.3f [expr {$at_exit - $at_entry}]] [get_full_name $startpoint] $origin
      }
    }
  }
  if {[incr done] % 200 == 0} {
    puts "hold_excess: $done of [dict size $runs] runs timed, [expr {[clock seconds] - $start}] s"
  }
}

emit end
close $out
file rename -force $::env(OUT).part $::env(OUT)
puts "hold_excess: [dict size $buffers] hold buffers in [dict size $runs] runs written to $::env(OUT)"
