# Layout settings for jarvis_glrt on the stock flow, by stage

export DESIGN_NAME = jarvis_glrt
export PLATFORM = ihp-sg13g2

export FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/jarvis_glrt.synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/jarvis_glrt.sdc
export CONSTRAINTS_SDC := $(SDC_FILE)
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# Corner-turn store macro
export SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Corners
# The stock flow repairs one corner unless it is given both, with the
# macro's views in each list.
export CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# Floorplan
# floorplan.tcl sized the core from the netlist at the target utilization
# until RTL freeze. The outline is now frozen at the size that the frozen
# netlist gave (61.88% at the floorplan), a die of 4941.60 x 1111.32 um.
export CORE_UTILIZATION_TARGET = 62
export CORE_WIDTH = 4932.96
export CORE_HEIGHT = 1096.20
export CORE_ASPECT_WIDTH = 4.5
export CORE_MARGIN = 4.2
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Macros, halos and lane regions
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 20
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/regions.tcl
export LANE_INSTANCE_REGEXP = ^u_lane\[([0-9]+)\][./]
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# Power grid and scan
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_CHAINS = 16
export SYNC_FIRST_STAGE_REGEXP = sync_stage1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.70
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/release_regions.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_DIR)/report_place.tcl
export PLACE_ROUTABILITY_TCL = $(PROJECT_DIR)/tools/hooks/routability.tcl
export HOLD_SLACK_MARGIN = 0.1
# Repairs keep a fifth of each slew and load limit in hand for the
# difference between estimated and extracted wires
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# Clock tree
# The tree and the repair behind it run in the design's own stage script,
# which starts from the repaired placement.
export CTS_SCRIPT = $(FLOW_DIR)/cts.tcl
export TREE_CLOCK_PORTS = clk reg_clk
# A load farther than this (um) from its clock driver gets a repeater
# (flow/cts.tcl). On the sign-off's extraction at the slow corner, a tree
# buffer's net that spans 575 um to 1.4 mm reads 0.18 to 0.34 ns at its loads
# without a repeater, against the clock transition limit of 0.3 ns, and one
# under 500 um reads at most 0.21 ns at every level (runs/clock_slew.rst).
export CLOCK_REPEATER_DISTANCE = 500
export CLOCK_TREE_TCL = $(PROJECT_DIR)/tools/hooks/clock_tree.tcl
export TRUNK_LAYERS_TCL = $(PROJECT_DIR)/tools/hooks/trunk_layers.tcl

# Routing
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/routed_repair.tcl
export ROUTED_REPAIR_TCL = $(PROJECT_DIR)/tools/hooks/routed_repair.tcl

# Fill cells only; the decap cells break the Metal1 spacing rule
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
