# Layout settings for jarvis_glrt_l4 on the stock flow, by stage

export DESIGN_NAME = jarvis_glrt_l4
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
export BLOCK_FLOW_DIR := $(PROJECT_DIR)/flow

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/l4/synth/jarvis_glrt_l4.synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/jarvis_glrt.sdc
export CONSTRAINTS_SDC := $(SDC_FILE)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Corner-turn store macro and the lane
export SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export LANE_NAME = glrt_lane
export LANE_VIEWS ?= $(PROJECT_DIR)/build/glrt_lane/views
export LANE_LEF ?= $(LANE_VIEWS)/glrt_lane.lef
export LANE_LIB_slow ?= $(LANE_VIEWS)/glrt_lane_slow.lib
export LANE_LIB_fast ?= $(LANE_VIEWS)/glrt_lane_fast.lib
export LANE_LIB_typ ?= $(LANE_VIEWS)/glrt_lane_typ.lib
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(LANE_LEF)

# Corners
# The lane's views are ungraded, so the grade in the constraints derates
# them once, like every other cell.
export CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(LANE_LIB_slow)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib $(LANE_LIB_fast)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib $(LANE_LIB_typ)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# Floorplan
# Die and core come from the derivative's outline, which scripts/outline.py
# derived from both levels' synthesized netlists and which stands fixed
# beside this file.
OUTLINE_MK ?= $(FLOW_DIR)/outline.mk
include $(OUTLINE_MK)
export DIE_AREA = $(L4_DIE_AREA)
export CORE_AREA = $(L4_CORE_AREA)
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
# The 77 register pins must fit the 47 um of the west channel between its
# insets, which they do one track apart but not two
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export MAKE_TRACKS = $(BLOCK_FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Lanes, macros and halos
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 20
export L4_MIDDLE_GAP = 100
# The two macros of each half of the middle row stand 60 um apart instead of
# the halos' 20, taken from the row ends, so that the wires between the
# south and north halves find room where they cross the row
export L4_MIDDLE_SPACING = 60
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# Power grid and scan
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_FLOW_DIR)/scan_swap.tcl
export SCAN_CHAINS = 16
export LANE_CHAINS = 3
export SYNC_FIRST_STAGE_REGEXP = sync_stage1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/report_place.tcl
export PLACE_ROUTABILITY_TCL = $(PROJECT_DIR)/tools/hooks/routability.tcl
export HOLD_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Clock tree
# The block's tree stage on both clock ports, with the trunk rule above the
# final buffer level. The builder reads each lane's insertion delay from its
# view and starts the lane's clock pin that much earlier.
export TREE_CLOCK_PORTS = clk reg_clk
export CLOCK_TREE_TCL = $(PROJECT_DIR)/tools/hooks/clock_tree.tcl
export TRUNK_LAYERS_TCL = $(PROJECT_DIR)/tools/hooks/trunk_layers.tcl

# Routing
export FASTROUTE_TCL = $(BLOCK_FLOW_DIR)/routing_layers.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
# Up to 0.4 the route after the tree leaves no edge over. At 0.5 one edge
# stays over after the repairs, and at the block's 0.65 and 0.5 the centre
# gap and the west end of the middle row overflow.
export L4_GRT_ADJUST_METAL2 ?= 0.25
export L4_GRT_ADJUST_METAL3 ?= 0.25
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_ROUTE_TCL = $(BLOCK_FLOW_DIR)/routed_repair.tcl
# The sign-off reads 53 ps less hold than the routed repair, and the trunk
# ECO and the fill take up to 5 ps more (make l4-hold-stages)
export ROUTED_HOLD_MARGIN = 0.09
export ROUTED_REPAIR_TCL = $(PROJECT_DIR)/tools/hooks/routed_repair.tcl

export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS, with the lanes streamed from their own routed GDS
export LANE_GDS ?= $(PROJECT_DIR)/build/glrt_lane/flow/results/ihp-sg13g2/glrt_lane/base/6_final.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds $(LANE_GDS)
