# Metal-only repair of the clock trunk's last off-rule pieces, after the trunk ECO
# The pieces come redrawn at the rule from scripts/trunk_repair.py. Only the
# nets beside them are routed again, and the trunk itself is not.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_trunk_eco.odb 5_route.sdc
source $::env(TRUNK_REPAIR)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk_rule [$block findNonDefaultRule CLOCK_TRUNK]

global_route -start_incremental

# Trunk nets with a redrawn piece, whole
set redrawn 0
foreach entry $trunk_repair_nets {
  set net [$block findNet [lindex $entry 0]]
  if { $net eq "NULL" } {
    utl::error FLW 940 "Trunk net [lindex $entry 0] is not in the design."
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path [lrange $entry 1 end] {
    lassign $path status layer_name rule items
    set layer [$tech findLayer $layer_name]
    if { $rule eq "rule" } {
      $encoder newPath $layer $status [$trunk_rule getLayerRule $layer]
    } else {
      $encoder newPath $layer $status
    }
    foreach item $items {
      switch [lindex $item 0] {
        point { $encoder addPoint {*}[lrange $item 1 end] }
        via { $encoder addTechVia [$tech findVia [lindex $item 1]] }
        rect { $encoder addRect {*}[lrange $item 1 end] }
      }
    }
  }
  $encoder end
  incr redrawn
}

# Nets within the rule's spacing of the trunk's fixed wire lose theirs
set cleared 0
foreach name $trunk_repair_rerouted {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    utl::error FLW 941 "Net $name is not in the design."
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 942 "$redrawn trunk nets redrawn, wires of $cleared nets beside them removed."

# Keep-outs between the default and the rule's spacing, for this route only
set keepouts {}
foreach keepout $trunk_repair_keepouts {
  lassign $keepout layer_name x1 y1 x2 y2
  lappend keepouts [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x1 $y1 $x2 $y2]
}
utl::info FLW 943 "[llength $keepouts] keep-outs beside the trunk."

global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_5_trunk_repair_drc.rpt] -verbose 1

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

write_db [file join $::env(RESULTS_DIR) 5_route.odb]
