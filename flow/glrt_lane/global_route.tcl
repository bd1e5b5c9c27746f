# Global route of the repaired placement, for its overflow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

set congestion [file join $::env(REPORTS_DIR) 5_lane_congestion.rpt]
global_route -allow_congestion -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
orfs_write_db $::env(RESULTS_DIR)/5_1_lane_grt.odb
