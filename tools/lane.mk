# The lane as its own level: synthesis with gatesyn and layout with laypnr,
# included by the main Makefile
#   make lane-synth | lane-floorplan | lane-place | lane-grt | lane-views [LAYOUT_THREADS=4]

LANE := glrt_lane
LANE_DESIGN := designs/glrt_lane.json
LANE_BUILD := $(BUILD)/glrt_lane
LANE_SYNTH_DIR := $(LANE_BUILD)/synth
LANE_SDC := constraints/glrt_lane.sdc
LANE_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_DESIGN)"))["files"]))')

# Synthesis at the mission clock
$(LANE_SYNTH_DIR)/inputs.sha256: $(GRADE_DIR)/grade.tcl FORCE
	$(call synth_stamp,$(LANE_SOURCES) $(LANE_SDC),TOP=$(LANE))

$(LANE_SYNTH_DIR)/$(LANE).synth.v: $(LANE_SYNTH_DIR)/inputs.sha256
	gatesyn $(SYNTH_SCRIPT) $(LANE) - $(LANE_SDC) $(LANE_SYNTH_DIR) $(SYNTH_THREADS) $(LANE_SOURCES) \
	  > $(LANE_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(LANE_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LANE_SYNTH_DIR)/synth.log

# Cells, registers and scan-ready area by unit
$(LANE_SYNTH_DIR)/counts.txt: $(LANE_SYNTH_DIR)/$(LANE).synth.v scripts/lane_counts.py
	$(PYTHON) scripts/lane_counts.py --netlist $< --top $(LANE) \
	  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $@.new
	mv $@.new $@
	@cat $@

lane-synth: $(LANE_SYNTH_DIR)/counts.txt

.PHONY: lane-synth

# Layout with laypnr on the stock flow, one stage at a time as for the block
LANE_LAYOUT_DIR := $(LANE_BUILD)/flow
LANE_RESULTS := $(LANE_LAYOUT_DIR)/results/ihp-sg13g2/$(LANE)/base
LANE_REPORTS := $(LANE_LAYOUT_DIR)/reports/ihp-sg13g2/$(LANE)/base
LANE_LOGS := $(LANE_LAYOUT_DIR)/logs/ihp-sg13g2/$(LANE)/base
LANE_STAMPS := $(LANE_LAYOUT_DIR)/stamps
LANE_CONFIG := flow/glrt_lane/config.mk

LANE_FLOW_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) WORK_HOME=$(CURDIR)/$(LANE_LAYOUT_DIR) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(LANE_SYNTH_DIR)/$(LANE).synth.v SDC_FILE=$(CURDIR)/$(LANE_SDC) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)

# Content stamp of a lane stage, as for the block's
define lane_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) $(LANE_CONFIG) tools/lane.mk; $(LAYOUT_EXE) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) stage's database, $(2) its inputs, $(3) the stock flow's steps
define lane_stage
$(LANE_STAMPS)/$(1).sha256: $(2) layout-tool FORCE
	$$(call lane_stamp,$(2))

$(LANE_RESULTS)/$(1).odb: $(LANE_STAMPS)/$(1).sha256
	$$(LANE_FLOW_MAKE) $(3)
endef

LANE_FLOOR_SCRIPTS := flow/floorplan.tcl flow/scan_cells.tcl flow/tracks.tcl flow/glrt_lane/pins.tcl \
  flow/glrt_lane/routing_layers.tcl $(wildcard build/outline/lane.mk)

$(LANE_STAMPS)/1_synth.sha256: $(LANE_SYNTH_DIR)/$(LANE).synth.v $(LANE_SDC) $(GRADE_DIR)/grade.tcl layout-tool FORCE
	$(call lane_stamp,$(LANE_SYNTH_DIR)/$(LANE).synth.v $(LANE_SDC) $(GRADE_DIR)/grade.tcl)

$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/1_synth.sha256
	@mkdir -p $(LANE_RESULTS)
	cp $(LANE_SYNTH_DIR)/$(LANE).synth.v $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_FLOW_MAKE) do-1_synth
