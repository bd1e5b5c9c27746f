# Global route of the repaired placement, for its overflow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set congestion [file join $::env(REPORTS_DIR) global_route_congestion.rpt]
global_route -congestion_report_file $congestion -allow_congestion -verbose

set out [open [file join $::env(REPORTS_DIR) global_route.rpt] w]
puts $out "congested_gcells_reported [llength [split [string trim [read [open $congestion]]] \n]]"
close $out
