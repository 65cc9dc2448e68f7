# ntt_engine constraints

# Pick the mode
# Times are in ps and capacitances in fF. The Tcl variable mode (func or shift)
# selects the mode, and MODE in the environment serves where no Tcl variable can be set.
if {![info exists ::mode]} {
  if {[info exists ::env(MODE)]} {
    set ::mode $::env(MODE)
  } else {
    set ::mode func
  }
}
if {$::mode ni {func shift}} {
  error "mode must be func or shift, not $::mode"
}

# Pick the speed grade
# The Tcl variable grade (or GRADE in the environment) selects the functional
# period: 937.5 ps for ntt_engine and 833.3 ps for ntt_engine_1200. Every
# other figure here is the same for both grades.
if {![info exists ::grade]} {
  if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set ::grade $::env(GRADE)
  } else {
    set ::grade 1067
  }
}
if {$::grade ni {1067 1200}} {
  error "grade must be 1067 or 1200, not $::grade"
}

# Define clk
if {$::mode eq "func"} {
  set period [expr {$::grade eq "1200" ? 833.3 : 937.5}]
} else {
  set period 10000.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Limit the slew on clock pins
# 75 ps at the slow corner keeps the typical corner near 48 ps, below the 60 ps
# that sign-off allows there. The figure is derived in the specification.
set_max_transition -clock_path 75 [get_clocks clk]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kit's SRAM macros have a typical view only, so they take 10% either way
# in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Hold scan_en at 0 in func and at 1 in shift, because it picks the flops' scan
# input and opens every clock gate, and both modes share the clock port.
set_case_analysis [expr {$::mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# Budget the ports from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set ingress [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set control [get_ports {rst_n scan_en scan_in[*]}]
set ingress_ready [get_ports s_axis_tready]
set egress [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast scan_out[*]}]

if {$::mode eq "func"} {
  # Ingress interface, with reset and scan inputs
  set_input_delay {*}$outside -max 420 $ingress
  set_input_delay {*}$outside -min 0 $ingress
  set_input_delay {*}$outside -max 420 $control
  set_input_delay {*}$outside -min 0 $control

  # s_axis_tready goes back to the memory controller, so it takes the ingress budget.
  set_output_delay {*}$outside -max 420 $ingress_ready
  set_output_delay {*}$outside -min 0 $ingress_ready

  # Egress interface, with scan outputs
  set_output_delay {*}$outside -max 375 $egress
  set_output_delay {*}$outside -min 0 $egress
} else {
  # Shift at 40% of the period on every port
  set budget [expr {0.4 * $period}]
  foreach ports [list $ingress $control] {
    set_input_delay {*}$outside -max $budget $ports
    set_input_delay {*}$outside -min 0 $ports
  }
  foreach ports [list $ingress_ready $egress] {
    set_output_delay {*}$outside -max $budget $ports
    set_output_delay {*}$outside -min 0 $ports
  }
}
