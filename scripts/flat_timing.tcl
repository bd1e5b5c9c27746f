# Flat timing across the top and its hardened lanes, one corner and one mode a session

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  puts "flat_timing: $name is not set"
  exit 2
}

proc stop { failures } {
  foreach failure $failures {
    puts "flat_timing: FAIL $failure"
  }
  puts "flat_timing: stopped on bad input, no figures"
  exit 2
}

# Worst slack of the paths that the options select, or "none"
proc worst_slack { args } {
  set worst none
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "none" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Printed output of a script. Values must be substituted by the caller, since
# sta runs the script inside a procedure of its own and hides its errors.
proc output_of { script } {
  with_output_to_variable text $script
  return $text
}

# Whether a driver named in the annotation report is timed at all. Tie cells
# drive constants and some ports and outputs drive nothing; placement
# estimates leave both without parasitics.
proc timed_driver { name } {
  if { [string first / $name] < 0 } {
    if { [get_ports -quiet $name] eq "" } {
      return 1
    }
    set net [get_nets -quiet $name]
    set cell ""
  } else {
    set driver [get_pins -quiet $name]
    if { $driver eq "" } {
      return 1
    }
    set net [get_nets -quiet -of_objects $driver]
    set cell [get_cells -of_objects $driver]
  }
  if { $net eq "" } {
    return 0
  }
  if { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2 } {
    return 0
  }
  if { $cell ne "" && [llength [get_pins -quiet -of_objects $cell -filter "direction == input"]] == 0 } {
    return 0
  }
  return 1
}

proc ns { value } {
  if { $value eq "none" } {
    return "     none"
  }
  return [format "%9.3f" $value]
}

set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set top [setting FLAT_TOP]
set lane [setting FLAT_LANE]
set instances [setting FLAT_LANE_INSTANCES]
set clocks [setting FLAT_CLOCKS propagated]
set path_count [setting FLAT_PATHS 20]
set report_path [setting FLAT_REPORT]
set figures_path [setting FLAT_FIGURES]

# Inputs
set libraries [setting FLAT_LIBERTY]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set lane_netlist [setting FLAT_LANE_NETLIST]
set lane_spef [setting FLAT_LANE_SPEF]
set sdc [setting FLAT_SDC]
set failures {}
foreach path [concat $libraries [list $top_netlist $top_spef $lane_netlist $lane_spef $sdc]] {
  if { ![file isfile $path] || ![file readable $path] } {
    lappend failures "cannot read $path"
  }
}
if { $clocks ni {propagated ideal} } {
  lappend failures "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
if { [llength $failures] } {
  stop $failures
}

# Netlists of both levels
foreach library $libraries {
  if { [catch { read_liberty $library } message] } {
    stop [list "cannot read $library: $message"]
  }
}
foreach netlist [list $top_netlist $lane_netlist] {
  if { [catch { read_verilog $netlist } message] } {
    stop [list "cannot read $netlist: $message"]
  }
}
if { [catch { link_design $top } message] } {
  stop [list "cannot link $top: $message"]
}

# Every leaf must be a Liberty cell. The linker leaves a cell that it cannot
# find as an empty box, which would drop its paths without a word.
set leaf_count 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } {
    continue
  }
  incr leaf_count
  if { [get_lib_cells -quiet -of_objects $cell] in {"" NULL} } {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if { [llength $unlinked] } {
  set lines [list "[llength $unlinked] cells are neither a Liberty cell nor a module of the netlists"]
  foreach name [lrange $unlinked 0 19] {
    lappend lines "unlinked cell $name"
  }
  stop $lines
}

# Lane instances
set lane_cells {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell ref_name] eq $lane && [get_property $cell is_hierarchical] } {
    dict set lane_cells [get_full_name $cell] $cell
  }
}
foreach name $instances {
  if { ![dict exists $lane_cells $name] } {
    lappend failures "no instance $name of $lane in $top"
  }
}
foreach name [dict keys $lane_cells] {
  if { $name ni $instances } {
    lappend failures "instance $name of $lane is not listed, so it gets no parasitics"
  }
}
if { [dict size $lane_cells] == 0 } {
  lappend failures "$top holds no instance of $lane"
}

