# Layout with laypnr, which runs the stock flow's stages and our own Tcl,
# included by the main Makefile
#   make floorplan | place | route | gds [LAYOUT_THREADS=8]

LAYOUT_EXE ?= $(shell command -v laypnr)
LAYOUT_THREADS ?= 8
LAYOUT_DIR ?= $(BUILD)/flow
LAYOUT_RESULTS := $(LAYOUT_DIR)/results/ihp-sg13g2/jarvis_glrt/base
LAYOUT_REPORTS := $(LAYOUT_DIR)/reports/ihp-sg13g2/jarvis_glrt/base
LAYOUT_STAMPS := $(LAYOUT_DIR)/stamps

# The stock flow's Makefile, one stage at a time, with laypnr as its
# OpenROAD. Its own rules go by dates, so only its do- targets are used. The
# steps of one call run in order: under make -j a stage was copied before
# its step had written it.
FLOW_MAKE = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(LAYOUT_DIR) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_DIR)/jarvis_glrt.synth.v SDC_FILE=$(CURDIR)/$(SYNTH_SDC) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)

# A database as DEF, which the sign-off command and openroad read
# (openroad cannot read laypnr's databases)
define layout_def
	LAYOUT_ODB=$(1) LAYOUT_DEF=$(2) $(LAYOUT_EXE) -exit flow/export_def.tcl > $(2).log 2>&1 \
	  || { tail -5 $(2).log; exit 1; }
endef

# Content stamp of a stage: its inputs' hashes and the tool's version,
# rewritten only when one of them changes. The thread count is left out,
# so that a run with other threads does not redo finished stages.
define layout_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) flow/config.mk tools/layout.mk; $(LAYOUT_EXE) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

layout-tool:
	@test -x "$(LAYOUT_EXE)" || { echo "layout: laypnr is not installed"; exit 1; }
	@test -f "$(FLOW_HOME)/Makefile" || { echo "layout: FLOW_HOME does not hold the stock flow"; exit 1; }

# $(1) stage's database, $(2) its inputs, $(3) the stock flow's steps
define layout_stage
$(LAYOUT_STAMPS)/$(1).sha256: $(2) layout-tool FORCE
	$$(call layout_stamp,$(2))

$(LAYOUT_RESULTS)/$(1).odb: $(LAYOUT_STAMPS)/$(1).sha256
	$$(FLOW_MAKE) $(3)
endef

FLOOR_SCRIPTS := flow/strip.tcl flow/scan_cells.tcl

# The netlist and constraints enter the stock flow under its own names
$(LAYOUT_STAMPS)/1_synth.sha256: $(SYNTH_DIR)/jarvis_glrt.synth.v $(SYNTH_SDC) $(GRADE_DIR)/grade.tcl layout-tool FORCE
	$(call layout_stamp,$(SYNTH_DIR)/jarvis_glrt.synth.v $(SYNTH_SDC) $(GRADE_DIR)/grade.tcl)

$(LAYOUT_RESULTS)/1_synth.odb: $(LAYOUT_STAMPS)/1_synth.sha256
	@mkdir -p $(LAYOUT_RESULTS)
	cp $(SYNTH_DIR)/jarvis_glrt.synth.v $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth
$(eval $(call layout_stage,2_1_floorplan,$(LAYOUT_RESULTS)/1_synth.odb flow/floorplan.tcl flow/pins.tcl \
  $(FLOOR_SCRIPTS),do-2_1_floorplan))
$(eval $(call layout_stage,2_2_floorplan_macro,$(LAYOUT_RESULTS)/2_1_floorplan.odb flow/macros.tcl \
  flow/regions.tcl $(FLOOR_SCRIPTS),do-2_2_floorplan_macro))
$(eval $(call layout_stage,2_3_floorplan_tapcell,$(LAYOUT_RESULTS)/2_2_floorplan_macro.odb flow/rows.tcl,\
  do-2_3_floorplan_tapcell))
