# The lane as its own level: synthesis with gatesyn and layout with laypnr,
# included by the main Makefile
#   make lane-synth | lane-floorplan | lane-place | lane-grt | lane-views | lane-derate-once [LAYOUT_THREADS=4]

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
  flow/glrt_lane/routing_layers.tcl flow/glrt_lane/outline.mk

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

# Tree, route and fill as the block has them: the tree stage with the trunk
# rule, the detailed route with the routed repair, the trunk ECO and the
# trunk repair, and metal fill on Metal1 to Metal5 alone, the lane's own
# layers.
$(eval $(call lane_stage,4_cts,$(LANE_RESULTS)/3_6_place_repair_timing.odb flow/cts.tcl \
  tools/hooks/clock_tree.tcl tools/hooks/trunk_layers.tcl $(GRADE_DIR)/clock_ndr.tcl,\
  run RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts do-4_cts))
$(eval $(call lane_stage,5_1_grt,$(LANE_RESULTS)/4_cts.odb flow/glrt_lane/routing_layers.tcl,do-5_1_grt))

LANE_REPAIRED_DEF := $(LANE_LAYOUT_DIR)/$(LANE).repaired.def
LANE_TRUNK_ECO_DEF := $(LANE_LAYOUT_DIR)/$(LANE).trunk_eco.def

$(LANE_STAMPS)/5_route.sha256: $(LANE_RESULTS)/5_1_grt.odb flow/routed_repair.tcl \
  tools/hooks/routed_repair.tcl $(TRUNK_ECO_INPUTS) layout-tool FORCE
	$(call lane_stamp,$(LANE_RESULTS)/5_1_grt.odb flow/routed_repair.tcl tools/hooks/routed_repair.tcl \
	  $(TRUNK_ECO_INPUTS))

