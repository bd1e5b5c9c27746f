# Grid check, then the scan swap
source $::env(LANE_FLOW_DIR)/check_grid.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
