# Timing of the repaired placement at the slow corner, func with the test
# controls held low, on wires estimated from the placement
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
estimate_parasitics -placement

set_case_analysis 0 [get_ports {test_mode scan_en}]
set report [file join $::env(REPORTS_DIR) 3_timing_slow.rpt]
set out [open $report w]
puts $out "setup_wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $out "setup_tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $out "hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 3]"
puts $out "hold_tns_ns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
close $out

proc lane_pins { lane pattern direction } {
  set kept {}
  foreach pin [get_pins -of_objects $lane -filter "direction == $direction"] {
    if { [string match $pattern [get_property $pin lib_pin_name]] } {
      lappend kept $pin
    }
  }
  return $kept
}

# Worst paths, and the worst paths of each lane's load and result buses
# and of its scan pins
set paths [file join $::env(REPORTS_DIR) 3_timing_paths.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $paths
report_checks -path_delay min -group_path_count 5 -digits 3 >> $paths
set lanes [get_cells -hierarchical -filter "ref_name == $::env(LANE_NAME)"]
foreach lane $lanes {
  foreach pattern {ld_* res_* scan_*} {
    set inputs [lane_pins $lane $pattern input]
    set outputs [lane_pins $lane $pattern output]
    if { [llength $inputs] } {
      report_checks -path_delay max -to $inputs -digits 3 >> $paths
    }
    if { [llength $outputs] } {
      report_checks -path_delay max -through $outputs -digits 3 >> $paths
    }
  }
}
utl::report "Timing in $report and $paths"
