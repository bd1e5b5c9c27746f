# Every rail and strap of both nets must reach the supply pins; the run stops
# on a shape that does not
foreach net {VDD VSS} {
  set report [file join $::env(REPORTS_DIR) 2_grid_$net.rpt]
  if { [catch { check_power_grid -net $net -floorplanning -error_file $report } message] } {
    utl::error FLW 940 "Supply $net is not connected: $message"
  }
}
utl::report "Grid check passed on VDD and VSS."
