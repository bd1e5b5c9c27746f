# Core outline from the netlist, counted with every flop as its scan twin
source $::env(FLOW_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if { $twin ne "" } {
    set master $twin
  }
  set area [expr { [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set utilization [expr { $::env(CORE_UTILIZATION_TARGET) / 100.0 }]
set aspect $::env(CORE_ASPECT_WIDTH)
set core_area [expr { ($cell_area + $macro_area) / $utilization }]

# Snap the height to whole rows and keep the ratio, so that the
# utilization moves by at most half a row's share
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]
set height [expr { round(sqrt($core_area / $aspect) / $row_height) * $row_height }]
set width [expr { round($aspect * $height / $site_width) * $site_width }]

# Frozen outline
# From RTL freeze on, the core keeps the size given in the settings, so that a
# later netlist does not move the pins, straps and macros.
if { [info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne "" } {
  set width $::env(CORE_WIDTH)
  set height $::env(CORE_HEIGHT)
}

set margin_x [expr { ceil($::env(CORE_MARGIN) / $site_width) * $site_width }]
set margin_y [expr { ceil($::env(CORE_MARGIN) / $row_height) * $row_height }]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $width }] [expr { $margin_y + $height }]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr { 2 * $margin_x + $width }] [expr { 2 * $margin_y + $height }]]

utl::report [format "Scan-ready cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
utl::report [format "Core %.2f x %.2f um (%.3f:1), utilization %.2f %%" $width $height \
  [expr { $width / $height }] [expr { 100.0 * ($cell_area + $macro_area) / ($width * $height) }]]
