# Register to register over the longest bus between the top and a lane, at the
# slow corner under the grade: one lane length of wire in equal segments with a
# repeater between segments, at the platform's signal wire resistance and
# capacitance, each segment a pi model
# Environment: BUS_LIBERTY, BUS_GRADE (grade.tcl), BUS_LENGTH_UM, BUS_SEGMENTS, BUS_NETLIST (written)
set length $::env(BUS_LENGTH_UM)
set segments $::env(BUS_SEGMENTS)
set ohm_per_um 2.07259
set ff_per_um 0.173072

read_liberty $::env(BUS_LIBERTY)

set netlist $::env(BUS_NETLIST)
set out [open $netlist w]
puts $out "module bus (input clk, input d, output q);"
puts $out "  wire [$segments:0] n;"
puts $out "  sg13g2_dfrbpq_1 launch (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(n\[0\]));"
for { set k 1 } { $k < $segments } { incr k } {
  puts $out "  sg13g2_buf_4 repeater_$k (.A(n\[[expr { $k - 1 }]\]), .X(n\[$k\]));"
}
puts $out "  sg13g2_dfrbpq_1 capture (.CLK(clk), .D(n\[[expr { $segments - 1 }]\]), .RESET_B(1'b1), .Q(q));"
puts $out "endmodule"
close $out
read_verilog $netlist
link_design bus

create_clock -name core_clk -period 7.692 [get_ports clk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set corner_role slow
source $::env(BUS_GRADE)

# Each segment's wire as a pi model at its driver and an Elmore delay to its load
set segment [expr { double($length) / $segments }]
set resistance [expr { $segment * $ohm_per_um / 1000.0 }]
set capacitance [expr { $segment * $ff_per_um / 1000.0 }]
set drivers [list launch/Q]
for { set k 1 } { $k < $segments } { incr k } {
  lappend drivers repeater_$k/X
}
set loads {}
for { set k 1 } { $k < $segments } { incr k } {
  lappend loads repeater_$k/A
}
lappend loads capture/D
foreach driver $drivers load $loads {
  sta::set_pi_model $driver [expr { $capacitance / 2 }] $resistance [expr { $capacitance / 2 }]
  sta::set_elmore $driver $load [expr { $resistance * $capacitance / 2 }]
}

puts [format "bus_estimate: %.0f um in %d segments of %.0f um, %.3f kohm and %.1f fF each" \
  $length $segments $segment $resistance [expr { 1000 * $capacitance }]]
report_checks -path_delay max -fields {slew cap} -digits 3
