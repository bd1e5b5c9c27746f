# Scan chains stitched by location after the first global placement
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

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

# Scan flops by clock
# The first clock shares the chains, and every other clock gets the last
# chains, one each.
set clocks {clk reg_clk}
if { [info exists ::env(SCAN_CLOCKS)] } {
  set clocks $::env(SCAN_CLOCKS)
}
set flops [dict create]
foreach clock $clocks {
  dict set flops $clock {}
}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if { ![dict exists $flops $clock] } {
    utl::error FLW 920 "[$inst getName] is clocked from '$clock', not [join $clocks { or }]."
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Bands of equal flop count from south to north, one chain each. A chain
# runs west along the lower half of its band and back east along the upper
# half, so it starts and ends near the scan pins on the east edge.
proc serpentine { members } {
  set members [lsort -integer -index 2 $members]
  set half [expr { [llength $members] / 2 }]
  set westward [lsort -integer -decreasing -index 1 [lrange $members 0 [expr { $half - 1 }]]]
  set eastward [lsort -integer -index 1 [lrange $members $half end]]
  return [concat $westward $eastward]
}

set core_flops [lsort -integer -index 2 [dict get $flops [lindex $clocks 0]]]
set core_chains [expr { $chains - [llength $clocks] + 1 }]
set order {}
set count [llength $core_flops]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $count / $core_chains }]
  set last [expr { ($chain + 1) * $count / $core_chains - 1 }]
  lappend order [serpentine [lrange $core_flops $first $last]]
}
foreach clock [lrange $clocks 1 end] {
  lappend order [serpentine [dict get $flops $clock]]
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

# A chain must not end on the first stage of a synchronizer, so such a
# flop is swapped with its predecessor when it falls last.
set stitched 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set members {}
  foreach member [lindex $order $chain] {
    lappend members [lindex $member 0]
  }
  set last [expr { [llength $members] - 1 }]
  while { $last > 0 && [regexp $::env(SYNC_FIRST_STAGE_REGEXP) [[lindex $members $last] getName]] } {
    set members [lreplace $members [expr { $last - 1 }] $last \
      [lindex $members $last] [lindex $members [expr { $last - 1 }]]]
    incr last -1
  }
  if { [regexp $::env(SYNC_FIRST_STAGE_REGEXP) [[lindex $members end] getName]] } {
    utl::error FLW 921 "Chain $chain can only end on a synchronizer's first stage."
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

  # The output port was tied low until now
  set old [$scan_out getNet]
  if { $old ne "NULL" } {
    $scan_out disconnect
    set terms [$old getITerms]
    if { [llength [$old getBTerms]] == 0 && [llength $terms] <= 1 } {
      foreach term $terms {
        odb::dbInst_destroy [$term getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  incr stitched [llength $members]
  utl::report "Scan chain $chain: [llength $members] flops, last [[lindex $members end] getName]"
}
utl::report "Stitched $stitched flops into $chains chains."
