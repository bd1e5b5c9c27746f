# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, Metal5 over the
# macros, and TopMetal1 onto the lanes' Metal5 supply pins

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, as in the two-lane block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set rows [expr { ([$core yMax] - [$core yMin]) / double($dbu) / $row_height }]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Metal5 pairs between two rails every 16 rows, either side of the middle
# line, which stays free for the reg_clk trunk through the west channel
set m5_width 1.0
set m5_rows 16
set m5_pitch [expr { $m5_rows * $row_height }]
set pair_row [expr { (round($rows / 2.0) - $m5_rows / 2 - 1) % $m5_rows + 1 }]
set m5_offset [expr { ($pair_row - 0.5) * $row_height - $m5_width / 2.0 }]
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -spacing [expr { $row_height - $m5_width }] \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid: Metal5 across the Metal4 supply pins of every macro
define_pdn_grid -name sram -macro -cells $::env(SRAM_NAME) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Lanes: the core grid's TopMetal1 straps drop onto the lanes' Metal5 straps
define_pdn_grid -name lane -macro -cells $::env(LANE_NAME)
add_pdn_connect -grid lane -layers {Metal5 TopMetal1}
