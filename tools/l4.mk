# Four-lane top jarvis_glrt_l4: synthesis with gatesyn and layout with
# laypnr, its four glrt_lane instances kept as black boxes
#   make l4-synth | l4-flat-synth | l4-outline | l4-place [LAYOUT_THREADS=4]

L4_DESIGN := designs/jarvis_glrt_l4.json
L4_DIR ?= $(BUILD)/l4
L4_SYNTH_DIR ?= $(L4_DIR)/synth
L4_SOURCES := $(if $(wildcard $(L4_DESIGN)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4_DESIGN)"))["files"]))'))
L4_NETLIST := $(L4_SYNTH_DIR)/jarvis_glrt_l4.synth.v

# Lane views for the top: abstract and ungraded timing, one corner a file
LANE_VIEWS ?= $(BUILD)/glrt_lane/views
LANE_LEF ?= $(LANE_VIEWS)/glrt_lane.lef
LANE_LIB_slow ?= $(LANE_VIEWS)/glrt_lane_slow.lib
LANE_LIB_typ ?= $(LANE_VIEWS)/glrt_lane_typ.lib
LANE_LIB_fast ?= $(LANE_VIEWS)/glrt_lane_fast.lib

# The derivative's outline, fixed from the first synthesis of both levels
# and read by both layouts; make l4-outline derives it again in OUTLINE_DIR
OUTLINE := flow/jarvis_glrt_l4/outline.mk
OUTLINE_JSON := flow/jarvis_glrt_l4/outline.json
OUTLINE_DIR ?= $(BUILD)/outline

# The lane's own synthesized netlist, for the outline's lane area
LANE_NETLIST ?= $(BUILD)/glrt_lane/synth/glrt_lane.synth.v

# Synthesis, the lane's slow view read last as a macro's
$(L4_SYNTH_DIR)/inputs.sha256: $(GRADE_DIR)/grade.tcl FORCE
	$(call synth_stamp,$(L4_SOURCES) $(SYNTH_SDC) $(LANE_LIB_slow),TOP=jarvis_glrt_l4)

$(L4_NETLIST): $(L4_SYNTH_DIR)/inputs.sha256
	SYNTH_BLACKBOXES=glrt_lane SYNTH_BLACKBOX_LIBS=$(LANE_LIB_slow) SYNTH_BLACKBOX_LEFS= \
	  gatesyn $(SYNTH_SCRIPT) jarvis_glrt_l4 - $(SYNTH_SDC) $(L4_SYNTH_DIR) $(SYNTH_THREADS) $(L4_SOURCES) \
	  > $(L4_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(L4_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(L4_SYNTH_DIR)/synth.log
	@if grep -q "^module glrt_lane" $@; then echo "l4-synth: $@ holds the lane's module"; exit 1; fi

l4-synth: $(L4_NETLIST)

# The whole four-lane design flat, for comparison
l4-flat-synth:
	$(MAKE) --no-print-directory synth LANES=4 SYNTH_DIR=$(L4_DIR)/flat

.PHONY: l4-synth l4-flat-synth

# Layout: the stock flow's stages one at a time with laypnr as its OpenROAD,
# on the derivative's outline
L4_LAYOUT_DIR ?= $(L4_DIR)/flow
L4_RESULTS := $(L4_LAYOUT_DIR)/results/ihp-sg13g2/jarvis_glrt_l4/base
L4_LOGS := $(L4_LAYOUT_DIR)/logs/ihp-sg13g2/jarvis_glrt_l4/base
L4_REPORTS := $(L4_LAYOUT_DIR)/reports/ihp-sg13g2/jarvis_glrt_l4/base
L4_CONFIG := flow/jarvis_glrt_l4/config.mk
L4_SCRIPTS := $(wildcard flow/jarvis_glrt_l4/*.tcl)
L4_LANE_VIEWS := $(LANE_LEF) $(LANE_LIB_slow) $(LANE_LIB_fast)

L4_FLOW_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(L4_CONFIG) WORK_HOME=$(CURDIR)/$(L4_LAYOUT_DIR) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(L4_NETLIST) SDC_FILE=$(CURDIR)/$(SYNTH_SDC) \
  OUTLINE_MK=$(CURDIR)/$(OUTLINE) LANE_LEF=$(abspath $(LANE_LEF)) \
  LANE_LIB_slow=$(abspath $(LANE_LIB_slow)) LANE_LIB_fast=$(abspath $(LANE_LIB_fast)) \
  LANE_LIB_typ=$(abspath $(LANE_LIB_typ)) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)

# Content stamp of a stage, as for the block's and the lane's: a stage is
# redone when one of its inputs changes, not when its date does
define l4_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) $(L4_CONFIG) $(OUTLINE) tools/l4.mk; $(LAYOUT_EXE) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

L4_STAMPS := $(L4_LAYOUT_DIR)/stamps

$(L4_STAMPS)/1_synth.sha256: $(L4_NETLIST) $(SYNTH_SDC) $(L4_LANE_VIEWS) $(GRADE_DIR)/grade.tcl layout-tool FORCE
	$(call l4_stamp,$(L4_NETLIST) $(SYNTH_SDC) $(L4_LANE_VIEWS) $(GRADE_DIR)/grade.tcl)

$(L4_RESULTS)/1_synth.odb: $(L4_STAMPS)/1_synth.sha256
	@mkdir -p $(L4_RESULTS)
	cp $(L4_NETLIST) $(L4_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(L4_RESULTS)/1_2_yosys.sdc
	$(L4_FLOW_MAKE) do-1_synth

$(L4_STAMPS)/2_floorplan.sha256: $(L4_RESULTS)/1_synth.odb $(L4_SCRIPTS) flow/scan_swap.tcl flow/scan_cells.tcl \
  layout-tool FORCE
	$(call l4_stamp,$(L4_RESULTS)/1_synth.odb $(L4_SCRIPTS) flow/scan_swap.tcl flow/scan_cells.tcl)

$(L4_RESULTS)/2_floorplan.odb: $(L4_STAMPS)/2_floorplan.sha256
	$(L4_FLOW_MAKE) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
	  do-2_floorplan do-2_floorplan.sdc

$(L4_STAMPS)/3_place.sha256: $(L4_RESULTS)/2_floorplan.odb layout-tool FORCE
	$(call l4_stamp,$(L4_RESULTS)/2_floorplan.odb)

$(L4_RESULTS)/3_place.odb: $(L4_STAMPS)/3_place.sha256
	$(L4_FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc

$(L4_STAMPS)/3_6_place_repair_timing.sha256: $(L4_RESULTS)/3_place.odb flow/report_place.tcl layout-tool FORCE
	$(call l4_stamp,$(L4_RESULTS)/3_place.odb flow/report_place.tcl)

$(L4_RESULTS)/3_6_place_repair_timing.odb: $(L4_STAMPS)/3_6_place_repair_timing.sha256
	$(L4_FLOW_MAKE) do-3_6_place_repair_timing

# Global route of the repaired placement, for its overflow
$(L4_REPORTS)/global_route.rpt: $(L4_RESULTS)/3_6_place_repair_timing.odb flow/jarvis_glrt_l4/global_route.tcl
	$(L4_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/jarvis_glrt_l4/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt_check \
	  > /dev/null
	@test -f $@ || { echo "l4: the global route wrote no $@"; tail -5 $(L4_LOGS)/5_1_grt_check.log; exit 1; }

# Slow-corner timing of the repaired placement, with its worst paths
$(L4_REPORTS)/3_timing_slow.rpt: $(L4_RESULTS)/3_6_place_repair_timing.odb flow/jarvis_glrt_l4/report_timing.tcl
	$(L4_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/jarvis_glrt_l4/report_timing.tcl RUN_LOG_NAME_STEM=3_7_timing \
	  > /dev/null
	@test -f $@ || { echo "l4: the timing report wrote no $@"; tail -5 $(L4_LOGS)/3_7_timing.log; exit 1; }
	@cat $@

L4_FLOORPLAN_DEF := $(L4_LAYOUT_DIR)/jarvis_glrt_l4.floorplan.def
L4_PLACED_DEF := $(L4_LAYOUT_DIR)/jarvis_glrt_l4.placed.def

$(L4_FLOORPLAN_DEF): $(L4_RESULTS)/2_floorplan.odb
	$(call layout_def,$<,$@)

$(L4_PLACED_DEF): $(L4_RESULTS)/3_6_place_repair_timing.odb
	$(call layout_def,$<,$@)

l4-floorplan: $(L4_FLOORPLAN_DEF)

l4-place: $(L4_PLACED_DEF)

l4-global-route: $(L4_REPORTS)/global_route.rpt

l4-timing: $(L4_REPORTS)/3_timing_slow.rpt

.PHONY: l4-floorplan l4-place l4-global-route l4-timing
