# Four-lane top jarvis_glrt_l4: synthesis with gatesyn and layout with
# laypnr, its four glrt_lane instances kept as black boxes
#   make l4-synth | l4-flat-synth | l4-outline | l4-place | l4-gds [LAYOUT_THREADS=4]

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
LANE_GDS ?= $(BUILD)/glrt_lane/flow/results/ihp-sg13g2/glrt_lane/base/6_final.gds

# The derivative's outline, fixed from the first synthesis of both levels
# and read by both layouts; make l4-outline derives it again in OUTLINE_DIR
OUTLINE := flow/jarvis_glrt_l4/outline.mk
OUTLINE_JSON := flow/jarvis_glrt_l4/outline.json
OUTLINE_DIR ?= $(BUILD)/outline

# The lane's own synthesized netlist, for the outline's lane area
LANE_NETLIST ?= $(BUILD)/glrt_lane/synth/glrt_lane.synth.v

# Synthesis, the lane's slow view read last as a macro's
$(L4_SYNTH_DIR)/inputs.sha256: $(GRADE_DIR)/grade.tcl $(LANE_LIB_slow) FORCE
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
  LANE_LIB_typ=$(abspath $(LANE_LIB_typ)) LANE_GDS=$(abspath $(LANE_GDS)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)

# Content stamp of a stage, as for the block's and the lane's: a stage is
# redone when one of its inputs changes, not when its date does
define l4_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) $(L4_CONFIG) $(OUTLINE) tools/l4.mk; $(LAYOUT_EXE) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

L4_STAMPS := $(L4_LAYOUT_DIR)/stamps

$(L4_STAMPS)/1_synth.sha256: $(L4_NETLIST) $(SYNTH_SDC) $(L4_LANE_VIEWS) $(LANE_LIB_typ) $(GRADE_DIR)/grade.tcl layout-tool FORCE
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

# Clock tree: the block's tree stage on the top's two clock ports, balanced
# against the lanes' insertion delays in their slow views
$(L4_STAMPS)/4_cts.sha256: $(L4_RESULTS)/3_6_place_repair_timing.odb flow/cts.tcl tools/hooks/clock_tree.tcl \
  tools/hooks/trunk_layers.tcl $(GRADE_DIR)/clock_ndr.tcl layout-tool FORCE
	$(call l4_stamp,$(L4_RESULTS)/3_6_place_repair_timing.odb flow/cts.tcl tools/hooks/clock_tree.tcl \
	  tools/hooks/trunk_layers.tcl $(GRADE_DIR)/clock_ndr.tcl)