# Parasitics: the top's, then the lane's once for every instance
if { [catch { read_spef $top_spef } message] } {
  lappend failures "cannot read $top_spef: $message"
}
foreach name $instances {
  if { [catch { read_spef -path $name $lane_spef } message] } {
    lappend failures "cannot read $lane_spef for $name: $message"
  }
}
set annotation [output_of {report_parasitic_annotation -report_unannotated}]
set unannotated {}
set partial {}
set untimed 0
set list_name ""
foreach line [split $annotation "\n"] {
  if { [regexp {Found (\d+) unannotated drivers} $line -> count] } {
    set unannotated_count $count
    set list_name unannotated
  } elseif { [regexp {Found (\d+) partially unannotated drivers} $line -> count] } {
    set partial_count $count
    set list_name partial
  } elseif { [string trim $line] ne "" && $list_name ne "" } {
    if { [timed_driver [string trim $line]] } {
      lappend $list_name [string map {\\ ""} [string trim $line]]
    } else {
      incr untimed
    }
  }
}
if { ![info exists unannotated_count] || ![info exists partial_count] } {
  stop [list "cannot read the parasitic annotation report"]
}

# Group the drivers without parasitics by the lane that holds them
set annotated_names [dict keys $lane_cells]
foreach kind {unannotated partial} {
  set outside {}
  set by_lane [dict create]
  foreach pin [set $kind] {
    set owner ""
    foreach name $annotated_names {
      if { [string first "$name/" $pin] == 0 } {
        set owner $name
        break
      }
    }
    if { $owner eq "" } {
      lappend outside $pin
    } else {
      dict lappend by_lane $owner $pin
    }
  }
  set label [expr { $kind eq "unannotated" ? "no parasitics" : "parasitics in part only" }]
  dict for {name pins} $by_lane {
    lappend failures "$name has $label on [llength $pins] of its drivers, first [lindex $pins 0]"
  }
  if { [llength $outside] } {
    lappend failures "$top has $label on [llength $outside] of its drivers, first [lindex $outside 0]"
  }
}

# Constraints
# The constraints take mode and corner from the sign-off's variables, so that
# the scan controls are held by case analysis as in the sign-off.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
if { $clocks eq "propagated" } {
  set ::clock_tree_built 1
}
set ::sdc_read 0
set sdc_log ""
catch { set sdc_log [output_of "[list read_sdc $sdc]; set ::sdc_read 1"] } message
if { !$::sdc_read } {
  puts -nonewline $sdc_log
  stop [concat $failures [list "cannot read $sdc: $message"]]
}
puts -nonewline $sdc_log
foreach line [split $sdc_log "\n"] {
  if { [regexp {(\w+) '([^']+)' not found} $line -> kind name] } {
    lappend failures "constraint matches nothing: $kind $name"
  }
}
if { $clocks eq "propagated" } {
  set_propagated_clock [all_clocks]
}

# Constraint gaps, each kind on its own so that every listed object is named
# with its kind. Delays are computed first, so that their warnings stay out of
# the lists.
output_of {report_worst_slack -max}
foreach {option kind} {
  -no_input_delay "input without delay or bound"
  -no_output_delay "output without delay"
  -unconstrained_endpoints "unconstrained endpoint"
  -no_clock "unclocked register pin"
  -multiple_clock "register pin with several clocks"
  -loops "combinational loop"
  -generated_clocks "generated clock without master"
} {
  foreach line [split [output_of [list check_setup -verbose $option]] "\n"] {
    set line [string trim $line]
    if { $line eq "" || [string match "Warning*" $line] || [string match {\[*} $line] } {
      continue
    }
    # The resets have no input delay but a set_max_delay bound, which times them
    if { $option eq "-no_input_delay" && [worst_slack -path_delay max -from [get_ports $line]] ne "none" } {
      continue
    }
    # With delays given against a reference pin, the timer also lists input
    # ports that drive nothing (reg_wdata[31:16]) as endpoints
    if { $option eq "-unconstrained_endpoints" && [get_ports -quiet $line] ne ""
         && [get_property [get_ports $line] direction] eq "input" && ![timed_driver $line] } {
      continue
    }
    lappend failures "$kind $line"
  }
}
if { [llength $failures] } {
  stop $failures
}

# Setup and hold over the whole design, with the failing endpoints counted
# by the lane that holds them
set figures {}
set places [concat $instances [list $top]]
foreach place $places {
  dict set failing_by_place $place {setup 0 hold 0}
}
foreach {check delay} {setup max hold min} {
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0.0] {
    set slack [get_property $path slack]
    if { $slack < 0.0 } {
      set total [expr { $total + $slack }]
      incr failing
      set endpoint [get_full_name [get_property $path endpoint]]
      set place $top
      foreach name $instances {
        if { [string first "$name/" $endpoint] == 0 } {
          set place $name
          break
        }
      }
      dict set failing_by_place $place $check [expr { [dict get $failing_by_place $place $check] + 1 }]
    }
  }
  set worst [worst_slack -path_delay $delay]
  dict set figures $check [list $worst $total $failing]
}

