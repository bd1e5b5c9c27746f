# Synthesis with gatesyn: gatesyn tools/synth.tcl TOP LANES SDC OUT THREADS SOURCES..
lassign $argv top lanes sdc out threads
set sources [lrange $argv 5 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set grade_dir build/grade
if {[info exists ::env(GRADE_DIR)]} { set grade_dir $::env(GRADE_DIR) }

# Libraries: the slow corner sets the units, the macro's view comes last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# Hardened blocks kept as black boxes, their views read after the kit's
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set boxes $::env(SYNTH_BLACKBOXES)
  foreach view $::env(SYNTH_BLACKBOX_LIBS) {
    read_liberty $view
  }
  foreach view $::env(SYNTH_BLACKBOX_LEFS) {
    read_lef $view
  }
}
set_thread_count $threads

# Cells
# Only flops with a scan twin (dfrbp, dfrbpq) may be used, so that the layout's scan swap finds one for
# every register. Latches, tri-states, delay cells and inferred clock gates are barred.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold sg13g2_antennanp
  sg13g2_fill* sg13g2_decap*}

# Registers stay as written, for the equivalence and register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy is kept for the unit counts, with logic optimised across it
set_keep_hierarchy -all -across

# Design
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
if {$top eq "jarvis_glrt" || $lanes ne "-"} {
  read_rtl -top $top -parameter LANES=$lanes {*}$box_options $sources
} else {
  read_rtl -top $top {*}$box_options $sources
}
link_design

# Instantiated clock gates stay even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff -read_dir $grade_dir -read_dir constraints $sdc

synthesize -effort high -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 > $out/paths.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -paths $out/$top.synth.v

# Cells and area by unit, from the kept hierarchy in the cell names
set count {}
set area {}
set total_area 0.0
set cells [get_cells *]
foreach cell $cells {
  set parts [split [get_full_name $cell] /]
  set cell_area [get_property $cell area]
  set total_area [expr {$total_area + $cell_area}]
  set keys [list [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]]
  if {[llength $parts] > 2} { lappend keys [join [lrange $parts 0 1] /] }
  foreach key $keys {
    dict incr count $key
    dict set area $key [expr {[dict exists $area $key] ? [dict get $area $key] + $cell_area : $cell_area}]
  }
}
set report [open $out/units.txt w]
puts $report [format "%-48s %8s %12s" unit cells area_um2]
foreach key [lsort [dict keys $count]] {
  puts $report [format "%-48s %8d %12.1f" $key [dict get $count $key] [dict get $area $key]]
}
puts $report [format "%-48s %8d %12.1f" total [llength $cells] $total_area]
close $report