$(LANE_RESULTS)/5_route.odb: $(LANE_STAMPS)/5_route.sha256
	rm -f $@
	$(LANE_FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route.sdc
	$(call layout_def,$(LANE_RESULTS)/5_3_fillcell.odb,$(LANE_REPAIRED_DEF))
	$(PYTHON) scripts/trunk_stacks.py --lef $(KIT_LEFS) --def $(LANE_REPAIRED_DEF) --ports clk \
	  --tcl $(LANE_LAYOUT_DIR)/trunk_stacks.tcl > $(LANE_LAYOUT_DIR)/trunk_stacks.log
	rm -f $(LANE_RESULTS)/5_4_trunk_eco.odb
	TRUNK_STACKS=$(CURDIR)/$(LANE_LAYOUT_DIR)/trunk_stacks.tcl $(LANE_FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/trunk_eco.tcl RUN_LOG_NAME_STEM=5_4_trunk_eco
	@test -f $(LANE_RESULTS)/5_4_trunk_eco.odb || { echo "lane: the trunk ECO wrote no 5_4_trunk_eco.odb"; \
	  tail -5 $(LANE_LOGS)/5_4_trunk_eco.log; exit 1; }
	$(call layout_def,$(LANE_RESULTS)/5_4_trunk_eco.odb,$(LANE_TRUNK_ECO_DEF))
	$(PYTHON) scripts/trunk_repair.py --lef $(KIT_LEFS) --def $(LANE_TRUNK_ECO_DEF) --ports clk \
	  --tcl $(LANE_LAYOUT_DIR)/trunk_repair.tcl > $(LANE_LAYOUT_DIR)/trunk_repair.log
	TRUNK_REPAIR=$(CURDIR)/$(LANE_LAYOUT_DIR)/trunk_repair.tcl $(LANE_FLOW_MAKE) run \
	  RUN_SCRIPT=$(CURDIR)/flow/trunk_repair.tcl RUN_LOG_NAME_STEM=5_5_trunk_repair
	@test -f $@ || { echo "lane: the trunk repair wrote no $@"; tail -5 $(LANE_LOGS)/5_5_trunk_repair.log; exit 1; }

# Metal2 and Metal3 get packed fill in place of the platform's. The
# platform's fill left both near 31% in the routed lane, and the merged die
# under the kit's 35%, because it lays its shapes on a fixed pitch.
LANE_FILL_RULES := $(LANE_LAYOUT_DIR)/fill.json
LANE_PACKED_LAYERS := Metal2 Metal3
LANE_PACKED_FILL := $(LANE_LAYOUT_DIR)/fill_shapes.txt
LANE_KLAYOUT_TECH := $(LANE_LAYOUT_DIR)/objects/ihp-sg13g2/$(LANE)/base/klayout.lyt
LANE_FILL_INPUTS := $(LANE_RESULTS)/5_route.odb scripts/fill_rules.py scripts/fill_pack.py flow/fill_keepout.tcl

$(LANE_KLAYOUT_TECH):
	$(LANE_FLOW_MAKE) $(CURDIR)/$@

$(LANE_STAMPS)/6_final.sha256: $(LANE_FILL_INPUTS) layout-tool FORCE
	$(call lane_stamp,$(LANE_FILL_INPUTS) $(PLATFORM_FILL))

$(LANE_RESULTS)/6_final.odb: $(LANE_STAMPS)/6_final.sha256 | $(LANE_KLAYOUT_TECH)
	$(call layout_def,$(LANE_RESULTS)/5_route.odb,$(LANE_RESULTS)/5_route.def)
	$(PYTHON_EXE) scripts/fill_pack.py --def $(LANE_RESULTS)/5_route.def --lyt $(LANE_KLAYOUT_TECH) \
	  --layers $(LANE_PACKED_LAYERS) --out $(LANE_PACKED_FILL) > $(LANE_PACKED_FILL).log 2>&1 \
	  || { tail -5 $(LANE_PACKED_FILL).log; exit 1; }
	@cat $(LANE_PACKED_FILL).log
	$(PYTHON) scripts/fill_rules.py --platform $(PLATFORM_FILL) --leave-out TopMetal1 TopMetal2 --out $(LANE_FILL_RULES)
	FILL_SHAPES=$(CURDIR)/$(LANE_PACKED_FILL) $(LANE_FLOW_MAKE) USE_FILL=1 FILL_CONFIG=$(CURDIR)/$(LANE_FILL_RULES) \
	  POST_DENSITY_FILL_TCL=$(CURDIR)/flow/fill_keepout.tcl \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(LANE_FLOW_MAKE) do-gds

LANE_ROUTED_DEF := $(LANE_LAYOUT_DIR)/$(LANE).routed.def

$(LANE_ROUTED_DEF): $(LANE_RESULTS)/6_final.odb
	$(call layout_def,$<,$@)
	@test -s $(LANE_RESULTS)/6_final.def || { echo "lane: the final report wrote no 6_final.def"; exit 1; }

lane-route: $(LANE_RESULTS)/5_route.odb
	@grep -h -E "violations|Total wire length" $(LANE_LOGS)/5_2_route.log | tail -3

lane-gds: $(LANE_RESULTS)/6_final.gds $(LANE_ROUTED_DEF)

.PHONY: lane-route lane-gds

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

# Views of the routed lane for the top's flow and sign-off
# Each corner is written in a session of its own, in a variant folder that
# links the routed database and its extracted parasitics, because with several corners loaded every view
# takes the slow clock-to-output. The SDC has no driving cells, which the
# timing model would count into every arc, and no grade, which the top's
# constraints apply to the lane's arcs as to every other cell.
LANE_VIEWS_DIR := $(LANE_BUILD)/views
LANE_VIEWS_WORK := $(LANE_VIEWS_DIR)/work
LANE_VIEW_RESULTS := $(LANE_VIEWS_WORK)/results/ihp-sg13g2/$(LANE)
LANE_VIEW_SOURCE := 6_final

$(LANE_VIEWS_WORK)/views.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	grep -v -e '^ *set_driving_cell' -e '^ *source .*grade' $< > $@.new
	@if grep -q -e 'set_driving_cell' -e 'grade\.tcl' $@.new; then echo "lane views: $@ keeps a driving cell or the grade"; exit 1; fi
	mv $@.new $@

# $(1) corner, $(2) its role in the constraints, $(3) the SDC
define lane_view
$(LANE_VIEW_RESULTS)/$(1)/$(LANE)_$(1).lib: $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).odb $(3)
	@mkdir -p $$(@D)
	rm -f $$@ $$(@D)/$(LANE).lef
	ln -sf $$(abspath $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).odb) $$(@D)/$(LANE_VIEW_SOURCE).odb
	@test -s $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).spef || { echo "lane views: no $(LANE_VIEW_SOURCE).spef"; exit 1; }
	ln -sf $$(abspath $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).spef) $$(@D)/$(LANE_VIEW_SOURCE).spef
	cp $(3) $$(@D)/$(LANE_VIEW_SOURCE).sdc
	SIGNOFF_MODE=func SIGNOFF_ROLE=$(2) $$(LANE_FLOW_MAKE) WORK_HOME=$(CURDIR)/$(LANE_VIEWS_WORK) \
	  FLOW_VARIANT=$(1) CORNERS=$(1) ABSTRACT_SOURCE=$(LANE_VIEW_SOURCE) do-generate_abstract \
	  > $$(@D)/generate_abstract.log 2>&1 || { tail -20 $$(@D)/generate_abstract.log; exit 1; }
	@test -s $$@ || { echo "lane views: no $$@"; exit 1; }

