# Pin sides by interface
source $::env(FLOW_DIR)/strip.tcl

set strip [strip_layout]
lassign [dict get $strip core] x0 y0 x1 y1
lassign [dict get $strip gap] gap_left gap_right
set height [dict get $strip height]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_y1 [expr { [$die yMax] / double($dbu) }]

set stream {}
set detections {}
set register {}
set test {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  switch -regexp -- $name {
    {^(smp_|clk$|rst_n$)} { lappend stream $name }
    {^det_} { lappend detections $name }
    {^reg_} { lappend register $name }
    {^(scan_|test_mode$)} { lappend test $name }
    default { utl::error FLW 902 "Port $name belongs to no interface side." }
  }
}

# Stream and detections pass through the middle gaps of the macro rows
set inset 10.0
set_io_pin_constraint -pin_names $stream \
  -region [format "bottom:%.2f-%.2f" [expr { $gap_left + $inset }] [expr { $gap_right - $inset }]]
set_io_pin_constraint -pin_names $detections \
  -region [format "top:%.2f-%.2f" [expr { $gap_left + $inset }] [expr { $gap_right - $inset }]]

# Register port and test pins on the short edges, between the macro rows
set band_low [expr { $y0 + $height + $inset }]
set band_high [expr { $y1 - $height - $inset }]
set_io_pin_constraint -pin_names $register -region [format "left:%.2f-%.2f" $band_low $band_high]
set_io_pin_constraint -pin_names $test -region [format "right:%.2f-%.2f" $band_low $band_high]

# Clock pins on the trunk layers
# Each clock port's net is the first trunk net, so its pin sits on the layer
# that the trunk leaves it on, Metal4 going north and Metal5 going east. On
# Metal2 or Metal3 the router steps down and tapers the rule at the pin.
set middle [expr { ($x0 + $x1) / 2.0 }]
place_pin -pin_name clk -layer Metal4 -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name reg_clk -layer Metal5 -location [list 0 [expr { ($y0 + $y1) / 2.0 }]] -force_to_die_boundary
