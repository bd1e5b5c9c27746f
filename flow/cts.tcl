# Clock trees from the design's clock ports, then timing repair behind them
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_6_place_repair_timing.odb 3_place.sdc

set block [ord::get_db_block]
source [file join $::env(GRADE_DIR) clock_ndr.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# Tree
# Every buffer above the leaves is sg13g2_buf_16 and every leaf driver
# sg13g2_buf_8, for the pins' sake (see the resize below), so that the builder
# balances the tree with the cells that stay in it.
set tree_buffer sg13g2_buf_16
set leaf_buffer sg13g2_buf_8
repair_clock_inverters
source $::env(CLOCK_TREE_TCL)

# Repeaters on long clock nets
# The builder drives branches of half a millimetre and more with one tree
# buffer. At the slow corner, on the sign-off's extraction, which counts each
# Via4 of the trunk's many steps between Metal4 and Metal5 at 20 ohms, such a
# net can pass the grade's clock transition limit of 0.3 ns at its loads,
# while the placement estimate gives it a third of that, so the limit is kept
# by distance here. Where a load lies farther than CLOCK_REPEATER_DISTANCE
# (um, Manhattan, pin to pin) from its driver, that load and the loads within
# half the distance of it get a tree buffer of their own, halfway between the
# driver and their centre. Loads that sit together, as a tree level's pair of
# buffers does, thus share one repeater and stay balanced. The new nets, and
# the nets that gained a repeater, are checked in turn until no load is that
# far. Unset, no net is touched.
proc clock_tree_nets { } {
  set nets {}
  set pending {}
  foreach port $::env(TREE_CLOCK_PORTS) {
    set bterm [[ord::get_db_block] findBTerm $port]
    if { $bterm eq "NULL" } {
      utl::error FLW 922 "Clock port $port is not in the design."
    }
    lappend pending [$bterm getNet]
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]] } {
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend pending [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc pin_point { object } {
  if { [string match "*dbBTerm*" $object] } {
    set box [$object getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  lassign [$object getAvgXY] found x y
  if { !$found } {
    set box [[$object getInst] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return [list $x $y]
}

if { [env_var_exists_and_non_empty CLOCK_REPEATER_DISTANCE] } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr { round($::env(CLOCK_REPEATER_DISTANCE) * $dbu) }]
  set repeaters 0
  set pending [clock_tree_nets]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      set bterms [$net getBTerms]
      if { [llength $bterms] != 1 } {
        continue
      }
      set driver [lindex $bterms 0]
    }
    lassign [pin_point $driver] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if { $iterm ne $driver && ![$iterm isOutputSignal] } {
        lassign [pin_point $iterm] x y
        lappend loads [list $iterm $x $y [expr { abs($x - $dx) + abs($y - $dy) }]]
      }
    }
    set loads [lsort -integer -decreasing -index 3 $loads]
    if { [llength $loads] > 0 && [lindex $loads 0 3] > $reach } {
      # Its repeaters are loads of this net too, and one halfway along a net
      # of over twice the distance is itself too far, so the net comes back
      lappend pending $net
    }
    while { [llength $loads] > 0 && [lindex $loads 0 3] > $reach } {
      lassign [lindex $loads 0] seed sx sy
      set group {}
      set rest {}
      foreach load $loads {
        lassign $load iterm x y
        if { abs($x - $sx) + abs($y - $sy) <= $reach / 2 } {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set loads $rest
      set cx 0
      set cy 0
      set pins {}
      foreach load $group {
        lassign $load iterm x y
        set cx [expr { $cx + $x }]
        set cy [expr { $cy + $y }]
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set cx [expr { double($cx) / [llength $group] }]
      set cy [expr { double($cy) / [llength $group] }]
      set location [list [expr { ($dx + $cx) / 2.0 / $dbu }] [expr { ($dy + $cy) / 2.0 / $dbu }]]
      set repeater [insert_buffer -buffer_cell $tree_buffer -load_pins $pins -location $location \
        -buffer_name clkrep -net_name clkrep]
      set inst [sta::sta_to_db_inst $repeater]
      set out [[$inst findITerm X] getNet]
      utl::report "Repeater [$inst getName] on [$net getName] at [format {%.1f %.1f} {*}$location] drives\
        [llength $group] loads, the farthest [format %.1f [expr { [lindex $group 0 3] / double($dbu) }]] um from the driver"
      incr repeaters
      if { $repeaters > 2000 } {
        utl::error FLW 923 "More than 2000 clock repeaters; the distance does not converge."
      }
      lappend pending $out
    }
  }
  utl::report "$repeaters repeaters on clock nets longer than $::env(CLOCK_REPEATER_DISTANCE) um"
}

# Trunk nets
# A clock net is above the final buffer level when every load is a buffer,
# an inverter or a clock gate of the tree, or the clock pin of a hardened
# lane (LANE_NAME), whose own tree lies under that pin. These get the
# double-width rule and keep to Metal4 and Metal5. The SRAMs' clock pins are
# leaves.
proc tree_cell { inst } {
  set master [[$inst getMaster] getName]
  return [regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]
}

proc tree_block { inst } {
  return [expr { [info exists ::env(LANE_NAME)] && [[$inst getMaster] getName] eq $::env(LANE_NAME) }]
}

proc trunk_nets { } {
  set trunk {}
  set pending {}
  foreach port $::env(TREE_CLOCK_PORTS) {
    set bterm [[ord::get_db_block] findBTerm $port]
    if { $bterm eq "NULL" } {
      utl::error FLW 920 "Clock port $port is not in the design."
    }
    lappend pending [$bterm getNet]
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set above 1
    set next {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [tree_block $inst] } {
        continue
      }
      if { ![tree_cell $inst] } {
        set above 0
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend next [$out getNet]
        }
      }
    }
    if { $above } {
      lappend trunk $net
    }
    lappend pending {*}$next
  }
  return $trunk
}

set trunk [trunk_nets]
foreach net $trunk {
  assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}
set trunk_names [lmap net $trunk { $net getName }]
source $::env(TRUNK_LAYERS_TCL)
set block_pins 0
foreach net $trunk {
  foreach iterm [$net getITerms] {
    incr block_pins [tree_block [$iterm getInst]]
  }
}
utl::report "[llength $trunk] clock nets above the final buffer level take CLOCK_TRUNK on Metal4 and Metal5,\
  $block_pins lane clock pins among their loads"

# Tree cells on the trunk
# The router tapers the rule to single width wherever the trunk runs along a
# vertical strip of an output pin, and jogs on Metal2 and Metal3 into narrow
# inputs. sg13g2_buf_16 has a wide output bar on a Metal3 track, where a via
# stack lands clear of its strips, and the x8 cells have wide inputs. Any
# other cell that the builder left on a trunk net is resized to these.
# A net that ends only at lane clock pins keeps the builder's leaf buffer.
# The four lane drivers share their parent with the rest of the top's tree,
# and as x16 cells they put the top's registers some 12 ps later and the
# lanes' 4 to 7 ps earlier at the slow corner, which the skew can't spare.
set db [ord::get_db]
set resized 0
foreach net $trunk {
  set lane_only 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && ![tree_block [$iterm getInst]] } {
      set lane_only 0
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$iterm isOutputSignal] && $lane_only } {
      continue
    }
    if { [$iterm isOutputSignal] && [regexp {^sg13g2_buf_(1|2|4|8)$} $master] } {
      $inst swapMaster [$db findMaster $tree_buffer]
      incr resized
    } elseif { [regexp {^sg13g2_(buf|inv)_(1|2|4)$} $master -> kind] } {
      $inst swapMaster [$db findMaster sg13g2_${kind}_8]
      incr resized
    }
  }
}
utl::report "$resized tree cells on the trunk nets resized for pin access"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Trunk pins clear of the Metal4 straps
# The trunk ECO lifts every trunk pin on a straight via stack to a wide
# Metal4 stub, which cannot stand under a vertical Metal4 strap or within the
# rule's spacing of one. We slide each tree cell whose trunk pin has no such
# point along its row until every trunk pin has one, and fix the tree cells
# so that later legalization keeps them there.
set tech [ord::get_db_tech]
set metal4 [$tech findLayer Metal4]
set straps {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $metal4 } {
        continue
      }
      if { [$box getDY] > [$box getDX] } {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}