# Paths into, out of and inside each lane
set register_cells [all_registers -cells]
set lane_lines {}
foreach name $instances {
  set cell [dict get $lane_cells $name]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set registers {}
  foreach register $register_cells {
    if { [string first "$name/" [get_full_name $register]] == 0 } {
      lappend registers $register
    }
  }
  set row [format "%-24s" $name]
  foreach {selection objects} [list into $inputs out $outputs inside $registers] {
    foreach delay {max min} {
      if { [llength $objects] == 0 } {
        set slack none
      } elseif { $selection eq "inside" } {
        set slack [worst_slack -path_delay $delay -from $objects -to $objects]
      } else {
        set slack [worst_slack -path_delay $delay -through $objects]
      }
      append row "   [ns $slack]"
    }
  }
  lappend lane_lines $row
}

# Report
set setup [dict get $figures setup]
set hold [dict get $figures hold]
set channel [open $report_path w]
puts $channel "Flat timing of $top at corner $corner in mode $mode, clocks $clocks"
puts $channel ""
puts $channel "Libraries: $libraries"
puts $channel "Top: $top_netlist"
puts $channel "     $top_spef"
puts $channel "Lane $lane: $lane_netlist"
puts $channel "     $lane_spef, read for [llength $instances] instances"
puts $channel "Constraints: $sdc"
puts $channel "$leaf_count leaf cells, every timed driver annotated ($untimed constant or unloaded drivers without)"
puts $channel ""
puts $channel [format "%-6s %9s %12s %9s" check worst_ns tns_ns failing]
foreach check {setup hold} {
  lassign [dict get $figures $check] worst total failing
  puts $channel [format "%-6s %s %12.3f %9d" $check [ns $worst] $total $failing]
}
puts $channel ""
puts $channel "Failing endpoints by place"
puts $channel [format "%-24s %9s %9s" place setup hold]
foreach place $places {
  puts $channel [format "%-24s %9d %9d" $place [dict get $failing_by_place $place setup] \
    [dict get $failing_by_place $place hold]]
}
puts $channel ""
puts $channel "Worst slack by lane, setup and hold (ns): through its inputs, through its outputs, and between its own registers"
puts $channel [format "%-24s %12s %12s %12s %12s %12s %12s" instance into_setup into_hold out_setup out_hold \
  inside_setup inside_hold]
foreach line $lane_lines {
  puts $channel $line
}
puts $channel ""

foreach {title delay} {"Worst setup paths" max "Worst hold paths" min} {
  puts $channel "$title, one an endpoint"
  puts $channel ""
  puts $channel [output_of [list report_checks -path_delay $delay -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack -format end]]
}
foreach name $instances {
  set cell [dict get $lane_cells $name]
  foreach {selection direction} {into input out output} {
    set pins [get_pins -of_objects $cell -filter "direction == $direction"]
    foreach {check delay} {setup max hold min} {
      puts $channel "Worst $check path $selection $name"
      puts $channel [output_of [list report_checks -path_delay $delay -through $pins \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3]]
    }
  }
}
foreach {check delay} {setup max hold min} {
  puts $channel "Worst $check path of each path group"
  puts $channel [output_of [list report_checks -path_delay $delay -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3]]
}
close $channel

set channel [open $figures_path w]
puts $channel [format "%-8s %-6s %9s %12s %8s %9s %12s %8s" corner mode setup_ns tns_ns failing hold_ns tns_ns failing]
puts $channel [format "%-8s %-6s %s %12.3f %8d %s %12.3f %8d" $corner $mode [ns [lindex $setup 0]] [lindex $setup 1] \
  [lindex $setup 2] [ns [lindex $hold 0]] [lindex $hold 1] [lindex $hold 2]]
close $channel

set verdict MET
if { [lindex $setup 2] > 0 || [lindex $hold 2] > 0 } {
  set verdict VIOLATED
}
puts [format "flat_timing: %s %s setup worst %s ns, TNS %.3f ns, %d failing; hold worst %s ns, TNS %.3f ns, %d failing: %s" \
  $corner $mode [string trim [ns [lindex $setup 0]]] [lindex $setup 1] [lindex $setup 2] \
  [string trim [ns [lindex $hold 0]]] [lindex $hold 1] [lindex $hold 2] $verdict]
exit [expr { $verdict eq "MET" ? 0 : 1 }]
