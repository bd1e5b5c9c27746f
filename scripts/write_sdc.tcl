# Hand-off constraints of the routed block in mode func at the slow corner,
# with the port budgets resolved to plain numbers

foreach name {VIEW_LIBERTY VIEW_NETLIST VIEW_SPEF VIEW_SDC VIEW_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "write_sdc: $name is not set"
    exit 2
  }
}

foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
if { [info exists ::env(VIEW_TOP)] && $::env(VIEW_TOP) ne "" } {
  link_design $::env(VIEW_TOP)
} else {
  link_design jarvis_glrt
}
read_spef $::env(VIEW_SPEF)

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set written $::env(VIEW_OUT).written
write_sdc -digits 4 $written

# Port budgets
# The design's constraints count each budget from the clock arrival at a
# reference register, which only this netlist has. The chip sees the clock
# at the port, so the arrival is folded into the delay: added for inputs,
# since the budget starts there, and taken off for outputs, since it ends
# there. Inputs take the late arrival for setup and the early one for hold,
# outputs the reverse, as the timer does with a reference pin.
proc resolve { line } {
  if { ![regexp {^(set_(input|output)_delay) (-?[0-9.]+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
      $line -> command kind value before reference after] } {
    return $line
  }
  set edge [expr {[string match "*-clock_fall*" $line] ? "fall" : "rise"}]
  set late [string match "*-max*" $before]
  if { $kind eq "input" } {
    set side [expr {$late ? "max" : "min"}]
    set sign 1
  } else {
    set side [expr {$late ? "min" : "max"}]
    set sign -1
  }
  set arrival [get_property [get_pins $reference] arrival_${side}_$edge]
  return [format "%s %.4f %s%s" $command [expr {$value + $sign * $arrival}] $before $after]
}

set handle [open $written r]
set lines [split [read $handle] "\n"]
close $handle
set resolved [lmap line $lines { resolve $line }]
set delays [lsearch -all -inline -regexp $resolved {^set_(input|output)_delay }]
if { [llength [lsearch -all -inline $resolved "*-reference_pin*"]] > 0 } {
  puts "write_sdc: a port budget still names a reference pin"
  exit 1
}

# Each input must arrive at its port when its resolved budget says. The
# design's input delays cannot be unset while they name a reference pin, so
# the outputs are resolved by the same rule without this check.
set budgets {}
foreach line $delays {
  if { [regexp {^set_input_delay (-?[0-9.]+) .*-(max|min) .*\[get_ports \{([^\}]+)\}\]$} $line -> value side name] } {
    dict lappend budgets "$name $side" $value
  }
}
set checked 0
set worst 0.0
dict for {key values} $budgets {
  lassign $key name side
  set arrival [get_property [sta::get_port_pin [get_ports $name]] arrival_${side}_rise]
  if { ![string is double -strict $arrival] } {
    # held by case analysis
    continue
  }
  set expected [tcl::mathfunc::[expr {$side eq "max" ? "max" : "min"}] {*}$values]
  set shift [expr {abs($arrival - $expected)}]
  set worst [expr {max($worst, $shift)}]
  if { $shift > 0.0005 } {
    puts "write_sdc: $name arrives at $arrival ns, its resolved -$side budget is $expected ns"
    exit 1
  }
  incr checked
}
puts [format "write_sdc: %d budgets resolved, %d input arrivals match them within %.4f ns" \
  [llength $delays] $checked $worst]
if { $checked == 0 } {
  puts "write_sdc: no input budget checked"
  exit 1
}

set handle [open $::env(VIEW_OUT) w]
puts $handle [join $resolved "\n"]
close $handle
file delete $written