$(eval $(call layout_stage,2_floorplan,$(LAYOUT_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl \
  flow/scan_swap.tcl $(FLOOR_SCRIPTS),do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call layout_stage,3_1_place_gp_skip_io,$(LAYOUT_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl,\
  do-3_1_place_gp_skip_io))
$(eval $(call layout_stage,3_2_place_iop,$(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb flow/pins.tcl \
  $(FLOOR_SCRIPTS),do-3_2_place_iop))
$(eval $(call layout_stage,3_3_place_gp,$(LAYOUT_RESULTS)/3_2_place_iop.odb,do-3_3_place_gp))
$(eval $(call layout_stage,3_4_place_resized,$(LAYOUT_RESULTS)/3_3_place_gp.odb,do-3_4_place_resized))
$(eval $(call layout_stage,3_place,$(LAYOUT_RESULTS)/3_4_place_resized.odb flow/release_regions.tcl,\
  do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call layout_stage,3_6_place_repair_timing,$(LAYOUT_RESULTS)/3_place.odb flow/report_place.tcl \
  tools/hooks/routability.tcl,\
  do-3_6_place_repair_timing))

$(GRADE_DIR)/clock_ndr.tcl: $(GRADE_DIR)/grade.tcl ;

# The tree runs in the design's own stage script, on the stock flow's set-up
$(eval $(call layout_stage,4_cts,$(LAYOUT_RESULTS)/3_6_place_repair_timing.odb flow/cts.tcl \
  tools/hooks/clock_tree.tcl tools/hooks/trunk_layers.tcl $(GRADE_DIR)/clock_ndr.tcl,\
  run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts do-4_cts))
$(eval $(call layout_stage,5_1_grt,$(LAYOUT_RESULTS)/4_cts.odb flow/routing_layers.tcl,do-5_1_grt))
# The routed stage ends with the trunk ECO: straight via stacks at the trunk
# pins from scripts/trunk_stacks.py, read off the repaired route's DEF, and
# the nets round them routed again by flow/trunk_eco.tcl. Its input,
# 5_3_fillcell.odb, is the route before the ECO. The trunk repair then
# redraws the ECO's last off-rule pieces (scripts/trunk_repair.py, read off
# 5_4_trunk_eco.odb's DEF) and routes only the nets beside them again
# (flow/trunk_repair.tcl).
TRUNK_ECO_INPUTS := flow/trunk_eco.tcl flow/trunk_repair.tcl tools/hooks/trunk_layers.tcl \
  scripts/trunk_stacks.py scripts/trunk_repair.py scripts/trunk_causes.py scripts/trunk_report.py \
  scripts/layout_db.py
REPAIRED_DEF := $(LAYOUT_DIR)/jarvis_glrt.repaired.def
TRUNK_ECO_DEF := $(LAYOUT_DIR)/jarvis_glrt.trunk_eco.def

$(LAYOUT_STAMPS)/5_route.sha256: $(LAYOUT_RESULTS)/5_1_grt.odb flow/routed_repair.tcl \
  tools/hooks/routed_repair.tcl $(TRUNK_ECO_INPUTS) layout-tool FORCE
	$(call layout_stamp,$(LAYOUT_RESULTS)/5_1_grt.odb flow/routed_repair.tcl tools/hooks/routed_repair.tcl \
	  $(TRUNK_ECO_INPUTS))

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_STAMPS)/5_route.sha256
	rm -f $@
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route.sdc
	$(call layout_def,$(LAYOUT_RESULTS)/5_3_fillcell.odb,$(REPAIRED_DEF))
	$(PYTHON) scripts/trunk_stacks.py --lef $(KIT_LEFS) --def $(REPAIRED_DEF) \
	  --tcl $(LAYOUT_DIR)/trunk_stacks.tcl > $(LAYOUT_DIR)/trunk_stacks.log
	rm -f $(LAYOUT_RESULTS)/5_4_trunk_eco.odb
	TRUNK_STACKS=$(CURDIR)/$(LAYOUT_DIR)/trunk_stacks.tcl $(FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/trunk_eco.tcl RUN_LOG_NAME_STEM=5_4_trunk_eco
	@test -f $(LAYOUT_RESULTS)/5_4_trunk_eco.odb || { echo "layout: the trunk ECO wrote no 5_4_trunk_eco.odb"; \
	  tail -5 $(LAYOUT_DIR)/logs/ihp-sg13g2/jarvis_glrt/base/5_4_trunk_eco.log; exit 1; }
	$(call layout_def,$(LAYOUT_RESULTS)/5_4_trunk_eco.odb,$(TRUNK_ECO_DEF))
	$(PYTHON) scripts/trunk_repair.py --lef $(KIT_LEFS) --def $(TRUNK_ECO_DEF) \
	  --tcl $(LAYOUT_DIR)/trunk_repair.tcl > $(LAYOUT_DIR)/trunk_repair.log
	TRUNK_REPAIR=$(CURDIR)/$(LAYOUT_DIR)/trunk_repair.tcl $(FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/trunk_repair.tcl RUN_LOG_NAME_STEM=5_5_trunk_repair
	@test -f $@ || { echo "layout: the trunk repair wrote no $@"; tail -5 $(LAYOUT_DIR)/logs/ihp-sg13g2/jarvis_glrt/base/5_5_trunk_repair.log; exit 1; }

# Metal fill on Metal1 to TopMetal1 by the stock flow's density_fill, on
# run-time rules that scripts/fill_rules.py writes from the platform's, and
# taken out again round the macros, the clock trunk and the ports by
# flow/fill_keepout.tcl
FILL_RULES := $(LAYOUT_DIR)/fill.json
PLATFORM_FILL := $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
FILL_INPUTS := $(LAYOUT_RESULTS)/5_route.odb scripts/fill_rules.py flow/fill_keepout.tcl

$(LAYOUT_STAMPS)/6_final.sha256: $(FILL_INPUTS) layout-tool FORCE
	$(call layout_stamp,$(FILL_INPUTS) $(PLATFORM_FILL))

$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_STAMPS)/6_final.sha256
	$(PYTHON) scripts/fill_rules.py --platform $(PLATFORM_FILL) --out $(FILL_RULES)
	$(FLOW_MAKE) USE_FILL=1 FILL_CONFIG=$(CURDIR)/$(FILL_RULES) \
	  POST_DENSITY_FILL_TCL=$(CURDIR)/flow/fill_keepout.tcl \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.odb
	$(FLOW_MAKE) do-gds

$(LAYOUT_DIR)/jarvis_glrt.floorplan.def: $(LAYOUT_RESULTS)/2_floorplan.odb
	$(call layout_def,$<,$@)

$(LAYOUT_DIR)/jarvis_glrt.placed.def: $(LAYOUT_RESULTS)/3_6_place_repair_timing.odb
	$(call layout_def,$<,$@)

.PHONY: layout-tool