$(LANE_VIEWS_DIR)/$(LANE)_$(1).lib: $(LANE_VIEW_RESULTS)/$(1)/$(LANE)_$(1).lib
	cp $$< $$@
endef
$(eval $(call lane_view,slow,slow,$(LANE_VIEWS_WORK)/views.sdc))
$(eval $(call lane_view,typ,typical,$(LANE_VIEWS_WORK)/views.sdc))
$(eval $(call lane_view,fast,fast,$(LANE_VIEWS_WORK)/views.sdc))

# laypnr's abstract gives each input's gate area on the layer that joins the
# gates to the pin, but the sign-off's check_antennas reads it on the pin's
# own layer whatever layer is named. The shipped abstract moves it there, so
# that the top's router repairs the nets into the lanes to the same measure.
$(LANE_VIEWS_DIR)/$(LANE).lef: $(LANE_VIEWS_DIR)/$(LANE)_slow.lib scripts/lane_antenna.py
	$(PYTHON) scripts/lane_antenna.py --abstract $(LANE_VIEW_RESULTS)/slow/$(LANE).lef --out $@.new
	mv $@.new $@

LANE_VIEW_FILES := $(LANE_VIEWS_DIR)/$(LANE).lef $(foreach corner,slow typ fast,$(LANE_VIEWS_DIR)/$(LANE)_$(corner).lib)

lane-views: $(LANE_VIEW_FILES)

.PHONY: lane-views

# The top's slow corner must derate a lane arc exactly once. The arc from clk
# to res_hit[0] is timed in the lane itself, ungraded, by laypnr in the slow
# view's folder, and at the top under its own constraints from the lane's slow
# view, with the same 20 fF load.
LANE_DERATE_DIR := $(LANE_VIEWS_DIR)/derate
LANE_DERATE_CASE := tests/cases/lane_derate
LANE_ARC_LOAD := 0.020
KIT_SLOW_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

$(LANE_DERATE_DIR)/lane_arc.rpt: $(LANE_VIEWS_DIR)/$(LANE)_slow.lib flow/glrt_lane/port_arc.tcl
	@mkdir -p $(@D)
	SIGNOFF_MODE=func SIGNOFF_ROLE=slow ARC_PORT='res_hit[0]' ARC_LOAD=$(LANE_ARC_LOAD) ARC_REPORT=$(CURDIR)/$@.new \
	  $(LANE_FLOW_MAKE) WORK_HOME=$(CURDIR)/$(LANE_VIEWS_WORK) FLOW_VARIANT=slow CORNERS=slow \
	  run RUN_SCRIPT=$(CURDIR)/flow/glrt_lane/port_arc.tcl RUN_LOG_NAME_STEM=port_arc > $(@D)/lane_arc.log 2>&1 \
	  || { tail -5 $(@D)/lane_arc.log; exit 1; }
	mv $@.new $@

$(LANE_DERATE_DIR)/grade_top.v: rtl/jarvis_glrt.sv rtl/glrt_lane.sv scripts/lane_grade_top.py scripts/view_ports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/lane_grade_top.py --rtl rtl/jarvis_glrt.sv --lane-rtl rtl/glrt_lane.sv --out $@

# $(1) the lane view, $(2) the log
define lane_derate_top
	GRADE_DIR=$(GRADE_DIR) DERATE_LIBERTY="$(KIT_SLOW_LIBERTY)" DERATE_VIEW=$(1) \
	  DERATE_NETLIST=$(LANE_DERATE_DIR)/grade_top.v DERATE_TOP=grade_top DERATE_SDC=$(SYNTH_SDC) \
	  DERATE_PORT='det_data[0]' DERATE_CLOCK_PIN=u_lane/clk sta -no_splash -exit scripts/lane_derate_once.tcl > $(2) 2>&1 \
	  || { tail -5 $(2); exit 1; }
endef

lane-derate-once: $(LANE_VIEWS_DIR)/$(LANE)_slow.lib $(LANE_DERATE_DIR)/lane_arc.rpt $(LANE_DERATE_DIR)/grade_top.v \
  scripts/lane_derate_once.tcl scripts/check_lane_derate.py $(GRADE_DIR)/grade.tcl
	$(call lane_derate_top,$(LANE_VIEWS_DIR)/$(LANE)_slow.lib,$(LANE_DERATE_DIR)/top.log)
	$(PYTHON) scripts/check_lane_derate.py --top-log $(LANE_DERATE_DIR)/top.log \
	  --lane-report $(LANE_DERATE_DIR)/lane_arc.rpt --grade $(GRADE_DIR)/grade.json

