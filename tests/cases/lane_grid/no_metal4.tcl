# Bad case: the lane grid without its Metal4 straps, as first planned. The
# rails and the Metal5 pin straps are both horizontal, so no via joins them
# and the grid check must stop the floorplan.

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]

define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Each Metal5 pair lies between two rails and stands half a pitch either
# side of the clock pin's row, which leaves the free tracks there for the
# lane's clock trunk. The top's TopMetal1 straps land on these.
set m5_width 2.2
set m5_rows 16
set m5_pitch [expr { $m5_rows * $row_height }]
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
if { $clock_pin eq "" || [$clock_pin getPlacementStatus] eq "NONE" } {
  utl::error FLW 931 "The clk pin is not placed before the grid."
}
set clock_y [expr { [[$clock_pin getBBox] yCenter] / double($dbu) }]
set clock_row [expr { round(($clock_y - [$core yMin] / double($dbu)) / $row_height) }]
set pair_row [expr { ($clock_row - $m5_rows / 2 - 1) % $m5_rows + 1 }]
set m5_offset [expr { ($pair_row - 0.5) * $row_height - $m5_width / 2.0 }]
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing [expr { $row_height - $m5_width }] \
  -pitch $m5_pitch -offset $m5_offset
