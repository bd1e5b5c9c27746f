# Layout settings for glrt_lane on the stock flow, by stage

export DESIGN_NAME = glrt_lane
export PLATFORM = ihp-sg13g2

# The lane's own scripts lie here, and the ones it shares with the block in flow/
export LANE_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export FLOW_DIR := $(abspath $(LANE_FLOW_DIR)/..)
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/glrt_lane/synth/glrt_lane.synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/glrt_lane.sdc
export CONSTRAINTS_SDC := $(SDC_FILE)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Corners
export CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS ?= slow fast

# Floorplan
# The lane's core and pin band come from the derivative's outline, fixed in
# outline.mk beside this file. Width and height are whole sites (0.48 um)
# and rows (3.78 um).
include $(LANE_FLOW_DIR)/outline.mk
export CORE_WIDTH = $(LANE_CORE_WIDTH)
export CORE_HEIGHT = $(LANE_CORE_HEIGHT)
export CORE_UTILIZATION_TARGET = 70
export CORE_ASPECT_WIDTH = 2.8
export CORE_MARGIN = 3.78
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(LANE_FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Power grid, its check and scan
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW_DIR)/post_pdn.tcl
export SCAN_CHAINS = 3
export SCAN_CLOCKS = clk
export SYNC_FIRST_STAGE_REGEXP = sync_stage1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Placement
export PLACE_DENSITY = 0.78
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(LANE_FLOW_DIR)/report_place.tcl
export PLACE_ROUTABILITY_TCL = $(PROJECT_DIR)/tools/hooks/routability.tcl
export HOLD_SLACK_MARGIN = 0.1
# Repairs keep a fifth of each slew and load limit in hand for the
# difference between estimated and extracted wires
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Clock tree
# The block's tree stage, on the lane's one clock port
export CTS_SCRIPT = $(FLOW_DIR)/cts.tcl
export TREE_CLOCK_PORTS = clk
export CLOCK_TREE_TCL = $(PROJECT_DIR)/tools/hooks/clock_tree.tcl
export TRUNK_LAYERS_TCL = $(PROJECT_DIR)/tools/hooks/trunk_layers.tcl

# Routing
export FASTROUTE_TCL = $(LANE_FLOW_DIR)/routing_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/routed_repair.tcl
# The sign-off reads 66 ps less hold than the routed repair, and the trunk
# ECO and the fill change it by 2 ps at most (make lane-hold-stages)
export ROUTED_HOLD_MARGIN = 0.09
export ROUTED_REPAIR_TCL = $(PROJECT_DIR)/tools/hooks/routed_repair.tcl

# Fill cells only; the decap cells break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
