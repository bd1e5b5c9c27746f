# Lane pins, all on the east edge that faces the middle of the strip
# South to north: the load bus, the clock, reset and test pins round the
# middle, and the result bus. The top's dispatch and output stage take the
# buses in the same order, so no bit crosses another between the two.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set y0 [expr { [$core yMin] / double($dbu) }]
set y1 [expr { [$core yMax] / double($dbu) }]
set middle [expr { ($y0 + $y1) / 2.0 }]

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

# The groups keep a gap of 20 um round the middle, where the clock enters
set gap 20.0
set inset 10.0
set_io_pin_constraint -pin_names $load -group -order \
  -region [format "right:%.2f-%.2f" [expr { $y0 + $inset }] [expr { $middle - 2 * $gap }]]
set_io_pin_constraint -pin_names $test -group -order \
  -region [format "right:%.2f-%.2f" [expr { $middle - 2 * $gap }] [expr { $middle - $gap }]]
set_io_pin_constraint -pin_names $result -group -order \
  -region [format "right:%.2f-%.2f" [expr { $middle + $gap }] [expr { $y1 - $inset }]]

# Clock pin on the lane's trunk layer, at the middle of the edge
set die [$block getDieArea]
set die_x1 [expr { [$die xMax] / double($dbu) }]
place_pin -pin_name clk -layer Metal5 -location [list $die_x1 $middle] -force_to_die_boundary
