# Hold of the paths between core_clk and reg_clk in mode shift, from the
# sign-off's database and parasitics of one corner
foreach name {CROSS_DB CROSS_SPEF CROSS_LIBERTY CROSS_SDC CROSS_ROLE} {
  if {![info exists ::env($name)]} {
    puts "crossing_hold: FAIL, $name is not set"
    exit 2
  }
}

foreach lib $::env(CROSS_LIBERTY) { read_liberty $lib }
read_db $::env(CROSS_DB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CROSS_SPEF)] 1]
read_spef $::env(CROSS_SPEF)
sta::set_path_divider /

set ::env(SIGNOFF_MODE) shift
set ::env(SIGNOFF_ROLE) $::env(CROSS_ROLE)
set ::clock_tree_built 1
source $::env(CROSS_SDC)

# Each direction, scan_en apart
set status 0
foreach {from to} {reg_clk core_clk core_clk reg_clk} {
  set ends [sta::find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set failing 0
  set count 0
  set worst_path ""
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    if {$start eq "scan_en"} {
      continue
    }
    incr count
    set slack [get_property $end slack]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path "$start -> [get_full_name [get_property $end endpoint]]"
    }
  }
  if {$count == 0} {
    puts "crossing_hold: $::env(CROSS_ROLE) $from to $to: no path found"
    set status 2
    continue
  }
  puts [format "crossing_hold: %s %s to %s: %d endpoints, worst hold %.3f ns, %d failing (%s)" \
    $::env(CROSS_ROLE) $from $to $count $worst $failing $worst_path]
  if {$failing > 0 && $status == 0} {
    set status 1
  }
}
exit $status
