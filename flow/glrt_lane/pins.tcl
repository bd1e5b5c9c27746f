# Lane pins, all on the east edge that faces the middle of the strip
# South to north: the load bus, reset and test pins, the clock and the result
# bus. The top's dispatch and output stage take the buses in the same order,
# so no bit crosses another between the two.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set y0 [expr { [$core yMin] / double($dbu) }]
set y1 [expr { [$core yMax] / double($dbu) }]

proc bus_pins { patterns } {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] } {
        regexp {\[([0-9]+)\]$} $name -> index
        if { ![info exists index] } { set index 0 }
        lappend bits [list $index $name]
        unset index
      }
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

set load [bus_pins {ld_valid ld_ready ld_beat* ld_lag_re* ld_lag_im* ld_smp* ld_eta* ld_exp* ld_k* ld_range*
  ld_sweep_start ld_blank}]
set test [bus_pins {rst_n scan_en scan_in* scan_out*}]
set result [bus_pins {res_valid res_ready res_hit* res_xpow* res_range* res_sweep_start}]

# Every signal pin must belong to one group
set grouped [concat $load $test $result clk]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getName] ni $grouped } {
    utl::error FLW 930 "Lane port [$bterm getName] belongs to no pin group."
  }
}

# Pin band
# The top's macro rows cover part of the lane's pin edge, so the outline
# gives the band between them, in um from the lane's outer edge. The pins
# then keep to that band, and without it to the whole edge.
set band_low $y0
set band_high $y1
if { [info exists ::env(LANE_PIN_BAND)] && $::env(LANE_PIN_BAND) ne "" } {
  lassign $::env(LANE_PIN_BAND) band_low band_high
}

# The clock enters between the test pins and the result bus, and the load
# bus below takes the band in proportion to its count. The groups keep a gap
# of 20 um on each side of the clock.
set gap 20.0
set inset 10.0
set track 0.42
set below [expr { [llength $load] + [llength $test] }]
set share [expr { double($below) / ($below + [llength $result]) }]
set clock_y [expr { round(($band_low + $share * ($band_high - $band_low)) / $track) * $track }]
set_io_pin_constraint -pin_names $load -group -order \
  -region [format "right:%.2f-%.2f" [expr { $band_low + $inset }] [expr { $clock_y - 2 * $gap }]]
set_io_pin_constraint -pin_names $test -group -order \
  -region [format "right:%.2f-%.2f" [expr { $clock_y - 2 * $gap }] [expr { $clock_y - $gap }]]
set_io_pin_constraint -pin_names $result -group -order \
  -region [format "right:%.2f-%.2f" [expr { $clock_y + $gap }] [expr { $band_high - $inset }]]

# Clock pin on the lane's trunk layer
set die [$block getDieArea]
set die_x1 [expr { [$die xMax] / double($dbu) }]
place_pin -pin_name clk -layer Metal5 -location [list $die_x1 $clock_y] -force_to_die_boundary
