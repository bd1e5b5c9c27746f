# Hand-off constraints of the routed block in mode func, with the port budgets
# counted from the built tree as the sign-off counts them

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
link_design jarvis_glrt
read_spef $::env(VIEW_SPEF)

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(VIEW_OUT)

if { ![file exists $::env(VIEW_OUT)] || [file size $::env(VIEW_OUT)] == 0 } {
  puts "write_sdc: nothing written to $::env(VIEW_OUT)"
  exit 2
}
