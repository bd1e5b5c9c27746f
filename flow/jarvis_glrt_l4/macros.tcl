# Lanes at the ends and the corner-turn macros in three rows between them
source $::env(FLOW_DIR)/strip.tcl

set strip [l4_layout]
lassign [dict get $strip core] x0 y0 x1 y1
set lane_width [dict get $strip lane_width]
set lane_height [dict get $strip lane_height]

# Lanes 0 and 1 at the west end, 2 and 3 at the east end, the north ones
# flipped, so that every lane's pin edge faces the middle and its pin band
# counts from the core edge
set lanes [l4_lanes]
set places [dict create \
  0 [list $x0 $y0 R0] \
  1 [list $x0 [expr { $y1 - $lane_height }] MX] \
  2 [list [expr { $x1 - $lane_width }] $y0 MY] \
  3 [list [expr { $x1 - $lane_width }] [expr { $y1 - $lane_height }] R180]]
dict for {lane inst} $lanes {
  lassign [dict get $places $lane] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Pulses by slot, west to east, south row first
# The read chains run from the end macros of each half row (0, 5, 6 and 11)
# towards 2 and 3, and 8 and 9, beside the gap. The end macros move to the
# middle row, next to the next macro of their chain.
set slots [dict get $strip slots]
set middle_slots [dict get $strip middle_slots]
set rows [dict get $strip rows]
set pulses {
  {1 2 3 4}
  {0 6 11 5}
  {7 8 9 10}
}
set orientations {
  {MX MX MX MX}
  {R0 MX MX R0}
  {R0 R0 R0 R0}
}
set macros [l4_macros]
for { set row 0 } { $row < 3 } { incr row } {
  for { set slot 0 } { $slot < 4 } { incr slot } {
    set inst [dict get $macros [lindex $pulses $row $slot]]
    set x [lindex [expr { $row == 1 ? $middle_slots : $slots }] $slot]
    place_macro -macro_name [$inst getName] -location [list $x [lindex $rows $row]] \
      -orientation [lindex $orientations $row $slot] -exact
    $inst setPlacementStatus FIRM
  }
}