# Bad case: the same view with its delays scaled by the grade
check-lane-derate-case: $(LANE_VIEWS_DIR)/$(LANE)_slow.lib $(LANE_DERATE_DIR)/lane_arc.rpt \
  $(LANE_DERATE_DIR)/grade_top.v $(GRADE_DIR)/grade.tcl
	$(PYTHON) $(LANE_DERATE_CASE)/graded_view.py --view $(LANE_VIEWS_DIR)/$(LANE)_slow.lib \
	  --scale $$($(PYTHON) -c 'import json; print(json.load(open("$(GRADE_DIR)/grade.json"))["derates"]["slow"]["cell_late"])') \
	  --out $(LANE_DERATE_DIR)/graded_slow.lib
	$(call lane_derate_top,$(LANE_DERATE_DIR)/graded_slow.lib,$(LANE_DERATE_DIR)/top_case.log)
	$(call expect_failures,$(PYTHON) scripts/check_lane_derate.py --top-log $(LANE_DERATE_DIR)/top_case.log \
	  --lane-report $(LANE_DERATE_DIR)/lane_arc.rpt --grade $(GRADE_DIR)/grade.json,$(LANE_DERATE_DIR)/case.log,lane derate check,\
	  $(LANE_DERATE_CASE)/expected_failures.txt)

.PHONY: lane-derate-once check-lane-derate-case

# Router faults of the lane's route stage and the routed database's unrouted
# nets, as route-report judges the block's
LANE_ROUTE_CHECK_DIR := $(LANE_LAYOUT_DIR)/route_check

lane-route-report: $(LANE_RESULTS)/6_final.odb
	@mkdir -p $(LANE_ROUTE_CHECK_DIR)
	ROUTE_ODB=$(LANE_RESULTS)/6_final.odb $(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit tools/route/routed.tcl \
	  > $(LANE_ROUTE_CHECK_DIR)/routed.log 2>&1 || { tail -5 $(LANE_ROUTE_CHECK_DIR)/routed.log; exit 1; }
	@$(call pending_gate,lane_route,$(PYTHON) tools/route/report.py --drc $(LANE_REPORTS)/5_route_drc.rpt \
	  --drc $(LANE_REPORTS)/5_4_trunk_drc.rpt --drc $(LANE_REPORTS)/5_5_trunk_repair_drc.rpt --log $(LANE_LOGS)/5_2_route.log \
	  --log $(LANE_LOGS)/5_4_trunk_eco.log --log $(LANE_LOGS)/5_5_trunk_repair.log --logs $(LANE_LOGS) \
	  --reports $(LANE_REPORTS) --routed $(LANE_ROUTE_CHECK_DIR)/routed.log --report $(LANE_ROUTE_CHECK_DIR)/route.txt)

# The key on the route case's violations: a pending list without it fails,
# and one with it passes. The same violations beside a DRC report that can't
# be read fail with the row too.
LANE_ROUTE_CASE := tests/cases/route

check-lane-route-key-case:
	@mkdir -p $(LANE_ROUTE_CHECK_DIR)
	@$(PYTHON) tools/route/report.py --drc $(LANE_ROUTE_CASE)/drc.rpt --log $(LANE_ROUTE_CASE)/route.log \
	  --routed $(LANE_ROUTE_CASE)/routed.log > $(LANE_ROUTE_CHECK_DIR)/key_case.log; status=$$?; \
	  if [ $$status != 1 ]; then echo "lane route key: the route case gave status $$status, not violations"; exit 1; fi; \
	  if $(call pending_miss,lane_route,$(LANE_ROUTE_CASE)/pending_without_lane); then \
	    echo "lane route key: violations pass without a lane_route row"; exit 1; fi; \
	  $(call pending_miss,lane_route,$(LANE_ROUTE_CASE)/pending_with_lane) \
	    || { echo "lane route key: violations fail with a lane_route row"; exit 1; }
	@echo "lane route key: violations fail without a lane_route row and pass with one"
	$(call expect_gate,failed,lane route gate (unreadable report),$(call pending_gate,lane_route,\
	  $(PYTHON) tools/route/report.py --drc $(LANE_ROUTE_CASE)/drc.rpt --drc $(LANE_ROUTE_CASE)/unreadable.rpt \
	  --log $(LANE_ROUTE_CASE)/route.log --routed $(LANE_ROUTE_CASE)/routed.log,$(LANE_ROUTE_CASE)/pending_with_lane),\
	  $(LANE_ROUTE_CHECK_DIR)/key_gate_unreadable.log,lane_route: status 2 is not a measured miss)

.PHONY: lane-route-report check-lane-route-key-case