$(L4_RESULTS)/4_cts.odb: $(L4_STAMPS)/4_cts.sha256
	$(L4_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts do-4_cts

# Global route, after the antenna diodes at the lanes' edges. The stock
# flow goes on past an overflow, so the stage fails on one in its last route
# and keeps that database aside. laypnr writes no congestion report for a
# route without markers, so the report is removed first and its absence
# counts only beside the log's final table.
L4_GRT_GATE = $(PYTHON) tools/route/global_route.py --log $(L4_LOGS)/5_1_grt.log \
  --report $(L4_REPORTS)/congestion_post_recover_power.rpt

$(L4_STAMPS)/5_1_grt.sha256: $(L4_RESULTS)/4_cts.odb flow/routing_layers.tcl flow/jarvis_glrt_l4/pre_global_route.tcl \
  layout-tool FORCE
	$(call l4_stamp,$(L4_RESULTS)/4_cts.odb flow/routing_layers.tcl flow/jarvis_glrt_l4/pre_global_route.tcl)

$(L4_RESULTS)/5_1_grt.odb: $(L4_STAMPS)/5_1_grt.sha256 tools/route/global_route.py
	rm -f $@ $(L4_REPORTS)/congestion*.rpt
	$(L4_FLOW_MAKE) do-5_1_grt
	@grep -h -E "GRT-9010|GRT-9011|antenna diodes" $(L4_LOGS)/5_1_grt.log || true
	@( $(call pending_gate,l4_global_route,$(L4_GRT_GATE)) ) || { mv $@ $(L4_RESULTS)/5_1_grt-overflow.odb; exit 1; }

# The gate on its bad cases: each must fail with every expected line. With
# a row, an overflow passes and a report that can't be read still fails.
L4_GRT_CASE := tests/cases/l4_global_route
L4_GRT_CASE_DIR := $(BUILD)/l4_global_route_case
L4_GRT_CASE_RUN = $(call expect_failures,$(PYTHON) tools/route/global_route.py --log $(L4_GRT_CASE)/$(2) \
  --report $(L4_GRT_CASE)/$(3),$(L4_GRT_CASE_DIR)/$(1).log,global-route gate ($(1)),$(L4_GRT_CASE)/expected_$(1).txt)
L4_GRT_PENDING_CASE = $(call pending_gate,l4_global_route,$(PYTHON) tools/route/global_route.py --log $(L4_GRT_CASE)/$(1) \
  --report $(L4_GRT_CASE)/$(2),$(PENDING_CASE))

check-l4-grt-case:
	@mkdir -p $(L4_GRT_CASE_DIR)
	$(call L4_GRT_CASE_RUN,overflow,overflow.log,overflow.rpt)
	$(call L4_GRT_CASE_RUN,markers,clean.log,overflow.rpt)
	$(call L4_GRT_CASE_RUN,incremental,incremental.log,absent.rpt)
	$(call L4_GRT_CASE_RUN,unfinished,unfinished.log,absent.rpt)
	$(call L4_GRT_CASE_RUN,unreadable,clean.log,unreadable.rpt)
	@$(PYTHON) tools/route/global_route.py --log $(L4_GRT_CASE)/clean.log --report $(L4_GRT_CASE)/absent.rpt \
	  > $(L4_GRT_CASE_DIR)/clean.log || { cat $(L4_GRT_CASE_DIR)/clean.log; echo "global-route gate fails a clean route"; exit 1; }
	@echo "global-route gate passes a clean route"
	$(call expect_gate,passed,global-route gate (listed overflow),$(call L4_GRT_PENDING_CASE,overflow.log,overflow.rpt),\
	  $(L4_GRT_CASE_DIR)/pending_overflow.log,l4_global_route: the miss is listed)
	$(call expect_gate,failed,global-route gate (unreadable report),$(call L4_GRT_PENDING_CASE,overflow.log,unreadable.rpt),\
	  $(L4_GRT_CASE_DIR)/pending_unreadable.log,l4_global_route: status 2 is not a measured miss)

.PHONY: check-l4-grt-case

# Detailed route with the routed repair, then the trunk ECO and the trunk
# repair as for the block, on the top's two clock ports. The scripts read
# the lanes' and the macros' LEFs for their pins.
L4_LEFS = $(KIT_LEFS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(LANE_LEF)
L4_REPAIRED_DEF := $(L4_LAYOUT_DIR)/jarvis_glrt_l4.repaired.def
L4_TRUNK_ECO_DEF := $(L4_LAYOUT_DIR)/jarvis_glrt_l4.trunk_eco.def

$(L4_STAMPS)/5_route.sha256: $(L4_RESULTS)/5_1_grt.odb flow/routed_repair.tcl tools/hooks/routed_repair.tcl \
  $(TRUNK_ECO_INPUTS) layout-tool FORCE
	$(call l4_stamp,$(L4_RESULTS)/5_1_grt.odb flow/routed_repair.tcl tools/hooks/routed_repair.tcl $(TRUNK_ECO_INPUTS))

$(L4_RESULTS)/5_route.odb: $(L4_STAMPS)/5_route.sha256
	rm -f $@
	$(L4_FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route.sdc
	$(call layout_def,$(L4_RESULTS)/5_3_fillcell.odb,$(L4_REPAIRED_DEF))
	$(PYTHON) scripts/trunk_stacks.py --lef $(L4_LEFS) --def $(L4_REPAIRED_DEF) --ports clk reg_clk \
	  --tcl $(L4_LAYOUT_DIR)/trunk_stacks.tcl > $(L4_LAYOUT_DIR)/trunk_stacks.log
	rm -f $(L4_RESULTS)/5_4_trunk_eco.odb
	TRUNK_STACKS=$(CURDIR)/$(L4_LAYOUT_DIR)/trunk_stacks.tcl $(L4_FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/trunk_eco.tcl RUN_LOG_NAME_STEM=5_4_trunk_eco
	@test -f $(L4_RESULTS)/5_4_trunk_eco.odb || { echo "l4: the trunk ECO wrote no 5_4_trunk_eco.odb"; \
	  tail -5 $(L4_LOGS)/5_4_trunk_eco.log; exit 1; }
	$(call layout_def,$(L4_RESULTS)/5_4_trunk_eco.odb,$(L4_TRUNK_ECO_DEF))
	$(PYTHON) scripts/trunk_repair.py --lef $(L4_LEFS) --def $(L4_TRUNK_ECO_DEF) --ports clk reg_clk \
	  --tcl $(L4_LAYOUT_DIR)/trunk_repair.tcl > $(L4_LAYOUT_DIR)/trunk_repair.log
	TRUNK_REPAIR=$(CURDIR)/$(L4_LAYOUT_DIR)/trunk_repair.tcl $(L4_FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/trunk_repair.tcl RUN_LOG_NAME_STEM=5_5_trunk_repair
	@test -f $@ || { echo "l4: the trunk repair wrote no $@"; tail -5 $(L4_LOGS)/5_5_trunk_repair.log; exit 1; }

# Metal fill on every layer from Metal1 to TopMetal1, kept out of each
# layer that a macro obstructs (the lanes' Metal1 to Metal5), then the final
# DEF, netlist and SPEF
L4_FILL_RULES := $(L4_LAYOUT_DIR)/fill.json
L4_FILL_INPUTS := $(L4_RESULTS)/5_route.odb scripts/fill_rules.py flow/fill_keepout.tcl

$(L4_STAMPS)/6_final.sha256: $(L4_FILL_INPUTS) layout-tool FORCE
	$(call l4_stamp,$(L4_FILL_INPUTS) $(PLATFORM_FILL))

$(L4_RESULTS)/6_final.odb: $(L4_STAMPS)/6_final.sha256
	$(PYTHON) scripts/fill_rules.py --platform $(PLATFORM_FILL) --out $(L4_FILL_RULES)
	$(L4_FLOW_MAKE) USE_FILL=1 FILL_CONFIG=$(CURDIR)/$(L4_FILL_RULES) \
	  POST_DENSITY_FILL_TCL=$(CURDIR)/flow/fill_keepout.tcl \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@grep -h "fill_keepout:" $(L4_LOGS)/6_1_fill.log

$(L4_RESULTS)/6_final.def $(L4_RESULTS)/6_final.v $(L4_RESULTS)/6_final.spef: $(L4_RESULTS)/6_final.odb ;

# The merged GDS takes each lane from the lane's own routed GDS
$(L4_RESULTS)/6_final.gds: $(L4_RESULTS)/6_final.odb $(LANE_GDS)
	$(L4_FLOW_MAKE) do-gds


l4-route: $(L4_RESULTS)/6_final.def

l4-gds: $(L4_RESULTS)/6_final.gds

.PHONY: l4-route l4-gds
