# Arrival at one output of the placed lane at one corner, as the lane's own
# timing of the clock-to-output arc that its view carries
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_6_place_repair_timing.sdc
set_load $::env(ARC_LOAD) [get_ports $::env(ARC_PORT)]
estimate_parasitics -placement
report_checks -to [get_ports $::env(ARC_PORT)] -path_delay max -fields {slew cap} -digits 4 > $::env(ARC_REPORT)
