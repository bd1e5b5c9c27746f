# glrt_lane constraints for the modes func and shift

# Mode and corner
# The sign-off sets SIGNOFF_MODE and SIGNOFF_ROLE. The flow runs func at the slow corner unless SDC_MODE or
# SDC_ROLE say otherwise, and leaves scan_en free, so that shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
  set corner_role $::env(SIGNOFF_ROLE)
  set test_controls held
} else {
  set mode func
  set corner_role slow
  set test_controls free
  if {[info exists ::env(SDC_MODE)]} { set mode $::env(SDC_MODE) }
  if {[info exists ::env(SDC_ROLE)]} { set corner_role $::env(SDC_ROLE) }
}
set grade_dir build/grade
if {[info exists ::env(GRADE_DIR)]} {
  set grade_dir $::env(GRADE_DIR)
} elseif {[info exists ::env(PROJECT_DIR)]} {
  set grade_dir $::env(PROJECT_DIR)/build/grade
}

# Clock
switch -- $mode {
  func { set core_period 7.692 }
  shift { set core_period 40.0 }
  default { error "glrt_lane.sdc: no mode $mode" }
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan enable
if {$test_controls eq "held" && $mode eq "func"} {
  # Scan flops take their functional input in func. In shift scan_en stays free, so that its
  # change before each capture edge is timed at the shift clock against its port budget.
  set_case_analysis 0 [get_ports scan_en]
}

# Long-life grade: derates of this corner and the transition limits
source [file join $grade_dir grade.tcl]
if {$test_controls eq "free"} {
  # The flow aims 10% under the data transition limit, which the sign-off's
  # extraction at 1.12 times the capacitance otherwise overruns by a few ps
  set_max_transition 0.54 [current_design]
}

# Port drive and load
# The top drives every lane pin from a repeater and places its first repeater
# on each lane output next to the pin.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

if {$mode eq "func"} {
  set bus_delay 3.0
} else {
  set bus_delay [expr {0.25 * $core_period}]
}
set test_delay [expr {0.25 * $core_period}]

# Load bus from the top's dispatch
set load_inputs [get_ports {ld_valid ld_beat* ld_lag_re* ld_lag_im* ld_smp* ld_eta* ld_exp* ld_k* ld_range*
  ld_sweep_start ld_blank}]
set_input_delay {*}$core_edge -max $bus_delay $load_inputs
set_input_delay {*}$core_edge -min 0.0 $load_inputs
set_output_delay {*}$core_edge -max $bus_delay [get_ports ld_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports ld_ready]

# Result bus to the top's output stage
set result_outputs [get_ports {res_valid res_hit* res_xpow* res_range* res_sweep_start}]
set_input_delay {*}$core_edge -max $bus_delay [get_ports res_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_edge -max $bus_delay $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# Scan chains
set_input_delay {*}$core_edge -max $test_delay [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max $test_delay [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0.0 [get_ports scan_out*]

set shift_period 40.0
set enable_delay $test_delay
if {$test_controls eq "free"} {
  set enable_delay [expr {0.25 * $shift_period}]
}
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_edge -max $enable_delay $scan_enable
set_input_delay {*}$core_edge -min 0.0 $scan_enable
if {$test_controls eq "free" || $mode eq "shift"} {
  # The tester changes scan_en within its budget after a shift edge, so each path from the port is
  # bounded by one shift period with that budget counted. The flow would otherwise time the enable
  # at the func period.
  set_max_delay $shift_period -from $scan_enable
}

# Reset
# rst_n leaves the top's core reset synchronizer, which releases it on core_clk, so at the lane it is
# an input of core_clk whose release is timed by recovery and removal at every lane flop. In func the
# top keeps half the period for that register and its wire, and the lane's reset tree gets the rest.
if {$mode eq "func"} {
  set reset_delay [expr {$core_period / 2.0}]
} else {
  set reset_delay $bus_delay
}
set_input_delay {*}$core_edge -max $reset_delay [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]
