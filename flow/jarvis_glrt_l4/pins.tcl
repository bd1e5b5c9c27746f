# Pin sides by interface
source $::env(FLOW_DIR)/strip.tcl

set strip [l4_layout]
lassign [dict get $strip core] x0 y0 x1 y1
lassign [dict get $strip channel] channel_low channel_high
set centre [dict get $strip centre]
set gap [dict get $strip gap]
set block [ord::get_db_block]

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
    default { utl::error FLW 934 "Port $name belongs to no interface side." }
  }
}

# Stream and detections pass through the gaps at the centre of the outer rows
set inset 10.0
set gap_low [expr { $centre - $gap / 2.0 + $inset }]
set gap_high [expr { $centre + $gap / 2.0 - $inset }]
set_io_pin_constraint -pin_names $stream -region [format "bottom:%.2f-%.2f" $gap_low $gap_high]
set_io_pin_constraint -pin_names $detections -region [format "top:%.2f-%.2f" $gap_low $gap_high]

# Register port and test pins in the channels between the lanes of each end
set channel_inset 3.0
set band [format "%.2f-%.2f" [expr { $channel_low + $channel_inset }] [expr { $channel_high - $channel_inset }]]
set_io_pin_constraint -pin_names $register -region "left:$band"
set_io_pin_constraint -pin_names $test -region "right:$band"

# Clock pins on the trunk layers, as in the two-lane block
place_pin -pin_name clk -layer Metal4 -location [list $centre 0] -force_to_die_boundary
place_pin -pin_name reg_clk -layer Metal5 -location [list 0 [expr { ($channel_low + $channel_high) / 2.0 }]] \
  -force_to_die_boundary