$(eval $(call lane_stage,2_1_floorplan,$(LANE_RESULTS)/1_synth.odb $(LANE_FLOOR_SCRIPTS),do-2_1_floorplan))
$(eval $(call lane_stage,2_2_floorplan_macro,$(LANE_RESULTS)/2_1_floorplan.odb,do-2_2_floorplan_macro))
$(eval $(call lane_stage,2_3_floorplan_tapcell,$(LANE_RESULTS)/2_2_floorplan_macro.odb,do-2_3_floorplan_tapcell))
$(eval $(call lane_stage,2_floorplan,$(LANE_RESULTS)/2_3_floorplan_tapcell.odb flow/glrt_lane/pdn.tcl \
  flow/glrt_lane/post_pdn.tcl flow/glrt_lane/check_grid.tcl flow/scan_swap.tcl,\
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call lane_stage,3_1_place_gp_skip_io,$(LANE_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl,\
  do-3_1_place_gp_skip_io))
$(eval $(call lane_stage,3_2_place_iop,$(LANE_RESULTS)/3_1_place_gp_skip_io.odb,\
  do-3_2_place_iop))
$(eval $(call lane_stage,3_3_place_gp,$(LANE_RESULTS)/3_2_place_iop.odb,do-3_3_place_gp))
$(eval $(call lane_stage,3_4_place_resized,$(LANE_RESULTS)/3_3_place_gp.odb,do-3_4_place_resized))
$(eval $(call lane_stage,3_place,$(LANE_RESULTS)/3_4_place_resized.odb,do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call lane_stage,3_6_place_repair_timing,$(LANE_RESULTS)/3_place.odb flow/glrt_lane/report_place.tcl \
  tools/hooks/routability.tcl,do-3_6_place_repair_timing))

# Global route of the placement, for its overflow; no detailed route yet
$(LANE_STAMPS)/5_1_lane_grt.sha256: $(LANE_RESULTS)/3_6_place_repair_timing.odb flow/glrt_lane/global_route.tcl \
  layout-tool FORCE
	$(call lane_stamp,$(LANE_RESULTS)/3_6_place_repair_timing.odb flow/glrt_lane/global_route.tcl)

$(LANE_RESULTS)/5_1_lane_grt.odb: $(LANE_STAMPS)/5_1_lane_grt.sha256
	$(LANE_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/glrt_lane/global_route.tcl RUN_LOG_NAME_STEM=5_1_lane_grt
	@test -f $@ || { echo "lane: the global route wrote no $@"; exit 1; }

LANE_FLOORPLAN_DEF := $(LANE_LAYOUT_DIR)/$(LANE).floorplan.def
LANE_PLACED_DEF := $(LANE_LAYOUT_DIR)/$(LANE).placed.def

$(LANE_FLOORPLAN_DEF): $(LANE_RESULTS)/2_floorplan.odb
	$(call layout_def,$<,$@)

$(LANE_PLACED_DEF): $(LANE_RESULTS)/3_6_place_repair_timing.odb
	$(call layout_def,$<,$@)

lane-floorplan: $(LANE_FLOORPLAN_DEF)

lane-place: $(LANE_PLACED_DEF)
	@cat $(LANE_REPORTS)/3_placement_summary.rpt

lane-grt: $(LANE_RESULTS)/5_1_lane_grt.odb
	@grep -E "Total|overflow" $(LANE_LOGS)/5_1_lane_grt.log | tail -5

.PHONY: lane-floorplan lane-place lane-grt

# The grid check must stop the floorplan on the bad case, a grid without its
# Metal4 straps, run on the lane's own rows in a variant folder
LANE_GRID_CASE := tests/cases/lane_grid
LANE_GRID_VARIANT := $(LANE_LAYOUT_DIR)/results/ihp-sg13g2/$(LANE)/grid_case

check-lane-grid-case: $(LANE_RESULTS)/2_3_floorplan_tapcell.odb
	@mkdir -p $(LANE_GRID_VARIANT)
	ln -sf $(abspath $(LANE_RESULTS))/2_3_floorplan_tapcell.odb $(LANE_GRID_VARIANT)/
	ln -sf $(abspath $(LANE_RESULTS))/2_1_floorplan.sdc $(LANE_GRID_VARIANT)/
	$(call expect_failures,$(LANE_FLOW_MAKE) FLOW_VARIANT=grid_case PDN_TCL=$(CURDIR)/$(LANE_GRID_CASE)/no_metal4.tcl \
	  do-2_4_floorplan_pdn,$(LANE_LAYOUT_DIR)/grid_case.log,lane grid check,$(LANE_GRID_CASE)/expected_failures.txt)

.PHONY: check-lane-grid-case