if { [llength $straps] > 0 } {
  set trunk_rule [[$block findNonDefaultRule CLOCK_TRUNK] getLayerRule $metal4]
  set keep_off [expr { [$trunk_rule getSpacing] + [$trunk_rule getWidth] / 2 }]
  set pads {}
  foreach via {Via1_XY Via1_YX} {
    foreach box [[$tech findVia $via] getBoxes] {
      if { [[$box getTechLayer] getName] eq "Metal1" } {
        lappend pads [list [expr { [$box getDX] / 2 }] [$box getDY]]
      }
    }
  }
  lassign [[$block findTrackGrid $metal4] getGridPatternX 0] track_origin track_count track_pitch

  # Metal1 shapes of a trunk pin as x spans and heights, for a cell at x
  proc pin_spans { inst mterm x } {
    set width [[$inst getMaster] getWidth]
    set mirrored [expr { [$inst getOrient] in {MY R180} }]
    set spans {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal1" } {
          continue
        }
        if { $mirrored } {
          lappend spans [list [expr { $x + $width - [$box xMax] }] [expr { $x + $width - [$box xMin] }] [$box getDY]]
        } else {
          lappend spans [list [expr { $x + [$box xMin] }] [expr { $x + [$box xMax] }] [$box getDY]]
        }
      }
    }
    return $spans
  }

  # A Via1 pad must fit inside the shape, on a Metal4 track
  proc pin_clear { spans } {
    foreach span $spans {
      lassign $span low high height
      foreach pad $::pads {
        lassign $pad half pad_height
        if { $pad_height > $height } {
          continue
        }
        set first [expr { $::track_origin + int(ceil(double($low + $half - $::track_origin) / $::track_pitch)) * $::track_pitch }]
        for { set x $first } { $x + $half <= $high } { incr x $::track_pitch } {
          set free 1
          foreach strap $::straps {
            lassign $strap strap_low strap_high
            if { $x + $::keep_off > $strap_low && $x - $::keep_off < $strap_high } {
              set free 0
              break
            }
          }
          if { $free } {
            return 1
          }
        }
      }
    }
    return 0
  }

  set trunk_mterms [dict create]
  foreach net $trunk {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [tree_cell $inst] } {
        dict lappend trunk_mterms [$inst getName] [$iterm getMTerm]
      }
    }
  }

  set occupied [dict create]
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || [dict exists $trunk_mterms [$inst getName]] } {
      set box [$inst getBBox]
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }

  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved 0
  set stuck {}
  dict for {name mterms} $trunk_mterms {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x0 y0
    set clear 1
    foreach mterm $mterms {
      if { ![pin_clear [pin_spans $inst $mterm $x0]] } {
        set clear 0
      }
    }
    if { !$clear } {
      set row [lindex [$block getRows] 0]
      foreach candidate [$block getRows] {
        if { [[$candidate getBBox] yMin] == $y0 } {
          set row $candidate
        }
      }
      set row_low [[$row getBBox] xMin]
      set row_high [[$row getBBox] xMax]
      set width [[$inst getMaster] getWidth]
      set found 0
      for { set step 1 } { $step <= 60 && !$found } { incr step } {
        foreach sign {1 -1} {
          set x [expr { $x0 + $sign * $step * $site_width }]
          if { $x < $row_low || $x + $width > $row_high } {
            continue
          }
          set overlap 0
          foreach used [dict get $occupied $y0] {
            lassign $used low high other
            if { $other ne $name && $x < $high && $x + $width > $low } {
              set overlap 1
              break
            }
          }
          if { $overlap } {
            continue
          }
          set clear 1
          foreach mterm $mterms {
            if { ![pin_clear [pin_spans $inst $mterm $x]] } {
              set clear 0
              break
            }
          }
          if { $clear } {
            set found 1
            break
          }
        }
      }
      if { $found } {
        $inst setLocation $x $y0
        set used [lmap entry [dict get $occupied $y0] {
          expr { [lindex $entry 2] eq $name ? [list $x [expr { $x + $width }] $name] : $entry }
        }]
        dict set occupied $y0 $used
        incr moved
      } else {
        lappend stuck $name
      }
    }
    $inst setPlacementStatus FIRM
  }
  utl::report "[dict size $trunk_mterms] tree cells on the trunk fixed, $moved of them moved clear of the Metal4 straps"
  foreach name $stuck {
    utl::warn FLW 921 "Tree cell $name keeps a trunk pin under a Metal4 strap."
  }
  detailed_placement
}

# Constraints again behind the tree
# The port budgets count from the mean clock arrival, which the constraints
# read from the built tree only once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Timing repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
