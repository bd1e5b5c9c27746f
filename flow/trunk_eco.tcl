# Metal-only ECO of the clock trunk on the routed design
# Each trunk pin gets a straight Via1-Via2-Via3 stack as fixed wiring of its
# net, so that the detailed route brings the other nets round it and the
# trunk leaves every pin on Metal4. Cells, placement and netlist stay as
# they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(TRUNK_STACKS)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

global_route -start_incremental

# Trunk nets and the nets beside their stacks lose their wires
set cleared 0
foreach stack $trunk_stacks {
  set name [lindex $stack 0]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 930 "Trunk net $name is not in the design."
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
foreach name $trunk_rerouted_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 931 "Net $name is not in the design."
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 932 "Wires of $cleared nets removed."

# One path a stack, from the pin's Metal1 up to a rule-width Metal4 stub
set paths [dict create]
foreach stack $trunk_stacks {
  dict lappend paths [lindex $stack 0] [lrange $stack 3 6]
}
set port_wires [dict create]
foreach wire $trunk_port_wires {
  dict set port_wires [lindex $wire 0] [lrange $wire 1 end]
}
set metal1 [$tech findLayer Metal1]
set metal4 [$tech findLayer Metal4]
set stack_vias [list [$tech findVia Via2_YX] [$tech findVia Via3_XY]]
set trunk_rule [[$block findNonDefaultRule CLOCK_TRUNK] getLayerRule $metal4]
dict for {name stacks} $paths {
  set net [$block findNet $name]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach stack $stacks {
    lassign $stack x y first_via end
    $encoder newPath $metal1 FIXED
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia $first_via]
    foreach via $stack_vias {
      $encoder addTechVia $via
    }
    $encoder newPath $metal4 FIXED $trunk_rule
    $encoder addPoint $x $y
    $encoder addPoint $x $end
  }
  if { [dict exists $port_wires $name] } {
    lassign [dict get $port_wires $name] layer x1 y1 x2 y2
    set layer [$tech findLayer $layer]
    $encoder newPath $layer FIXED [[$block findNonDefaultRule CLOCK_TRUNK] getLayerRule $layer]
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y2
  }
  $encoder end
}

# The trunk keeps to Metal4 and Metal5 as in the tree stage
set trunk_names [dict keys $paths]
source $::env(TRUNK_LAYERS_TCL)
utl::info FLW 933 "[llength $trunk_stacks] stacks on [dict size $paths] trunk nets."

global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_4_trunk_drc.rpt] -verbose 1

write_db [file join $::env(RESULTS_DIR) 5_4_trunk_eco.odb]
