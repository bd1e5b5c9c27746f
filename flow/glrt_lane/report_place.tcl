# Placement summary of the lane for the run records
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]

set cell_area 0.0
set cells 0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  incr cells
  if { [$master isSequential] } {
    incr flops
    if { [$inst findITerm SCD] ne "NULL" } {
      incr scan_flops
    }
  }
}

# Legal placement and connected supplies; either stops the run
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $::env(REPORTS_DIR) 3_grid_$net.rpt]
}

set report [file join $::env(REPORTS_DIR) 3_placement_summary.rpt]
set congestion [file join $::env(REPORTS_DIR) 3_placement_congestion.rpt]
# The router's own estimate of whether this placement will route
source $::env(PLACE_ROUTABILITY_TCL)

set out [open $report w]
puts $out [format "core_um %.2f %.2f" [expr { [$core dx] / double($dbu) }] [expr { [$core dy] / double($dbu) }]]
puts $out [format "cells %d" $cells]
puts $out [format "flops %d" $flops]
puts $out [format "scan_flops %d" $scan_flops]
puts $out [format "cell_area_um2 %.0f" $cell_area]
puts $out [format "utilization_pct %.2f" [expr { 100.0 * $cell_area / $core_area }]]
puts $out "setup_wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $out "setup_tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $out "hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 3]"

# Func as the sign-off times it, with scan_en held low; the flow leaves it
# free so that shift paths get hold repair too
set_case_analysis 0 [get_ports scan_en]
puts $out "func_setup_wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $out "func_setup_tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $out "func_hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 3]"
puts $out [format "routable %d" $routable]
close $out

set paths [file join $::env(REPORTS_DIR) 3_worst_paths.rpt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $paths
report_checks -path_delay min -group_path_count 3 -digits 3 >> $paths
report_tns -digits 3 >> $paths
unset_case_analysis [get_ports scan_en]
utl::report "Placement summary in $report, worst paths in $paths"
