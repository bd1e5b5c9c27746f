# Jarvis-GLRT constraints for the modes func and shift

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

# Clocks
switch -- $mode {
  func {
    set core_period 7.692
    set reg_period 20.0
  }
  shift {
    set core_period 40.0
    set reg_period 40.0
  }
  default {
    error "jarvis_glrt.sdc: no mode $mode"
  }
}
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
set test_level [expr {$mode eq "shift" ? 1 : 0}]
# The reset bypass is off in func and on in shift, so test_mode starts no timed path in either mode
set_case_analysis $test_level [get_ports test_mode]
if {$test_controls eq "held" && $mode eq "func"} {
  # Scan flops take their functional input in func. In shift scan_en stays free, so that its
  # change before each capture edge is timed at the shift clocks against its port budget.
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
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

if {$mode eq "func"} {
  set stream_delay 3.5
  set detection_delay 3.1
  set register_delay 10.0
} else {
  set stream_delay [expr {0.25 * $core_period}]
  set detection_delay [expr {0.25 * $core_period}]
  set register_delay [expr {0.25 * $reg_period}]
}
set core_test_delay [expr {0.25 * $core_period}]
set reg_test_delay [expr {0.25 * $reg_period}]

# Sample stream, south edge
set stream_inputs [get_ports {smp_valid smp_first smp_last smp_data*}]
set_input_delay {*}$core_edge -max $stream_delay $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs
set_output_delay {*}$core_edge -max $stream_delay [get_ports smp_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports smp_ready]

# Detections, north edge
set detection_outputs [get_ports {det_valid det_data*}]
set_input_delay {*}$core_edge -max $detection_delay [get_ports det_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports det_ready]
set_output_delay {*}$core_edge -max $detection_delay $detection_outputs
set_output_delay {*}$core_edge -min 0.0 $detection_outputs

# Register port, west edge
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_edge -max $register_delay $register_inputs
set_input_delay {*}$reg_edge -min 0.0 $register_inputs
set_output_delay {*}$reg_edge -max $register_delay $register_outputs
set_output_delay {*}$reg_edge -min 0.0 $register_outputs

# Scan chains, east edge: chains 0 to 14 on core_clk, chain 15 on reg_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max $core_test_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_edge -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_edge -max $core_test_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_edge -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$reg_edge -max $reg_test_delay [get_ports {scan_in[15]}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_edge -max $reg_test_delay [get_ports {scan_out[15]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {scan_out[15]}]

# Test controls reach registers of both clocks
set shift_period 40.0
set enable_core_delay $core_test_delay
set enable_reg_delay $reg_test_delay
if {$test_controls eq "free"} {
  set enable_core_delay [expr {0.25 * $shift_period}]
  set enable_reg_delay $enable_core_delay
}
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_edge -max $core_test_delay [get_ports test_mode]
set_input_delay {*}$core_edge -min 0.0 [get_ports test_mode]
set_input_delay {*}$reg_edge -max $reg_test_delay -add_delay [get_ports test_mode]
set_input_delay {*}$reg_edge -min 0.0 -add_delay [get_ports test_mode]
set_input_delay {*}$core_edge -max $enable_core_delay $scan_enable
set_input_delay {*}$core_edge -min 0.0 $scan_enable
set_input_delay {*}$reg_edge -max $enable_reg_delay -add_delay $scan_enable
set_input_delay {*}$reg_edge -min 0.0 -add_delay $scan_enable
if {$test_controls eq "free" || $mode eq "shift"} {
  # The tester changes scan_en within its budget after the edges of both shift clocks, which it runs in
  # step at 40 ns, so each path from the port is bounded by one shift period with that budget counted.
  # Between the clocks the crossing bound would otherwise pair the reg_clk budget with core_clk flops
  # and the other way round, and the flow would time the enable at the func periods.
  set_max_delay $shift_period -from $scan_enable
  # Each flop's hold against the enable is counted from its own clock's budget, as the tester drives it.
  # The other clock's budget at the same flop is the pairing above, no path, now that the crossings
  # keep their hold check in shift.
  set_false_path -hold -from [get_clocks reg_clk] -through $scan_enable -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -through $scan_enable -to [get_clocks reg_clk]
}

# Asynchronous resets
# Both resets assert asynchronously and release through a two-stage synchronizer on their own clock,
# so their inputs are bounded by one core period and have no hold check.
set crossing_bound 7.692
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Clock crossings
# Each crossing enters a two-stage synchronizer or is held data whose enable follows one, so it must
# settle within one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks reg_clk] -to [get_clocks core_clk]
if {$test_controls eq "held" && $mode eq "func"} {
  # In func core_clk and reg_clk are asynchronous, so a crossing has no hold check
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
} elseif {$test_controls eq "free"} {
  # A scan capture pulses both clocks at one edge, where shift times each crossing as a same-edge path.
  # The flow times func, so it holds the crossings to a zero minimum delay between the two clock
  # arrivals, which is that same-edge check, and its hold repair mends them.
  set_min_delay 0.0 -from [get_clocks core_clk] -to [get_clocks reg_clk]
  set_min_delay 0.0 -from [get_clocks reg_clk] -to [get_clocks core_clk]
}

# Corner-turn macro reads
set store_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x32_c2_bm_bist"]
if {[llength $store_macros] != 12} {
  error "jarvis_glrt.sdc: [llength $store_macros] corner-turn macros found, 12 expected"
}
set macro_outputs [get_pins -of_objects $store_macros -filter "direction == output"]
# A_DOUT is captured two cycles after the read and the macro is idle in the cycle between, as the
# macro wrapper asserts, because the graded access time does not fit one period.
set_multicycle_path -setup 2 -through $macro_outputs
# Hold stays at the launch edge
set_multicycle_path -hold 1 -through $macro_outputs
