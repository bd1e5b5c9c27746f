# Scan twins as the two-lane block finds them
source $::env(BLOCK_FLOW_DIR)/scan_cells.tcl
