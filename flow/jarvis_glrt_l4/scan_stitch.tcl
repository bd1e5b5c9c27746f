# Scan chains stitched by location after the first global placement, the
# lanes' own chains joined into the top's chains 0 to 11
source $::env(FLOW_DIR)/strip.tcl

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set lane_chains $::env(LANE_CHAINS)
set lane_lengths $::env(LANE_CHAIN_FLOPS)

# Clock port behind a clock pin, through gates and buffers
proc clock_source { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set input [$driver findITerm CLK]
    if { $input eq "NULL" } {
      set input [$driver findITerm A]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Net on a pin, made if the pin has none
proc pin_net { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the lanes' scan inputs and the top's scan outputs low. A tie
# cell left with nothing to drive goes with its net.
proc release { term } {
  set old [$term getNet]
  if { $old eq "NULL" } {
    return
  }
  $term disconnect
  set terms [$old getITerms]
  if { [llength [$old getBTerms]] == 0 && [llength $terms] <= 1 } {
    foreach other $terms {
      odb::dbInst_destroy [$other getInst]
    }
    odb::dbNet_destroy $old
  }
}

proc serpentine { members } {
  set members [lsort -real -index 2 $members]
  set half [expr { [llength $members] / 2 }]
  set westward [lsort -real -decreasing -index 1 [lrange $members 0 [expr { $half - 1 }]]]
  set eastward [lsort -real -index 1 [lrange $members $half end]]
  return [concat $westward $eastward]
}

# Scan flops by clock
set flops [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if { ![dict exists $flops $clock] } {
    utl::error FLW 940 "[$inst getName] is clocked from '$clock', not clk or reg_clk."
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Chain length that evens out chains 0 to 14
set lanes [l4_lanes]
set lane_flops [expr [join $lane_lengths +]]
set core_flops [dict get $flops clk]
set core_chains [expr { $chains - 1 }]
set target [expr { ([llength $core_flops] + [dict size $lanes] * $lane_flops) / double($core_chains) }]
utl::report [format "Scan: %d core flops, %d lanes of %s, %.1f flops a chain" \
  [llength $core_flops] [dict size $lanes] $lane_lengths $target]

# Chain 3i+j runs through chain j of lane i, after the top's flops nearest
# to the lane's pin that bring it up to the target
set order {}
set free $core_flops
for { set chain 0 } { $chain < [dict size $lanes] * $lane_chains } { incr chain } {
  set lane [expr { $chain / $lane_chains }]
  set local [expr { $chain % $lane_chains }]
  set inst [dict get $lanes $lane]
  lassign [[$inst findITerm "scan_in\[$local\]"] getAvgXY] found pin_x pin_y
  set need [expr { max(0, round($target - [lindex $lane_lengths $local])) }]
  set by_distance {}
  foreach member $free {
    lassign $member flop x y
    lappend by_distance [list $flop $x $y [expr { abs($x - $pin_x) + abs($y - $pin_y) }]]
  }
  set by_distance [lsort -real -index 3 $by_distance]
  set taken [lsort -real -decreasing -index 3 [lrange $by_distance 0 [expr { $need - 1 }]]]
  set free {}
  foreach member [lrange $by_distance $need end] {
    lappend free [lrange $member 0 2]
  }
  lappend order [list $taken $inst $local]
}

# Chains 12 to 14 take the rest in bands from south to north
set free [lsort -real -index 2 $free]
set count [llength $free]
set bands [expr { $core_chains - [llength $order] }]
for { set band 0 } { $band < $bands } { incr band } {
  set first [expr { $band * $count / $bands }]
  set last [expr { ($band + 1) * $count / $bands - 1 }]
  lappend order [list [serpentine [lrange $free $first $last]] "" ""]
}
lappend order [list [serpentine [dict get $flops reg_clk]] "" ""]

# A chain must not end on the first stage of a synchronizer, so such a
# flop is swapped with its predecessor when it falls last.
set stitched 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  lassign [lindex $order $chain] taken lane local
  set members {}
  foreach member $taken {
    lappend members [lindex $member 0]
  }
  if { $lane eq "" } {
    set last [expr { [llength $members] - 1 }]
    while { $last > 0 && [regexp $::env(SYNC_FIRST_STAGE_REGEXP) [[lindex $members $last] getName]] } {
      set members [lreplace $members [expr { $last - 1 }] $last \
        [lindex $members $last] [lindex $members [expr { $last - 1 }]]]
      incr last -1
    }
    if { [regexp $::env(SYNC_FIRST_STAGE_REGEXP) [[lindex $members end] getName]] } {
      utl::error FLW 941 "Chain $chain can only end on a synchronizer's first stage."
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [pin_net [$inst findITerm Q] "scan_q_[$inst getId]"]
  }
  set through ""
  if { $lane ne "" } {
    set lane_in [$lane findITerm "scan_in\[$local\]"]
    release $lane_in
    $lane_in connect $net
    set net [pin_net [$lane findITerm "scan_out\[$local\]"] "scan_lane_[$lane getId]_$local"]
    set through ", through chain $local of [$lane getName]"
  }

  release $scan_out
  $scan_out connect $net
  incr stitched [llength $members]
  utl::report "Scan chain $chain: [llength $members] top flops$through"
}
utl::report "Stitched $stitched top flops into $chains chains."
