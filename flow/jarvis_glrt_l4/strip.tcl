# Strip geometry of the four-lane top, shared by the macro, pin and scan scripts

proc l4_lanes {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $::env(LANE_NAME) } {
      continue
    }
    if { ![regexp {u_lane\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> lane] } {
      utl::error FLW 930 "Lane instance [$inst getName] has no lane number."
    }
    dict set lanes $lane $inst
  }
  if { [dict size $lanes] != 4 } {
    utl::error FLW 931 "Expected 4 lanes, found [dict size $lanes]."
  }
  return $lanes
}

proc l4_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $::env(SRAM_NAME) } {
      continue
    }
    if { ![regexp {g_macro\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> pulse] } {
      utl::error FLW 932 "Macro [$inst getName] has no pulse number."
    }
    dict set macros $pulse $inst
  }
  if { [dict size $macros] != 12 } {
    utl::error FLW 933 "Expected 12 corner-turn macros, found [dict size $macros]."
  }
  return $macros
}

# Lanes fill both ends of the core, and the macro rows sit in the middle
# with a pin gap at the centre of each row. All places are in microns.
proc l4_layout {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr { [$core xMin] / double($dbu) }]
  set y0 [expr { [$core yMin] / double($dbu) }]
  set x1 [expr { [$core xMax] / double($dbu) }]
  set y1 [expr { [$core yMax] / double($dbu) }]
  set row [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
  set site [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]

  set lane_master [[ord::get_db] findMaster $::env(LANE_NAME)]
  set lane_width [expr { [$lane_master getWidth] / double($dbu) }]
  set lane_height [expr { [$lane_master getHeight] / double($dbu) }]
  set sram_master [[ord::get_db] findMaster $::env(SRAM_NAME)]
  set width [expr { [$sram_master getWidth] / double($dbu) }]
  set height [expr { [$sram_master getHeight] / double($dbu) }]
  # The placement stages clear the halo setting, and the pins need no slots
  set halo_x 0.0
  if { [info exists ::env(MACRO_PLACE_HALO)] } {
    lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
  }

  set middle_west [expr { $x0 + $lane_width }]
  set middle_east [expr { $x1 - $lane_width }]
  set centre [expr { ($middle_west + $middle_east) / 2.0 }]
  set gap $::env(L4_PIN_GAP)

  # Two macros each side of the gap, 2 halos apart
  set slots {}
  foreach offset [list [expr { -$gap / 2.0 - 2 * $width - 2 * $halo_x }] [expr { -$gap / 2.0 - $width }] \
      [expr { $gap / 2.0 }] [expr { $gap / 2.0 + $width + 2 * $halo_x }]] {
    lappend slots [expr { $x0 + round(($centre + $offset - $x0) / $site) * $site }]
  }
  set middle_y [expr { $y0 + round((($y1 - $y0 - $height) / 2.0) / $row) * $row }]

  # The middle row carries no pins, so its centre gap is a setting of its
  # own. Every wire between the two bands passes that gap or a row end.
  set middle_gap $gap
  if { [info exists ::env(L4_MIDDLE_GAP)] } {
    set middle_gap $::env(L4_MIDDLE_GAP)
  }
  set middle_spacing [expr { 2 * $halo_x }]
  if { [info exists ::env(L4_MIDDLE_SPACING)] } {
    set middle_spacing $::env(L4_MIDDLE_SPACING)
  }
  set middle_slots {}
  foreach offset [list [expr { -$middle_gap / 2.0 - 2 * $width - $middle_spacing }] \
      [expr { -$middle_gap / 2.0 - $width }] [expr { $middle_gap / 2.0 }] \
      [expr { $middle_gap / 2.0 + $width + $middle_spacing }]] {
    lappend middle_slots [expr { $x0 + round(($centre + $offset - $x0) / $site) * $site }]
  }

  return [dict create core [list $x0 $y0 $x1 $y1] lane_width $lane_width lane_height $lane_height \
    width $width height $height slots $slots middle_slots $middle_slots centre $centre gap $gap \
    rows [list $y0 $middle_y [expr { $y1 - $height }]] \
    channel [list [expr { $y0 + $lane_height }] [expr { $y1 - $lane_height }]] \
    middle [list $middle_west $middle_east]]
}
