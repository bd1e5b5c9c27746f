# Jarvis-GLRT build
#   make ci          everything that CI runs, from the unit tests and the bench to the placed design's checks
#   make place       synthesis and layout to a placed, scan-stitched and repaired design
# Every stage is redone only when the content of its inputs changes.

BUILD ?= build
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/jarvis_glrt.toml

include tools/synth.mk
include tools/layout.mk
include tools/views.mk
include tools/equiv.mk
include tools/route.mk
include tools/flat.mk
include tools/l4.mk
include tools/lane.mk
include tools/derivative.mk
include tools/hold.mk
include tools/l4_views.mk
include tools/equiv_levels.mk

PLACED_DEF := $(LAYOUT_DIR)/jarvis_glrt.placed.def
FLOORPLAN_DEF := $(LAYOUT_DIR)/jarvis_glrt.floorplan.def
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# Layout stages
floorplan: $(FLOORPLAN_DEF)

place: $(PLACED_DEF)

route: $(LAYOUT_RESULTS)/6_final.odb

gds: $(LAYOUT_RESULTS)/6_final.gds

# Pictures of the placed design
PICTURE_DIR := $(LAYOUT_DIR)/pictures

$(PICTURE_DIR)/placed.png: $(PLACED_DEF) scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_DEF=$< PICTURE_WIDTH=1200 \
	  PICTURE_LAYOUT=$@ openroad -no_splash -exit scripts/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -5 $(@D)/picture.log; exit 1; }

$(PICTURE_DIR)/density.png: $(PLACED_DEF) scripts/density_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/density_map.py --lef $(KIT_LEFS) --def $< --png $@ --report $(@D)/density.txt

# Picture of the routed design, from its GDS
$(PICTURE_DIR)/routed.png: $(LAYOUT_RESULTS)/6_final.gds scripts/gds_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  --png $@ --width 1600 --hide TopMetal1 TopMetal2

picture: $(PICTURE_DIR)/placed.png $(PICTURE_DIR)/density.png $(PICTURE_DIR)/routed.png

# Picture of the placed lane with its Metal4 and Metal5 grid
LANE_PICTURE := $(LANE_BUILD)/pictures/placed.png

$(LANE_PICTURE): $(LANE_PLACED_DEF) scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_DEF=$< PICTURE_WIDTH=1200 \
	  PICTURE_HIDDEN_LAYERS="Metal1 Metal2 Metal3" PICTURE_LAYOUT=$@ \
	  openroad -no_splash -exit scripts/picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }

# Eight colours keep the committed copy (runs/lane_placement.png) near 100 kB
$(LANE_BUILD)/pictures/placed_8.png: $(LANE_PICTURE)
	convert $< -colors 8 $@

lane-picture: $(LANE_PICTURE) $(LANE_BUILD)/pictures/placed_8.png

# The lane's views checked as the block's are: the abstract and the GDS
# against the lane's pin plan, the three Liberty files against its ports
LANE_VIEW_CHECKS := $(LANE_BUILD)/views/checks

lane-view-checks: $(LANE_VIEW_FILES) $(LANE_RESULTS)/6_final.gds $(LANE_ROUTED_DEF)
	@mkdir -p $(LANE_VIEW_CHECKS)
	$(PYTHON_EXE) scripts/check_view_gds.py --gds $(LANE_RESULTS)/6_final.gds --rtl rtl/glrt_lane.sv --layers $(VIEW_LYP) \
	  --def $(LANE_RESULTS)/6_final.def --cell glrt_lane --plan lane --report $(LANE_VIEW_CHECKS)/gds.txt
	$(PYTHON) scripts/check_view_lef.py --lef $(LANE_BUILD)/views/glrt_lane.lef --rtl rtl/glrt_lane.sv \
	  --def $(LANE_RESULTS)/6_final.def --cell glrt_lane --plan lane --routed $(LANE_ROUTED_DEF) --kit-lef $(KIT_LEFS) \
	  --report $(LANE_VIEW_CHECKS)/lef.txt
	$(PYTHON) scripts/check_view_liberty.py --slow $(LANE_BUILD)/views/glrt_lane_slow.lib \
	  --typical $(LANE_BUILD)/views/glrt_lane_typ.lib --fast $(LANE_BUILD)/views/glrt_lane_fast.lib \
	  --rtl rtl/glrt_lane.sv --cell glrt_lane --report $(LANE_VIEW_CHECKS)/liberty.txt

# Routed lane from its GDS, without the fill
$(LANE_BUILD)/pictures/routed.png: $(LANE_RESULTS)/6_final.gds scripts/gds_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  --png $@ --width 1600

lane-routed-picture: $(LANE_BUILD)/pictures/routed.png

# The longest bus between the top and a lane, register to register at the
# slow corner, for the lane's port budgets
LANE_BUS_LENGTH_UM := 1920
LANE_BUS_SEGMENTS := 4

lane-bus-estimate: $(GRADE_DIR)/grade.tcl scripts/lane_bus_estimate.tcl
	@mkdir -p $(LANE_BUILD)
	BUS_LIBERTY=$(CELL_LIBERTY)_slow_1p08V_125C.lib BUS_GRADE=$(GRADE_DIR)/grade.tcl BUS_LENGTH_UM=$(LANE_BUS_LENGTH_UM) \
	  BUS_SEGMENTS=$(LANE_BUS_SEGMENTS) BUS_NETLIST=$(LANE_BUILD)/bus_estimate.v \
	  sta -no_splash -exit scripts/lane_bus_estimate.tcl > $(LANE_BUILD)/bus_estimate.txt 2>&1 \
	  || { tail -5 $(LANE_BUILD)/bus_estimate.txt; exit 1; }
	@grep -E "bus_estimate|data arrival time|library setup time|\^ launch/Q" $(LANE_BUILD)/bus_estimate.txt | sort -u

# Floorplan and scan targets of the placed design. The check must first
# reject a floorplan that breaks them, with each expected failure.
FLOORPLAN_CASE := tests/cases/floorplan

check-bad-case:
	@mkdir -p $(LAYOUT_DIR)
	@if $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --lef $(KIT_LEFS) \
	  --netlist $(FLOORPLAN_CASE)/bad.v --floorplan $(FLOORPLAN_CASE)/bad.def --placed $(FLOORPLAN_CASE)/bad.def \
	  > $(LAYOUT_DIR)/bad_case.txt; then echo "check_floorplan passed $(FLOORPLAN_CASE)/bad.def"; exit 1; fi
	@while IFS= read -r line; do grep -qF -- "$$line" $(LAYOUT_DIR)/bad_case.txt \
	  || { echo "check_floorplan missed: $$line"; exit 1; }; done < $(FLOORPLAN_CASE)/expected_failures.txt
	@echo "check_floorplan rejects $(FLOORPLAN_CASE)/bad.def with every expected failure"

check: check-bad-case $(FLOORPLAN_DEF) $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --lef $(KIT_LEFS) \
	  --netlist $(SYNTH_DIR)/jarvis_glrt.synth.v \
	  --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF)

# The same check on the routed design
ROUTED_DEF := $(LAYOUT_RESULTS)/6_final.def

check-routed: $(LAYOUT_RESULTS)/6_final.odb $(FLOORPLAN_DEF)
	$(PYTHON) scripts/check_floorplan.py --config flow/config.mk --lef $(KIT_LEFS) \
	  --netlist $(SYNTH_DIR)/jarvis_glrt.synth.v \
	  --floorplan $(FLOORPLAN_DEF) --placed $(ROUTED_DEF)

# A check of our own ends with 1 only after it has measured and found a miss,
# which passes here while signoff/pending lists it under the check's key. Any
# other failure, such as an input that could not be read, fails with or
# without a row.
# $(1) key, $(2) pending list in place of signoff/pending
define pending_miss
{ grep -q "^$(1) " $(or $(strip $(2)),signoff/pending) \
  && echo "$(1): the miss is listed in $(or $(strip $(2)),signoff/pending)"; }
endef

# $(1) key, $(2) command, $(3) pending list in place of signoff/pending
define pending_gate
status=0; $(2) || status=$$?; \
if [ $$status = 1 ]; then $(call pending_miss,$(1),$(3)) \
  || { echo "$(1): missed, and $(or $(strip $(3)),signoff/pending) lists no $(1) row"; exit 1; }; \
elif [ $$status != 0 ]; then echo "$(1): status $$status is not a measured miss and no row passes it"; exit 1; fi
endef

# A gate on its case must end as $(1) (passed or failed) and print $(5)
# $(2) name, $(3) the gate, $(4) log
define expect_gate
	@if ( $(3) ) > $(4) 2>&1; then end=passed; else end=failed; fi; \
	if [ $$end != $(1) ] || ! grep -qF -- "$(strip $(5))" $(4); then \
	  cat $(4); echo "$(strip $(2)) $$end and should have $(1) with: $(strip $(5))"; exit 1; fi
	@echo "$(strip $(2)) $(1) with: $(strip $(5))"
endef

PENDING_CASE := tests/cases/pending/pending

# Clock trunk and skew of the routed design
CLOCK_DIR := $(BUILD)/clock
CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
LIBERTY_slow := $(CELL_LIBERTY)_slow_1p08V_125C.lib $(SRAM_LIBERTY)_slow_1p08V_125C.lib
LIBERTY_typical := $(CELL_LIBERTY)_typ_1p20V_25C.lib $(SRAM_LIBERTY)_typ_1p20V_25C.lib
LIBERTY_fast := $(CELL_LIBERTY)_fast_1p32V_m40C.lib $(SRAM_LIBERTY)_fast_1p32V_m55C.lib

trunk: $(LAYOUT_RESULTS)/6_final.odb
	@mkdir -p $(CLOCK_DIR)
	@$(call pending_gate,trunk,$(PYTHON) scripts/trunk_report.py --lef $(KIT_LEFS) --def $(ROUTED_DEF) \
	  --report $(CLOCK_DIR)/trunk.txt)

# One corner a session, with the design's constraints in mode func
skew-%: $(LAYOUT_RESULTS)/6_final.odb
	@mkdir -p $(CLOCK_DIR)
	SDC_MODE=func SDC_ROLE=$* SKEW_CORNER=$* SKEW_LIBERTY="$(LIBERTY_$*)" \
	  SKEW_NETLIST=$(LAYOUT_RESULTS)/6_final.v SKEW_TOP=jarvis_glrt SKEW_SDC=$(SYNTH_SDC) \
	  SKEW_SPEF=$(LAYOUT_RESULTS)/6_final.spef SKEW_MACROS=12 \
	  SKEW_REPORT=$(CLOCK_DIR)/skew_$*.txt SKEW_PINS=$(CLOCK_DIR)/skew_$*.pins \
	  sta -no_splash -exit scripts/clock_skew.tcl > $(CLOCK_DIR)/skew_$*.log 2>&1 \
	  || { tail -5 $(CLOCK_DIR)/skew_$*.log; exit 1; }
	@grep '^skew' $(CLOCK_DIR)/skew_$*.log

skew: skew-slow skew-typical skew-fast

# The trunk, skew and view checks must first reject their bad cases
define expect_failures
	@if $(1) > $(2); then echo "$(3) passed its bad case"; exit 1; fi
	@while IFS= read -r line; do grep -qF -- "$$line" $(2) \
	  || { echo "$(3) missed: $$line"; exit 1; }; done < $(4)
	@echo "$(3) rejects its bad case with every expected failure"
endef

# The gate passes the case's measured miss on its row and fails on a DEF that
# is not there or a report that cannot be written, row or not
TRUNK_GATE = $(call pending_gate,trunk,$(PYTHON) scripts/trunk_report.py --lef $(KIT_LEFS) --def $(1) --report $(2),$(PENDING_CASE))

check-trunk-case:
	@mkdir -p $(CLOCK_DIR)
	$(call expect_failures,$(PYTHON) scripts/trunk_report.py --lef $(KIT_LEFS) --def tests/cases/trunk/bad.def \
	  --report $(CLOCK_DIR)/trunk_case.txt,$(CLOCK_DIR)/trunk_case.log,trunk_report,tests/cases/trunk/expected_failures.txt)
	$(call expect_gate,passed,trunk gate (listed miss),$(call TRUNK_GATE,tests/cases/trunk/bad.def,$(CLOCK_DIR)/trunk_case.txt),\
	  $(CLOCK_DIR)/trunk_gate_miss.log,trunk: the miss is listed)
	$(call expect_gate,failed,trunk gate (missing DEF),$(call TRUNK_GATE,tests/cases/trunk/absent.def,\
	  $(CLOCK_DIR)/trunk_case.txt),$(CLOCK_DIR)/trunk_gate_missing.log,trunk: status 2 is not a measured miss)
	$(call expect_gate,failed,trunk gate (report not written),$(call TRUNK_GATE,tests/cases/trunk/bad.def,\
	  $(CLOCK_DIR)/trunk_case.log/trunk.txt),$(CLOCK_DIR)/trunk_gate_report.log,trunk: status 2 is not a measured miss)
	$(call expect_failures,$(PYTHON) scripts/trunk_report.py --lef $(KIT_LEFS) tests/cases/trunk_block/lane.lef \
	  --def tests/cases/trunk_block/bad.def --ports clk --report $(CLOCK_DIR)/trunk_block_case.txt,\
	  $(CLOCK_DIR)/trunk_block_case.log,trunk_report (lane clock pin),tests/cases/trunk_block/expected_failures.txt)
	$(call expect_failures,$(PYTHON) scripts/derivative_levels.py trunk --lane tests/cases/trunk_block/lane_trunk.txt \
	  --top tests/cases/trunk_block/top_trunk.txt --report $(CLOCK_DIR)/trunk_levels_case.txt,\
	  $(CLOCK_DIR)/trunk_levels_case.log,trunk levels (lane clock pins),tests/cases/trunk_block/expected_levels.txt)

# Two layouts that differ only in routing, and one with a cell moved by a site
COMPARE_CASE := tests/cases/def_compare
COMPARE_DIR := $(BUILD)/compare

check-compare-case:
	@mkdir -p $(COMPARE_DIR)
	@$(PYTHON) scripts/compare_def.py --base $(COMPARE_CASE)/base.def --new $(COMPARE_CASE)/reroute.def \
	  > $(COMPARE_DIR)/reroute_case.log \
	  || { cat $(COMPARE_DIR)/reroute_case.log; echo "compare_def failed its rerouted case"; exit 1; }
	@echo "compare_def passes its rerouted case"
	$(call expect_failures,$(PYTHON) scripts/compare_def.py --base $(COMPARE_CASE)/base.def \
	  --new $(COMPARE_CASE)/moved.def,$(COMPARE_DIR)/moved_case.log,compare_def,$(COMPARE_CASE)/expected_failures.txt)
	@$(PYTHON) scripts/compare_def.py --fill --base $(COMPARE_CASE)/base.def --new $(COMPARE_CASE)/fill.def \
	  > $(COMPARE_DIR)/fill_case.log \
	  || { cat $(COMPARE_DIR)/fill_case.log; echo "compare_def failed its fill case"; exit 1; }
	@echo "compare_def passes its fill case"
	$(call expect_failures,$(PYTHON) scripts/compare_def.py --fill --base $(COMPARE_CASE)/base.def \
	  --new $(COMPARE_CASE)/reroute.def,$(COMPARE_DIR)/reroute_fill_case.log,compare_def --fill,\
	  $(COMPARE_CASE)/expected_fill_failures.txt)

# The trunk ECO and its repair change wires and vias only, and the fill adds
# fill only: the route before the ECO against the route after the repair,
# and that against the final DEF
ROUTE_DEF := $(LAYOUT_DIR)/jarvis_glrt.route.def

$(ROUTE_DEF): $(LAYOUT_RESULTS)/5_route.odb
	$(call layout_def,$<,$@)

compare-eco: $(LAYOUT_RESULTS)/6_final.odb $(ROUTE_DEF)
	@mkdir -p $(COMPARE_DIR)
	$(PYTHON) scripts/compare_def.py --base $(REPAIRED_DEF) --new $(ROUTE_DEF) --report $(COMPARE_DIR)/eco.txt \
	  > $(COMPARE_DIR)/eco.log || { tail -20 $(COMPARE_DIR)/eco.log; exit 1; }
	@tail -1 $(COMPARE_DIR)/eco.log
	$(PYTHON) scripts/compare_def.py --fill --base $(ROUTE_DEF) --new $(ROUTED_DEF) --report $(COMPARE_DIR)/fill.txt \
	  > $(COMPARE_DIR)/fill.log || { tail -20 $(COMPARE_DIR)/fill.log; exit 1; }
	@tail -1 $(COMPARE_DIR)/fill.log

# What metal fill does to timing. The flow's extraction reads the fill and
# the sign-off's does not, so the clock skew is taken from the flow's
# extraction before and after fill, and slack from the sign-off's own
# extraction with every fill shape turned into VSS wiring.
FILL_TIMING := $(BUILD)/fill_timing
NOFILL_SPEF := $(FILL_TIMING)/nofill.spef

$(NOFILL_SPEF): $(LAYOUT_RESULTS)/6_final.odb flow/extract_nofill.tcl
	@mkdir -p $(@D)
	NOFILL_SPEF=$(CURDIR)/$@ $(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/extract_nofill.tcl \
	  RUN_LOG_NAME_STEM=extract_nofill > $(FILL_TIMING)/extract_nofill.log 2>&1 \
	  || { tail -5 $(FILL_TIMING)/extract_nofill.log; exit 1; }
	@test -s $@ || { echo "fill timing: no $@"; exit 1; }

nofill-skew-%: $(NOFILL_SPEF)
	SDC_MODE=func SDC_ROLE=$* SKEW_CORNER=$* SKEW_LIBERTY="$(LIBERTY_$*)" \
	  SKEW_NETLIST=$(LAYOUT_RESULTS)/6_final.v SKEW_TOP=jarvis_glrt SKEW_SDC=$(SYNTH_SDC) \
	  SKEW_SPEF=$(NOFILL_SPEF) SKEW_MACROS=12 \
	  SKEW_REPORT=$(FILL_TIMING)/skew_$*.txt SKEW_PINS=$(FILL_TIMING)/skew_$*.pins \
	  sta -no_splash -exit scripts/clock_skew.tcl > $(FILL_TIMING)/skew_$*.log 2>&1 \
	  || { tail -5 $(FILL_TIMING)/skew_$*.log; exit 1; }
	@grep '^skew' $(FILL_TIMING)/skew_$*.log

fill-timing: $(LAYOUT_RESULTS)/6_final.odb flow/fill_as_metal.tcl
	@mkdir -p $(FILL_TIMING)/results
	FILL_LEFS="$(KIT_LEFS)" FILL_DEF=$(ROUTED_DEF) FILL_METAL_DEF=$(FILL_TIMING)/results/6_final.def \
	  openroad -no_splash -exit flow/fill_as_metal.tcl > $(FILL_TIMING)/fill_as_metal.log 2>&1 \
	  || { tail -5 $(FILL_TIMING)/fill_as_metal.log; exit 1; }
	@grep '^fill_as_metal' $(FILL_TIMING)/fill_as_metal.log
	for kind in gds spef v sdc odb; do ln -sf $(abspath $(LAYOUT_RESULTS))/6_final.$$kind $(FILL_TIMING)/results/; done
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack -D results=$(FILL_TIMING)/results --out $(BUILD)/signoff-fill-metal
	$(MAKE) --no-print-directory -j3 nofill-skew-slow nofill-skew-typical nofill-skew-fast

check-skew-case:
	@mkdir -p $(CLOCK_DIR)
	$(call expect_failures,SKEW_CORNER=slow SKEW_LIBERTY="$(LIBERTY_slow)" SKEW_NETLIST=tests/cases/skew/bad.v \
	  SKEW_TOP=skew_case SKEW_SDC=tests/cases/skew/bad.sdc SKEW_MACROS=1 SKEW_REPORT=$(CLOCK_DIR)/skew_case.txt \
	  SKEW_PINS=$(CLOCK_DIR)/skew_case.pins sta -no_splash -exit scripts/clock_skew.tcl,$(CLOCK_DIR)/skew_case.log,clock_skew,\
	  tests/cases/skew/expected_failures.txt)

# Hand-off views
# The layout tool writes the timing models, the abstract and the netlists
# (tools/views.mk). The slow model is then derated to the grade, and each
# view is checked by a script of its own.
VIEW_CHECKS := $(VIEWS_DIR)/checks
VIEW_RTL := rtl/jarvis_glrt.sv
VIEW_LYP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp
STDCELL_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

FINAL_FILES := $(foreach kind,odb def gds spef v,$(LAYOUT_RESULTS)/6_final.$(kind))

$(VIEW_FINAL): FORCE
	@mkdir -p $(@D)
	@for file in $(FINAL_FILES); do test -s $$file || { echo "views: no $$file"; exit 1; }; done
	@sha256sum $(FINAL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/jarvis_glrt_typ.lib: $(VIEW_MODEL_typ)
	cp $< $@

$(VIEWS_DIR)/jarvis_glrt_fast.lib: $(VIEW_MODEL_fast)
	cp $< $@

$(VIEWS_DIR)/jarvis_glrt.gds: $(VIEW_FINAL)
	cp $(LAYOUT_RESULTS)/6_final.gds $@

$(VIEWS_DIR)/jarvis_glrt.spef: $(VIEW_FINAL)
	cp $(LAYOUT_RESULTS)/6_final.spef $@

$(VIEWS_DIR)/jarvis_glrt.sdc: $(VIEW_FINAL) scripts/write_sdc.tcl $(SYNTH_SDC) $(GRADE_DIR)/grade.tcl
	@mkdir -p $(@D)
	VIEW_LIBERTY="$(LIBERTY_slow)" VIEW_NETLIST=$(LAYOUT_RESULTS)/6_final.v VIEW_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	  VIEW_SDC=$(SYNTH_SDC) VIEW_OUT=$@ sta -no_splash -exit scripts/write_sdc.tcl > $(VIEWS_DIR)/write_sdc.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/write_sdc.log; rm -f $@; exit 1; }
	@grep '^write_sdc' $(VIEWS_DIR)/write_sdc.log
	@test -s $@ || { echo "views: no $@"; exit 1; }

# Port arcs of the routed block at the slow corner under the grade. The
# sweeps move the clock slew, the data slew and the output load one at a time
# from the constraints' own point (ideal input slew, 20 fF) over the model's
# index range, and the check point moves all three at once.
ARCS_SLEWS := 0 0.00937 0.0186 0.0375 0.0966 0.174 0.3294 0.6
ARCS_LOADS := 0.05 0.1 0.2 0.35 0.6 0.9 1.2
ARCS_POINTS_clock := $(foreach slew,$(wordlist 1,4,$(ARCS_SLEWS)),$(slew),0,0.020,all)
ARCS_POINTS_clock_high := $(foreach slew,$(wordlist 5,8,$(ARCS_SLEWS)),$(slew),0,0.020,all)
ARCS_POINTS_data := $(foreach slew,$(wordlist 2,4,$(ARCS_SLEWS)),0,$(slew),0.020,inputs)
ARCS_POINTS_data_high := $(foreach slew,$(wordlist 5,8,$(ARCS_SLEWS)),0,$(slew),0.020,inputs)
ARCS_POINTS_load := $(foreach load,0 $(ARCS_LOADS),0,0,$(load),outputs)
ARCS_POINTS_check := 0.2,0.2,0.1,all
ARCS_ROUTED = ARCS_LIBERTY="$(LIBERTY_slow)" ARCS_NETLIST=$(LAYOUT_RESULTS)/6_final.v ARCS_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
  ARCS_SDC=$(VIEWS_WORK)/views.sdc ARCS_ROLE=slow

# The sweeps run side by side, the slews' in two halves each
$(VIEW_CHECKS)/arcs_sweep.txt: $(VIEW_FINAL) $(VIEWS_WORK)/views.sdc scripts/view_arcs.tcl $(GRADE_DIR)/grade.tcl
	@mkdir -p $(@D)
	@pids=""; for part in clock clock_high data data_high load; do \
	  case $$part in clock) points="$(ARCS_POINTS_clock)";; clock_high) points="$(ARCS_POINTS_clock_high)";; \
	    data) points="$(ARCS_POINTS_data)";; data_high) points="$(ARCS_POINTS_data_high)";; \
	    load) points="$(ARCS_POINTS_load)";; esac; \
	  $(ARCS_ROUTED) ARCS_POINTS="$$points" ARCS_OUT=$@.$$part sta -no_splash -exit scripts/view_arcs.tcl \
	    > $(VIEW_CHECKS)/arcs_sweep_$$part.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h '^view_arcs:' $(VIEW_CHECKS)/arcs_sweep_*.log; \
	if [ $$status != 0 ]; then tail -n 5 $(VIEW_CHECKS)/arcs_sweep_*.log; exit 1; fi
	{ cat $@.clock; for part in clock_high data data_high load; do tail -n +2 $@.$$part; done; } > $@.new
	rm -f $@.clock $@.clock_high $@.data $@.data_high $@.load
	mv $@.new $@

$(VIEW_CHECKS)/arcs_check.txt: $(VIEW_FINAL) $(VIEWS_WORK)/views.sdc scripts/view_arcs.tcl $(GRADE_DIR)/grade.tcl
	@mkdir -p $(@D)
	$(ARCS_ROUTED) ARCS_POINTS="$(ARCS_POINTS_check)" ARCS_OUT=$@.new \
	  sta -no_splash -exit scripts/view_arcs.tcl > $(VIEW_CHECKS)/arcs_check.log 2>&1 \
	  || { tail -5 $(VIEW_CHECKS)/arcs_check.log; exit 1; }
	@grep '^view_arcs:' $(VIEW_CHECKS)/arcs_check.log
	mv $@.new $@

# The layout tool leaves the grade's derates out of its clock-to-output and
# latency arcs, and its output tables slope unlike the block's own timing, so
# the slow model takes its port arcs from the sweeps
$(VIEWS_DIR)/jarvis_glrt_slow.lib: $(VIEW_MODEL_slow) $(VIEW_CHECKS)/arcs_sweep.txt scripts/derate_view.py
	$(PYTHON) scripts/derate_view.py --model $(VIEW_MODEL_slow) --arcs $(VIEW_CHECKS)/arcs_sweep.txt \
	  --sweep $(VIEW_CHECKS)/arcs_sweep.txt --grade $(GRADE_DIR)/grade.json --load 0.020 --out $@.new \
	  --report $(VIEW_CHECKS)/derate.txt
	mv $@.new $@

# The slow view timed alone, as the chip reads it, under the chip's SDC
# without its driving cells. The view carries the grade already, so the chip
# keeps its derates off the block, and so does this run.
$(VIEW_CHECKS)/view_top.v: $(VIEW_RTL) scripts/view_wrapper.py scripts/view_ports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/view_wrapper.py --rtl $(VIEW_RTL) --out $@

$(VIEW_CHECKS)/arcs_view.txt: $(VIEWS_DIR)/jarvis_glrt_slow.lib $(VIEW_CHECKS)/view_top.v $(VIEWS_DIR)/jarvis_glrt.sdc \
  scripts/view_arcs.tcl
	grep -v '^ *set_driving_cell' $(VIEWS_DIR)/jarvis_glrt.sdc > $(VIEW_CHECKS)/view_top.sdc
	ARCS_LIBERTY=$(VIEWS_DIR)/jarvis_glrt_slow.lib ARCS_NETLIST=$(VIEW_CHECKS)/view_top.v ARCS_TOP=view_top \
	  ARCS_SPEF=none ARCS_SDC=$(VIEW_CHECKS)/view_top.sdc ARCS_ROLE=slow ARCS_DERATES=none ARCS_EDGES=both \
	  ARCS_POINTS="0,0,0.020,all $(ARCS_POINTS_check)" ARCS_OUT=$@.new \
	  sta -no_splash -exit scripts/view_arcs.tcl > $(VIEW_CHECKS)/arcs_view.log 2>&1 \
	  || { tail -5 $(VIEW_CHECKS)/arcs_view.log; exit 1; }
	@grep '^view_arcs:' $(VIEW_CHECKS)/arcs_view.log
	mv $@.new $@

VIEW_FILES := $(VIEWS_DIR)/jarvis_glrt.gds $(VIEWS_DIR)/jarvis_glrt.lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/jarvis_glrt_$(corner).lib) \
  $(VIEWS_DIR)/jarvis_glrt.v $(VIEWS_DIR)/jarvis_glrt_physical.v $(VIEWS_DIR)/jarvis_glrt.spef $(VIEWS_DIR)/jarvis_glrt.sdc

# Checks of the views
view-checks: $(VIEW_FILES) $(VIEW_CHECKS)/arcs_sweep.txt $(VIEW_CHECKS)/arcs_check.txt $(VIEW_CHECKS)/arcs_view.txt
	@mkdir -p $(VIEW_CHECKS)
	$(PYTHON_EXE) scripts/check_view_gds.py --gds $(VIEWS_DIR)/jarvis_glrt.gds --rtl $(VIEW_RTL) --layers $(VIEW_LYP) \
	  --def $(LAYOUT_RESULTS)/6_final.def --report $(VIEW_CHECKS)/gds.txt
	$(PYTHON) scripts/check_view_lef.py --lef $(VIEWS_DIR)/jarvis_glrt.lef --rtl $(VIEW_RTL) \
	  --def $(LAYOUT_RESULTS)/6_final.def --report $(VIEW_CHECKS)/lef.txt
	$(PYTHON) scripts/check_view_liberty.py --slow $(VIEWS_DIR)/jarvis_glrt_slow.lib \
	  --typical $(VIEWS_DIR)/jarvis_glrt_typ.lib --fast $(VIEWS_DIR)/jarvis_glrt_fast.lib --rtl $(VIEW_RTL) \
	  --report $(VIEW_CHECKS)/liberty.txt
	@$(call pending_gate,views,$(PYTHON) scripts/check_view_arcs.py --liberty $(VIEWS_DIR)/jarvis_glrt_slow.lib \
	  --model-arcs $(VIEW_CHECKS)/arcs_view.txt --arcs $(VIEW_CHECKS)/arcs_sweep.txt --slew 0 --load 0.020 \
	  --report $(VIEW_CHECKS)/arcs_anchor_check.txt)
	@$(call pending_gate,views,$(PYTHON) scripts/check_view_arcs.py --liberty $(VIEWS_DIR)/jarvis_glrt_slow.lib \
	  --model-arcs $(VIEW_CHECKS)/arcs_view.txt --arcs $(VIEW_CHECKS)/arcs_check.txt --slew 0.2 --load 0.1 \
	  --report $(VIEW_CHECKS)/arcs_check_check.txt)
	$(PYTHON) scripts/check_view_netlist.py --logical $(VIEWS_DIR)/jarvis_glrt.v \
	  --physical $(VIEWS_DIR)/jarvis_glrt_physical.v --rtl $(VIEW_RTL) --lef $(STDCELL_LEF) --report $(VIEW_CHECKS)/netlist.txt
	$(PYTHON) scripts/check_view_spef.py --spef $(VIEWS_DIR)/jarvis_glrt.spef --rtl $(VIEW_RTL) \
	  --report $(VIEW_CHECKS)/spef.txt
	$(PYTHON) scripts/check_view_sdc.py --sdc $(VIEWS_DIR)/jarvis_glrt.sdc --rtl $(VIEW_RTL) --report $(VIEW_CHECKS)/sdc.txt

views: view-checks

# Hand-off views of release 2.0, the four-lane top
# The layout tool writes the top's timing models and abstract and both levels'
# netlists (tools/l4_views.mk). The slow model takes its port arcs from the
# top's own timing under the grade, with the lanes inside timed through their
# views and derated once, as the top's sign-off times them. The lane's own
# views ship beside the top's, ungraded, for a tool that reads the hierarchy.
L4_VIEW_CHECKS := $(L4_VIEWS_DIR)/checks
L4_VIEW_RTL := rtl/jarvis_glrt_l4.sv
L4_FINAL_FILES := $(foreach kind,odb def gds spef v,$(L4_RESULTS)/6_final.$(kind) $(LANE_RESULTS)/6_final.$(kind))
L4_VIEWS_LANE := $(L4_VIEWS_DIR)/lane

$(L4_VIEW_FINAL): $(L4_RESULTS)/6_final.gds $(LANE_VIEW_FILES) FORCE
	@mkdir -p $(@D)
	@for file in $(L4_FINAL_FILES); do test -s $$file || { echo "l4 views: no $$file"; exit 1; }; done
	@sha256sum $(L4_FINAL_FILES) $(LANE_VIEW_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(L4_VIEWS_DIR)/jarvis_glrt_l4.gds: $(L4_VIEW_FINAL)
	cp $(L4_RESULTS)/6_final.gds $@

$(L4_VIEWS_DIR)/jarvis_glrt_l4.spef: $(L4_VIEW_FINAL)
	cp $(L4_RESULTS)/6_final.spef $@

$(L4_VIEWS_DIR)/glrt_lane.spef: $(L4_VIEW_FINAL)
	cp $(LANE_RESULTS)/6_final.spef $@

$(L4_VIEWS_DIR)/grade.tcl: $(GRADE_DIR)/grade.tcl
	@mkdir -p $(@D)
	cp $< $@

# The trunk over both levels, as the derivative's measures report it
$(L4_VIEWS_DIR)/trunk.txt: $(L4_VIEW_FINAL)
	$(MAKE) --no-print-directory derivative-trunk
	cat $(DERIVATIVE_TRUNK)/levels.txt $(DERIVATIVE_TRUNK)/top.txt $(DERIVATIVE_TRUNK)/lane.txt > $@.new
	mv $@.new $@

# Abstract with each input's gate area on its pin's layer, as the lane's
$(L4_VIEWS_DIR)/jarvis_glrt_l4.lef: $(L4_VIEW_MODEL_slow) scripts/lane_antenna.py
	$(PYTHON) scripts/lane_antenna.py --abstract $(L4_VIEW_ABSTRACT) --out $@.new
	mv $@.new $@

L4_VIEW_LIBERTY_slow = $(LIBERTY_slow) $(LANE_LIB_slow)
L4_VIEW_LIBERTY_typical = $(LIBERTY_typical) $(LANE_LIB_typ)
L4_VIEW_LIBERTY_fast = $(LIBERTY_fast) $(LANE_LIB_fast)

$(L4_VIEWS_DIR)/jarvis_glrt_l4.sdc: $(L4_VIEW_FINAL) scripts/write_sdc.tcl $(SYNTH_SDC) $(GRADE_DIR)/grade.tcl
	@mkdir -p $(@D)
	VIEW_LIBERTY="$(L4_VIEW_LIBERTY_slow)" VIEW_NETLIST=$(L4_RESULTS)/6_final.v VIEW_SPEF=$(L4_RESULTS)/6_final.spef \
	  VIEW_TOP=jarvis_glrt_l4 VIEW_SDC=$(SYNTH_SDC) VIEW_OUT=$@ sta -no_splash -exit scripts/write_sdc.tcl \
	  > $(L4_VIEWS_DIR)/write_sdc.log 2>&1 || { tail -5 $(L4_VIEWS_DIR)/write_sdc.log; rm -f $@; exit 1; }
	@grep '^write_sdc' $(L4_VIEWS_DIR)/write_sdc.log
	@test -s $@ || { echo "l4 views: no $@"; exit 1; }

# Lane views beside the top's
$(L4_VIEWS_LANE)/glrt_lane.gds: $(L4_VIEW_FINAL)
	@mkdir -p $(@D)
	cp $(LANE_RESULTS)/6_final.gds $@

$(L4_VIEWS_LANE)/%: $(LANE_VIEWS)/% $(L4_VIEW_FINAL)
	@mkdir -p $(@D)
	cp $< $@

# Port arcs of the routed top at each corner over the same grid as the
# block's: the sweeps move the clock slew, the data slew and the output load
# one at a time from the constraints' own point, and the check point moves all
# three. The slow corner is timed under the grade and the others without
# derates, as their views are written. Both data edges are timed, so that
# each edge's table comes from its own paths. Each view is then timed alone
# in a wrapper under the same constraints.
L4_ARCS := $(L4_VIEW_CHECKS)/arcs
L4_ARCS_JOBS ?= 6
L4_ARCS_SWEEPS := clock clock_high data data_high load
L4_ARCS_ROLE_slow := slow
L4_ARCS_ROLE_typ := typical
L4_ARCS_ROLE_fast := fast
L4_ARCS_DERATES_slow := grade
L4_ARCS_DERATES_typ := none
L4_ARCS_DERATES_fast := none

$(L4_ARCS)/view_top.v: $(L4_VIEW_RTL) scripts/view_wrapper.py scripts/view_ports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/view_wrapper.py --rtl $(L4_VIEW_RTL) --module jarvis_glrt_l4 --out $@

# $(1) corner, $(2) part
define l4_arcs_part
$(L4_ARCS)/$(1)/top_$(2).txt: $(L4_VIEW_FINAL) $(L4_VIEWS_WORK)/views.sdc scripts/view_arcs.tcl $(GRADE_DIR)/grade.tcl
	@mkdir -p $$(@D)
	ARCS_LIBERTY="$$(L4_VIEW_LIBERTY_$(L4_ARCS_ROLE_$(1)))" ARCS_NETLIST=$(L4_RESULTS)/6_final.v ARCS_TOP=jarvis_glrt_l4 \
	  ARCS_SPEF=$(L4_RESULTS)/6_final.spef ARCS_SDC=$(L4_VIEWS_WORK)/views.sdc ARCS_ROLE=$(L4_ARCS_ROLE_$(1)) \
	  ARCS_DERATES=$(L4_ARCS_DERATES_$(1)) ARCS_EDGES=both ARCS_POINTS="$$(ARCS_POINTS_$(2))" ARCS_OUT=$$@.new \
	  sta -no_splash -exit scripts/view_arcs.tcl > $$(@D)/top_$(2).log 2>&1 || { tail -5 $$(@D)/top_$(2).log; exit 1; }
	mv $$@.new $$@
endef

# $(1) corner
define l4_arcs_corner
$(foreach part,$(L4_ARCS_SWEEPS) check,$(eval $(call l4_arcs_part,$(1),$(part))))

$(L4_ARCS)/$(1)/sweep.txt: $(foreach part,$(L4_ARCS_SWEEPS),$(L4_ARCS)/$(1)/top_$(part).txt)
	{ head -1 $$<; for part in $$^; do tail -n +2 $$$$part; done; } > $$@

$(L4_ARCS)/$(1)/top.txt: $(L4_ARCS)/$(1)/sweep.txt $(L4_ARCS)/$(1)/top_check.txt
	{ cat $$<; tail -n +2 $(L4_ARCS)/$(1)/top_check.txt; } > $$@

$(L4_ARCS)/$(1)/view.txt: $(L4_VIEWS_DIR)/jarvis_glrt_l4_$(1).lib $(L4_ARCS)/view_top.v $(L4_VIEWS_DIR)/jarvis_glrt_l4.sdc \
  scripts/view_arcs.tcl
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $(L4_VIEWS_DIR)/jarvis_glrt_l4.sdc > $$(@D)/view_top.sdc
	ARCS_LIBERTY=$$< ARCS_NETLIST=$(L4_ARCS)/view_top.v ARCS_TOP=view_top ARCS_SPEF=none \
	  ARCS_SDC=$$(@D)/view_top.sdc ARCS_ROLE=$(L4_ARCS_ROLE_$(1)) ARCS_DERATES=none ARCS_EDGES=both \
	  ARCS_POINTS="$$(foreach part,$(L4_ARCS_SWEEPS) check,$$(ARCS_POINTS_$$(part)))" ARCS_OUT=$$@.new \
	  sta -no_splash -exit scripts/view_arcs.tcl > $$(@D)/view.log 2>&1 || { tail -5 $$(@D)/view.log; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,slow typ fast,$(eval $(call l4_arcs_corner,$(corner))))

# Each model takes its port arcs from the sweeps, the slow one under the
# grade. The typical and fast models need them too: as the layout tool
# writes them, their clock latency counts the lanes' own insertion delay,
# which no port path of the top passes (0.76 ns too late at typical).
$(L4_VIEWS_DIR)/jarvis_glrt_l4_slow.lib: $(L4_VIEW_MODEL_slow) $(L4_ARCS)/slow/sweep.txt scripts/derate_view.py
	$(PYTHON) scripts/derate_view.py --model $(L4_VIEW_MODEL_slow) --arcs $(L4_ARCS)/slow/sweep.txt \
	  --sweep $(L4_ARCS)/slow/sweep.txt --grade $(GRADE_DIR)/grade.json --load 0.020 --out $@.new \
	  --report $(L4_VIEW_CHECKS)/derate.txt
	mv $@.new $@

define l4_nominal_view
$(L4_VIEWS_DIR)/jarvis_glrt_l4_$(1).lib: $(L4_VIEW_MODEL_$(1)) $(L4_ARCS)/$(1)/sweep.txt scripts/derate_view.py
	$(PYTHON) scripts/derate_view.py --model $(L4_VIEW_MODEL_$(1)) --arcs $(L4_ARCS)/$(1)/sweep.txt \
	  --sweep $(L4_ARCS)/$(1)/sweep.txt --grade $(GRADE_DIR)/grade.json --nominal --load 0.020 --out $$@.new \
	  --report $(L4_VIEW_CHECKS)/derate_$(1).txt
	mv $$@.new $$@
endef
$(foreach corner,typ fast,$(eval $(call l4_nominal_view,$(corner))))

L4_VIEW_FILES := $(addprefix $(L4_VIEWS_DIR)/,jarvis_glrt_l4.gds jarvis_glrt_l4.lef \
  $(foreach corner,slow typ fast,jarvis_glrt_l4_$(corner).lib) jarvis_glrt_l4.v jarvis_glrt_l4_physical.v \
  glrt_lane.v glrt_lane_physical.v jarvis_glrt_l4.spef glrt_lane.spef jarvis_glrt_l4.sdc grade.tcl trunk.txt) \
  $(addprefix $(L4_VIEWS_LANE)/,glrt_lane.gds glrt_lane.lef $(foreach corner,slow typ fast,glrt_lane_$(corner).lib))

# The sweeps run side by side first, since every model takes its arcs from them
l4-views: $(L4_VIEW_FINAL)
	$(MAKE) --no-print-directory -j$(L4_ARCS_JOBS) $(foreach corner,slow typ fast,$(L4_ARCS)/$(corner)/sweep.txt \
	  $(L4_ARCS)/$(corner)/top_check.txt)
	$(MAKE) --no-print-directory -j$(L4_ARCS_JOBS) $(L4_VIEW_FILES)

# Checks of the release's views, each of whose scripts rejects its bad case
# in check-views-case. The grid comparison of each
# corner passes only while signoff/pending lists l4_views.
L4_ARCS_TABLES := $(foreach corner,slow typ fast,$(L4_ARCS)/$(corner)/top.txt $(L4_ARCS)/$(corner)/view.txt)

l4-view-checks: l4-views
	$(MAKE) --no-print-directory -j$(L4_ARCS_JOBS) $(L4_ARCS_TABLES)
	@mkdir -p $(L4_VIEW_CHECKS)
	$(PYTHON) scripts/gds_digest.py $(L4_VIEWS_DIR)/jarvis_glrt_l4.gds $(L4_VIEWS_LANE)/glrt_lane.gds > $(L4_VIEW_CHECKS)/gds_digest.txt
	$(PYTHON_EXE) scripts/check_view_gds.py --gds $(L4_VIEWS_DIR)/jarvis_glrt_l4.gds --rtl $(L4_VIEW_RTL) \
	  --layers $(VIEW_LYP) --def $(L4_RESULTS)/6_final.def --cell jarvis_glrt_l4 --report $(L4_VIEW_CHECKS)/gds.txt
	$(PYTHON) scripts/check_view_lef.py --lef $(L4_VIEWS_DIR)/jarvis_glrt_l4.lef --rtl $(L4_VIEW_RTL) \
	  --def $(L4_RESULTS)/6_final.def --cell jarvis_glrt_l4 --plan l4 --routed $(L4_RESULTS)/6_final.def \
	  --kit-lef $(KIT_LEFS) $(LANE_LEF) --report $(L4_VIEW_CHECKS)/lef.txt
	$(PYTHON) scripts/check_view_liberty.py --slow $(L4_VIEWS_DIR)/jarvis_glrt_l4_slow.lib \
	  --typical $(L4_VIEWS_DIR)/jarvis_glrt_l4_typ.lib --fast $(L4_VIEWS_DIR)/jarvis_glrt_l4_fast.lib \
	  --rtl $(L4_VIEW_RTL) --cell jarvis_glrt_l4 --report $(L4_VIEW_CHECKS)/liberty.txt
	$(PYTHON) scripts/check_view_netlist.py --logical $(L4_VIEWS_DIR)/jarvis_glrt_l4.v \
	  --physical $(L4_VIEWS_DIR)/jarvis_glrt_l4_physical.v --rtl $(L4_VIEW_RTL) --lef $(STDCELL_LEF) \
	  --cell jarvis_glrt_l4 --report $(L4_VIEW_CHECKS)/netlist.txt
	$(PYTHON) scripts/check_view_netlist.py --logical $(L4_VIEWS_DIR)/glrt_lane.v \
	  --physical $(L4_VIEWS_DIR)/glrt_lane_physical.v --rtl rtl/glrt_lane.sv --lef $(STDCELL_LEF) \
	  --cell glrt_lane --report $(L4_VIEW_CHECKS)/netlist_lane.txt
	$(PYTHON) scripts/check_view_spef.py --spef $(L4_VIEWS_DIR)/jarvis_glrt_l4.spef --rtl $(L4_VIEW_RTL) \
	  --cell jarvis_glrt_l4 --report $(L4_VIEW_CHECKS)/spef.txt
	$(PYTHON) scripts/check_view_spef.py --spef $(L4_VIEWS_DIR)/glrt_lane.spef --rtl rtl/glrt_lane.sv \
	  --cell glrt_lane --report $(L4_VIEW_CHECKS)/spef_lane.txt
	$(PYTHON) scripts/check_view_sdc.py --sdc $(L4_VIEWS_DIR)/jarvis_glrt_l4.sdc --rtl $(L4_VIEW_RTL) \
	  --cell jarvis_glrt_l4 --report $(L4_VIEW_CHECKS)/sdc.txt
	$(PYTHON_EXE) scripts/check_view_gds.py --gds $(L4_VIEWS_LANE)/glrt_lane.gds --rtl rtl/glrt_lane.sv --layers $(VIEW_LYP) \
	  --def $(LANE_RESULTS)/6_final.def --cell glrt_lane --plan lane --report $(L4_VIEW_CHECKS)/gds_lane.txt
	$(PYTHON) scripts/check_view_lef.py --lef $(L4_VIEWS_LANE)/glrt_lane.lef --rtl rtl/glrt_lane.sv \
	  --def $(LANE_RESULTS)/6_final.def --cell glrt_lane --plan lane --routed $(LANE_ROUTED_DEF) --kit-lef $(KIT_LEFS) \
	  --report $(L4_VIEW_CHECKS)/lef_lane.txt
	$(PYTHON) scripts/check_view_liberty.py --slow $(L4_VIEWS_LANE)/glrt_lane_slow.lib \
	  --typical $(L4_VIEWS_LANE)/glrt_lane_typ.lib --fast $(L4_VIEWS_LANE)/glrt_lane_fast.lib \
	  --rtl rtl/glrt_lane.sv --cell glrt_lane --report $(L4_VIEW_CHECKS)/liberty_lane.txt
	@failed=0; for corner in slow typ fast; do \
	  status=0; $(PYTHON) scripts/check_view_arcs.py --grid --rising-latency --cell jarvis_glrt_l4 \
	    --liberty $(L4_VIEWS_DIR)/jarvis_glrt_l4_$$corner.lib --model-arcs $(L4_ARCS)/$$corner/view.txt \
	    --arcs $(L4_ARCS)/$$corner/top.txt --report $(L4_VIEW_CHECKS)/arcs_$$corner.txt \
	    > $(L4_VIEW_CHECKS)/arcs_$$corner.log || status=$$?; \
	  echo "l4 views $$corner: $$(head -1 $(L4_VIEW_CHECKS)/arcs_$$corner.log)"; \
	  if [ $$status = 1 ]; then failed=1; elif [ $$status != 0 ]; then cat $(L4_VIEW_CHECKS)/arcs_$$corner.log; \
	    echo "l4_views: status $$status at $$corner is not a measured miss and no row passes it"; exit 1; fi; \
	done; \
	if [ $$failed = 1 ]; then $(call pending_miss,l4_views) \
	  || { echo "l4_views: arcs beyond 1%, and signoff/pending lists no l4_views row"; exit 1; }; fi

.PHONY: l4-views l4-view-checks

# Each view check must first reject its bad case, and the arcs' gate must
# fail on a view or table that cannot be read while its row stands
VIEW_CASE := tests/cases/views
VIEWS_GATE = $(call pending_gate,views,$(PYTHON) scripts/check_view_arcs.py --liberty $(1) --model-arcs $(2) \
  --arcs $(VIEW_CASE)/arcs.txt --report $(VIEW_CHECKS)/arcs_gate_case.txt,$(PENDING_CASE))

check-views-case:
	@mkdir -p $(VIEW_CHECKS)
	$(PYTHON_EXE) $(VIEW_CASE)/bad_gds.py $(VIEW_CHECKS)/bad.gds
	$(call expect_failures,$(PYTHON_EXE) scripts/check_view_gds.py --gds $(VIEW_CHECKS)/bad.gds --rtl $(VIEW_CASE)/top.sv \
	  --layers $(VIEW_LYP) --def $(VIEW_CASE)/die.def --report $(VIEW_CHECKS)/gds_case.txt,$(VIEW_CHECKS)/gds_case.log,\
	  check_view_gds,$(VIEW_CASE)/expected_gds.txt)
	$(call expect_failures,$(PYTHON) scripts/check_view_lef.py --lef $(VIEW_CASE)/bad.lef --rtl $(VIEW_CASE)/top.sv \
	  --def $(VIEW_CASE)/die.def --report $(VIEW_CHECKS)/lef_case.txt,$(VIEW_CHECKS)/lef_case.log,\
	  check_view_lef,$(VIEW_CASE)/expected_lef.txt)
	$(call expect_failures,$(PYTHON) scripts/check_view_lef.py --lef $(VIEW_CASE)/bad.lef --rtl $(VIEW_CASE)/top.sv \
	  --def $(VIEW_CASE)/die.def --plan lane --routed $(VIEW_CASE)/antenna.def --kit-lef $(KIT_LEFS) \
	  --report $(VIEW_CHECKS)/lef_lane_case.txt,$(VIEW_CHECKS)/lef_lane_case.log,\
	  check_view_lef (lane),$(VIEW_CASE)/expected_lef_lane.txt)
	$(call expect_failures,$(PYTHON) scripts/check_view_lef.py --lef $(VIEW_CASE)/bad.lef --rtl $(VIEW_CASE)/top.sv \
	  --def $(VIEW_CASE)/die.def --plan lane --report $(VIEW_CHECKS)/lef_lane_unrecounted.txt,\
	  $(VIEW_CHECKS)/lef_lane_unrecounted.log,check_view_lef (lane without its routed DEF),\
	  $(VIEW_CASE)/expected_lef_unrecounted.txt)
	$(call expect_failures,$(PYTHON) scripts/check_view_lef.py --lef $(VIEW_CASE)/bad.lef --rtl $(VIEW_CASE)/top.sv \
	  --def $(VIEW_CASE)/die.def --plan l4 --routed $(VIEW_CASE)/antenna.def --kit-lef $(KIT_LEFS) \
	  --report $(VIEW_CHECKS)/lef_l4_case.txt,$(VIEW_CHECKS)/lef_l4_case.log,\
	  check_view_lef (four-lane top),$(VIEW_CASE)/expected_lef_l4.txt)
	$(call expect_failures,$(PYTHON_EXE) scripts/check_view_gds.py --gds $(VIEW_CHECKS)/bad.gds --rtl $(VIEW_CASE)/top.sv \
	  --layers $(VIEW_LYP) --def $(VIEW_CASE)/die.def --plan lane --report $(VIEW_CHECKS)/gds_lane_case.txt,\
	  $(VIEW_CHECKS)/gds_lane_case.log,check_view_gds (lane),$(VIEW_CASE)/expected_gds_lane.txt)
	$(call expect_failures,$(PYTHON) scripts/check_view_liberty.py --slow $(VIEW_CASE)/slow.lib \
	  --typical $(VIEW_CASE)/typical.lib --fast $(VIEW_CASE)/fast.lib --rtl $(VIEW_CASE)/top.sv \
	  --report $(VIEW_CHECKS)/liberty_case.txt,$(VIEW_CHECKS)/liberty_case.log,check_view_liberty,\
	  $(VIEW_CASE)/expected_liberty.txt)
	$(call expect_failures,$(PYTHON) scripts/check_view_arcs.py --liberty $(VIEW_CASE)/slow.lib \
	  --arcs $(VIEW_CASE)/arcs.txt --report $(VIEW_CHECKS)/arcs_case.txt,$(VIEW_CHECKS)/arcs_case.log,\
	  check_view_arcs,$(VIEW_CASE)/expected_arcs.txt)
	$(call expect_failures,$(PYTHON) scripts/check_view_arcs.py --liberty $(VIEW_CASE)/slow.lib \
	  --model-arcs $(VIEW_CASE)/arcs_view.txt --arcs $(VIEW_CASE)/arcs.txt --report $(VIEW_CHECKS)/arcs_view_case.txt,\
	  $(VIEW_CHECKS)/arcs_view_case.log,check_view_arcs (timed view),$(VIEW_CASE)/expected_arcs_view.txt)
	$(call expect_gate,passed,views gate (listed miss),$(call VIEWS_GATE,$(VIEW_CASE)/slow.lib,$(VIEW_CASE)/arcs_view.txt),\
	  $(VIEW_CHECKS)/arcs_gate_miss.log,views: the miss is listed)
	$(call expect_gate,failed,views gate (missing arcs),$(call VIEWS_GATE,$(VIEW_CASE)/slow.lib,$(VIEW_CASE)/absent.txt),\
	  $(VIEW_CHECKS)/arcs_gate_missing.log,views: status 2 is not a measured miss)
	$(call expect_gate,failed,views gate (empty table),$(call VIEWS_GATE,$(VIEW_CASE)/empty_table.lib,$(VIEW_CASE)/arcs_view.txt),\
	  $(VIEW_CHECKS)/arcs_gate_table.log,views: status 2 is not a measured miss)
	$(call expect_failures,$(PYTHON) scripts/check_view_netlist.py --logical $(VIEW_CASE)/bad_logical.v \
	  --physical $(VIEW_CASE)/bad_physical.v --rtl $(VIEW_CASE)/top.sv --lef $(STDCELL_LEF) \
	  --report $(VIEW_CHECKS)/netlist_case.txt,$(VIEW_CHECKS)/netlist_case.log,check_view_netlist,\
	  $(VIEW_CASE)/expected_netlist.txt)
	$(call expect_failures,$(PYTHON) scripts/check_view_spef.py --spef $(VIEW_CASE)/bad.spef --rtl $(VIEW_CASE)/top.sv \
	  --report $(VIEW_CHECKS)/spef_case.txt,$(VIEW_CHECKS)/spef_case.log,check_view_spef,$(VIEW_CASE)/expected_spef.txt)
	$(call expect_failures,$(PYTHON) scripts/check_view_sdc.py --sdc $(VIEW_CASE)/bad.sdc --rtl $(VIEW_CASE)/top.sv \
	  --report $(VIEW_CHECKS)/sdc_case.txt,$(VIEW_CHECKS)/sdc_case.log,check_view_sdc,$(VIEW_CASE)/expected_sdc.txt)

# Every scan chain flushed in the simulator on the final netlist, and the
# flush shown failing on broken copies
scan-shift: $(LAYOUT_RESULTS)/6_final.odb
	SCAN_NETLIST=$(LAYOUT_RESULTS)/6_final.v SCAN_BUILD=$(BUILD)/scan bash tools/scan_shift.sh

scan-shift-bad: $(LAYOUT_RESULTS)/6_final.odb
	SCAN_NETLIST=$(LAYOUT_RESULTS)/6_final.v SCAN_BUILD=$(BUILD)/scan bash tools/scan_shift.sh --bad

# The routed design against the sign-off's placement, macro, grid, slack and
# electrical checks. It passes while every failing item is listed in
# signoff/pending (SIGNOFF OPEN). The routing and clock checks would take
# about five times as long as the five above, so CI leaves them to the whole
# sign-off and takes unrouted nets and router violations from route-report and
# skew from our own report. Antennas are left out too, because the route stage has
# already run the same check_antennas on the same wires.
ROUTED_SIGNOFF_CHECKS := placement,macros,grid,slack,electrical

routed-signoff: $(LAYOUT_RESULTS)/6_final.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(ROUTED_SIGNOFF_CHECKS) --out $(BUILD)/signoff-routed

# The whole sign-off on the routed design and its GDS, with every check of
# our own, each with its time. The sign-off records its figures in
# runs/signoff.csv. A failed own check does not stop the sign-off, whose
# verdict comes last. The clock slew follows the sign-off, whose database
# and parasitics it reads.
SIGNOFF_STEPS := unit four-state check check-routed route-report compare-eco trunk skew scan-shift equiv views

signoff: gds
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
	  echo "signoff: $$step $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	start=$$(date +%s); \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --record; status=$$?; \
	echo "signoff: sign-off run ended with $$status in $$(($$(date +%s) - start)) s"; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory clock-slew; then result=passed; else result=FAILED; failed="$$failed clock-slew"; fi; \
	echo "signoff: clock-slew $$result in $$(($$(date +%s) - start)) s"; \
	if [ -n "$$failed" ]; then echo "signoff: own checks failed:$$failed"; exit 1; fi; \
	exit $$status

# The four-lane derivative from a clean checkout: each level to GDS with its
# own checks and its whole sign-off, the lane first because the top's levels
# check reads the lane's run, then the measures across both levels. Targets
# joined by + run side by side. Only the top's views are written beside its
# sign-off, which starts no make of its own. Two steps that both run make on
# the layouts must never run together, because each rewrites the stages'
# input stamps and one can move a stamp away under the other. Each step
# prints its time and the peak memory of its largest process.
SIGNOFF_DERIVATIVE_STEPS := lane-gds lane-fill-space lane-views lane-view-checks lane-route-report lane-derate-once \
  signoff-lane lane-clock-slew l4-gds l4-fill-space l4-route-report signoff-l4+l4-views l4-clock-slew derivative-measures \
  l4-view-checks derivative-equiv check-derivative-drop-case

signoff-lane:
	$(SIGNOFF) run signoff/glrt_lane.toml --record

signoff-l4:
	$(SIGNOFF) run signoff/jarvis_glrt_l4.toml --record

# The release bars at both levels on the same build, the lane first, after
# make signoff-derivative. A release allows no open item, so a level whose
# whole sign-off is OPEN fails here.
RELEASE_DERIVATIVE_STEPS := release-lane release-l4

release-lane:
	$(SIGNOFF) run signoff/glrt_lane.toml --release

release-l4:
	$(SIGNOFF) run signoff/jarvis_glrt_l4.toml --release

release-derivative:
	$(call timed_steps,release-derivative,$(RELEASE_DERIVATIVE_STEPS))

signoff-derivative:
	$(call timed_steps,signoff-derivative,$(SIGNOFF_DERIVATIVE_STEPS))

# Steps one after another, each with its time and the peak memory of its largest process
# $(1) name, $(2) steps, the targets of one step joined by +
define timed_steps
	@mkdir -p $(BUILD)/$(1) && rm -f $(BUILD)/$(1)/steps.txt
	@failed=""; \
	for step in $(2); do \
	  start=$$(date +%s); \
	  targets=$$(echo $$step | tr + ' '); \
	  jobs=$$(echo $$targets | wc -w); \
	  if /usr/bin/time -f "%M" -o $(BUILD)/$(1)/$$step.peak \
	    $(MAKE) --no-print-directory -j$$jobs --output-sync=target $$targets; \
	  then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
	  peak=$$(tail -1 $(BUILD)/$(1)/$$step.peak); \
	  echo "$(1): $$step $$result in $$(($$(date +%s) - start)) s, peak $$((peak / 1024)) MB" \
	    | tee -a $(BUILD)/$(1)/steps.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi
endef

# Metal density of the merged four-lane GDS per layer, over the die and in
# each lane's window, as a measure beside the sign-off's density rules
l4-density: $(L4_RESULTS)/6_final.gds scripts/metal_density.py
	$(PYTHON_EXE) scripts/metal_density.py --gds $< --window-cell glrt_lane > $(L4_LAYOUT_DIR)/metal_density.txt.new
	mv $(L4_LAYOUT_DIR)/metal_density.txt.new $(L4_LAYOUT_DIR)/metal_density.txt
	@cat $(L4_LAYOUT_DIR)/metal_density.txt

# Sign-off on the placed design's constraints and taps
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

# Hold of the paths between core_clk and reg_clk in mode shift, one corner a
# session, on the database and parasitics of a level's whole sign-off
# (make crossing-hold CROSSING_LEVEL=jarvis_glrt_l4 for the four-lane top)
CROSSING_LEVEL ?= jarvis_glrt
CROSSING_RUN = $(BUILD)/signoff/$(CROSSING_LEVEL)
CROSSING_CORNER_slow := slow_1p08V_125C
CROSSING_CORNER_typical := typ_1p20V_25C
CROSSING_CORNER_fast := fast_1p32V_m40C
# The sign-off's cell libraries are the flow's, a revision apart from the kit's own
CROSSING_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
CROSSING_LIBERTY_slow = $(CROSSING_CELLS)_slow_1p08V_125C.lib $(SRAM_LIBERTY)_slow_1p08V_125C.lib
CROSSING_LIBERTY_typical = $(CROSSING_CELLS)_typ_1p20V_25C.lib $(SRAM_LIBERTY)_typ_1p20V_25C.lib
CROSSING_LIBERTY_fast = $(CROSSING_CELLS)_fast_1p32V_m40C.lib $(SRAM_LIBERTY)_fast_1p32V_m55C.lib
CROSSING_LIBERTY_jarvis_glrt = $(CROSSING_LIBERTY_$(1))
CROSSING_LIBERTY_jarvis_glrt_l4 = $(CROSSING_LIBERTY_$(1)) $(LANE_LIB_$(subst typical,typ,$(1)))

crossing-hold: crossing-hold-slow crossing-hold-typical crossing-hold-fast

crossing-hold-%:
	@mkdir -p $(CLOCK_DIR)
	CROSS_DB=$(CROSSING_RUN)/layout/final.odb CROSS_SPEF=$(CROSSING_RUN)/parasitics/$(CROSSING_CORNER_$*).spef \
	  CROSS_LIBERTY="$(call CROSSING_LIBERTY_$(CROSSING_LEVEL),$*)" CROSS_SDC=constraints/jarvis_glrt.sdc CROSS_ROLE=$* \
	  GRADE_DIR=$(GRADE_DIR) openroad -no_splash -threads 4 -exit scripts/crossing_hold.tcl \
	  > $(CLOCK_DIR)/crossing_hold_$(CROSSING_LEVEL)_$*.log 2>&1 || { grep crossing_hold $(CLOCK_DIR)/crossing_hold_$(CROSSING_LEVEL)_$*.log; \
	  tail -3 $(CLOCK_DIR)/crossing_hold_$(CROSSING_LEVEL)_$*.log; exit 1; }
	@grep '^crossing_hold:' $(CLOCK_DIR)/crossing_hold_$(CROSSING_LEVEL)_$*.log

.PHONY: crossing-hold

# Slew on every clock net against the grade's clock transition limit, in
# modes func and shift at each corner, one session a mode and corner, on the
# database and parasitics of a sign-off run of one level. CLOCK_SLEW_LEVEL is
# glrt_lane, jarvis_glrt or jarvis_glrt_l4, and CLOCK_SLEW_RUN the run's
# folder, by default the level's whole sign-off. The sign-off's electrical
# check does not show a clock pin over the SDC's clock limit, so this check
# stands in for that limit; it reads the sign-off's cell libraries.
CLOCK_SLEW_LEVEL ?= jarvis_glrt
CLOCK_SLEW_RUN ?= $(BUILD)/signoff/$(CLOCK_SLEW_LEVEL)
CLOCK_SLEW_SDC_glrt_lane := constraints/glrt_lane.sdc
CLOCK_SLEW_SDC_jarvis_glrt := constraints/jarvis_glrt.sdc
CLOCK_SLEW_SDC_jarvis_glrt_l4 := constraints/jarvis_glrt.sdc
CLOCK_SLEW_LIBERTY_glrt_lane = $(CROSSING_LIBERTY_$(1))
CLOCK_SLEW_LIBERTY_jarvis_glrt = $(CROSSING_LIBERTY_$(1))
CLOCK_SLEW_LIBERTY_jarvis_glrt_l4 = $(CROSSING_LIBERTY_$(1)) $(LANE_LIB_$(subst typical,typ,$(1)))
CLOCK_SLEW_ENV = SLEW_SDC=$(CLOCK_SLEW_SDC_$(CLOCK_SLEW_LEVEL)) SLEW_GRADE=$(GRADE_DIR)/grade.tcl GRADE_DIR=$(GRADE_DIR) \
  SLEW_LIBERTY_slow="$(call CLOCK_SLEW_LIBERTY_$(CLOCK_SLEW_LEVEL),slow)" \
  SLEW_LIBERTY_typical="$(call CLOCK_SLEW_LIBERTY_$(CLOCK_SLEW_LEVEL),typical)" \
  SLEW_LIBERTY_fast="$(call CLOCK_SLEW_LIBERTY_$(CLOCK_SLEW_LEVEL),fast)"

clock-slew: $(GRADE_DIR)/grade.tcl
	$(CLOCK_SLEW_ENV) scripts/clock_slew.sh $(CLOCK_SLEW_LEVEL) $(CLOCK_SLEW_RUN) $(CLOCK_DIR)

# Each level's clock slew in a whole sign-off, and on the routed sign-off's
# run in CI
lane-clock-slew:
	$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_LEVEL=glrt_lane

l4-clock-slew:
	$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_LEVEL=jarvis_glrt_l4

clock-slew-routed:
	$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_RUN=$(BUILD)/signoff-routed

lane-clock-slew-routed:
	$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_LEVEL=glrt_lane CLOCK_SLEW_RUN=$(BUILD)/signoff-lane-routed

l4-clock-slew-routed:
	$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_LEVEL=jarvis_glrt_l4 CLOCK_SLEW_RUN=$(BUILD)/signoff-l4-routed

# Bad cases on the routed sign-off's run, at the slow corner in func: a
# tighter clock limit must give a measured miss (exit 1), and a grade
# without a clock limit and a missing parasitics file must give no figure
# (exit 2)
CLOCK_SLEW_CASE = SLEW_DB=$(BUILD)/signoff-routed/layout/final.odb SLEW_SDC=constraints/jarvis_glrt.sdc GRADE_DIR=$(GRADE_DIR) \
  SLEW_LIBERTY="$(CROSSING_LIBERTY_slow)" SLEW_MODE=func SLEW_ROLE=slow \
  openroad -no_splash -threads 2 -exit scripts/clock_slew.tcl

check-clock-slew-case: $(GRADE_DIR)/grade.tcl
	@mkdir -p $(CLOCK_DIR)/cases
	@SLEW_SPEF=$(BUILD)/signoff-routed/parasitics/slow_1p08V_125C.spef \
	  SLEW_GRADE=tests/cases/clock_slew/grade_tight.tcl $(CLOCK_SLEW_CASE) > $(CLOCK_DIR)/cases/tight.log 2>&1; rc=$$?; \
	  grep '^clock_slew:' $(CLOCK_DIR)/cases/tight.log | head -3; \
	  if [ $$rc -ne 1 ] || ! grep -Eq '^clock_slew: func slow: .* [1-9][0-9]* over$$' $(CLOCK_DIR)/cases/tight.log; then \
	    echo "check-clock-slew-case: a 0.1 ns clock limit did not give a measured miss (exit $$rc)"; exit 1; fi
	@SLEW_SPEF=$(BUILD)/signoff-routed/parasitics/slow_1p08V_125C.spef \
	  SLEW_GRADE=tests/cases/clock_slew/grade_no_clock.tcl $(CLOCK_SLEW_CASE) > $(CLOCK_DIR)/cases/no_clock.log 2>&1; rc=$$?; \
	  grep '^clock_slew:' $(CLOCK_DIR)/cases/no_clock.log; \
	  if [ $$rc -ne 2 ]; then echo "check-clock-slew-case: a grade without a clock limit gave exit $$rc, not 2"; exit 1; fi
	@SLEW_SPEF=$(CLOCK_DIR)/cases/missing.spef SLEW_GRADE=$(GRADE_DIR)/grade.tcl \
	  $(CLOCK_SLEW_CASE) > $(CLOCK_DIR)/cases/no_spef.log 2>&1; rc=$$?; \
	  grep '^clock_slew:' $(CLOCK_DIR)/cases/no_spef.log; \
	  if [ $$rc -ne 2 ]; then echo "check-clock-slew-case: a missing parasitics file gave exit $$rc, not 2"; exit 1; fi
	@echo "check-clock-slew-case: the three bad cases fail as they should"

.PHONY: clock-slew lane-clock-slew l4-clock-slew clock-slew-routed lane-clock-slew-routed l4-clock-slew-routed check-clock-slew-case

# Testbench and the locked limits
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-bench

# Unit tests of our own: the grade, the register port and pull, the front end and the lane
unit:
	$(PYTHON) tests/grade/test_grade.py
	bash tests/unit/top/run.sh
	bash tests/unit/est/run.sh
	bash tests/unit/lane/run.sh
	$(PYTHON_EXE) tests/unit/fill/test_fill_pack.py
	@$(call pending_gate,steady_clutter,$(PYTHON) tests/unit/lane/steady_clutter.py)

# A copy of the steady-clutter check that finds no lane model must fail its
# gate while the row stands
STEADY_CASE_DIR := $(BUILD)/steady_clutter_case

check-steady-clutter-case:
	@mkdir -p $(STEADY_CASE_DIR)/tests/unit/lane
	@cp tests/unit/lane/steady_clutter.py $(STEADY_CASE_DIR)/tests/unit/lane/
	$(call expect_gate,failed,steady_clutter gate (no model),$(call pending_gate,steady_clutter,\
	  $(PYTHON) $(STEADY_CASE_DIR)/tests/unit/lane/steady_clutter.py,$(PENDING_CASE)),$(STEADY_CASE_DIR)/gate.log,\
	  steady_clutter: status 2 is not a measured miss)

# No control output unknown after reset, in a four-state simulation
four-state:
	bash tools/four_state.sh

# Steps in order, each with its time. Targets joined by + run side by side in
# one make, so that prerequisites they share are built once. A failed step
# does not stop the later ones, as with make -k, except that a failed layout
# stage stops the steps behind it, which would only build it again.
define run_steps
	@failed=""; \
	for step in $(2); do \
	  start=$$(date +%s); \
	  targets=$$(echo $$step | tr + ' '); \
	  jobs=$$(echo $$targets | wc -w); \
	  if $(MAKE) --no-print-directory -j$$jobs --output-sync=target $$targets; then result=passed; \
	  else result=FAILED; failed="$$failed $$step"; fi; \
	  echo "$(1): $$step $$result in $$(($$(date +%s) - start)) s"; \
	  if [ $$result = FAILED ]; then \
	    case "+$$step+" in *+place+*) [ -f $(PLACED_DEF) ] || { echo "$(1): steps after $$step skipped"; break; } ;; esac; \
	    case "+$$step+" in *+route+*) [ -f $(LAYOUT_RESULTS)/6_final.odb ] || { echo "$(1): steps after $$step skipped"; break; } ;; esac; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi
endef

# The kit's whole DRC deck on the final GDS, outside CI. The main and extra
# rules run flat on one thread in windows that overlap by 320 um, more than
# the deck's largest rule distance (150 um), and each marker counts in the
# window whose core holds it. The kit's SRAM runs alone through the same
# driver, so that its own markers can be told from ours at each instance.
# Density and antennas run on the whole GDS after the windows, because an
# antenna ratio needs the whole net and its driver.
# It runs on the release's merged GDS, the four-lane top's, unless
# KIT_DRC_GDS names another, such as release 1.2's block
# (make kit-drc KIT_DRC_GDS=$(LAYOUT_RESULTS)/6_final.gds KIT_DRC_NAME=jarvis_glrt KIT_DRC_WINDOWS=8).
# The derivative's die is 6030 um wide: fourteen windows of 431 um and 160 um
# of halo on each side make each window 0.9 times the area of one of the
# block's (4.2 to 5.3 GB each), and seven at a time keep the windows under
# about 40 GB. Density and antennas then run together on the whole GDS (the
# block's antennas took 13.4 GB; the derivative's die is 1.5 times as large).
KIT_DRC_GDS ?= $(L4_RESULTS)/6_final.gds
KIT_DRC_NAME ?= jarvis_glrt_l4
KIT_DRC_DIR ?= $(BUILD)/kit_drc/$(KIT_DRC_NAME)
KIT_DRC_DRIVER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_DRC_WINDOWS ?= 14
KIT_DRC_JOBS ?= 7
KIT_DRC_THREADS ?= 4
KIT_CELL := RM_IHPSG13_1P_512x32_c2_bm_bist
# TopMetal2 belongs to the chip, and the block draws none
CHIP_DENSITY_RULES := TM2.c TM2.d
KIT_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(KIT_CELL).gds

kit-drc: $(KIT_DRC_GDS)
	rm -rf $(KIT_DRC_DIR)
	mkdir -p $(KIT_DRC_DIR)/runs
	$(PYTHON) scripts/gds_digest.py $< | tee $(KIT_DRC_DIR)/gds_digest.txt
	$(PYTHON_EXE) scripts/drc_windows.py clip --gds $< --out $(KIT_DRC_DIR)/windows --count $(KIT_DRC_WINDOWS) --halo 160
	{ echo $(KIT_CELL_GDS); ls $(KIT_DRC_DIR)/windows/w*.gds; } | xargs -P $(KIT_DRC_JOBS) -I{} \
	  sh -c 'scripts/kit_drc_window.sh {} $(KIT_DRC_DIR)/runs/$$(basename {} .gds)'
	for part in density antenna; do \
	  mkdir -p $(KIT_DRC_DIR)/$$part; \
	  ( cd $(KIT_DRC_DIR)/$$part && /usr/bin/time -v -o time.log $(PYTHON_EXE) $(KIT_DRC_DRIVER) \
	    --path=$(abspath $<) --run_dir=. --mp=1 --density_thr=$(KIT_DRC_THREADS) --run_mode=deep --$${part}_only \
	    > run.log 2>&1; echo "driver exit $$?" >> time.log ) & \
	done; wait
	@status=0; \
	$(PYTHON_EXE) scripts/drc_windows.py merge --plan $(KIT_DRC_DIR)/windows/windows.json --runs $(KIT_DRC_DIR)/runs \
	  --kit-gds $< --kit-cell $(KIT_CELL) --kit-report $$(ls $(KIT_DRC_DIR)/runs/$(KIT_CELL)/*_full.lyrdb) \
	  > $(KIT_DRC_DIR)/markers.txt || status=1; \
	$(PYTHON_EXE) scripts/drc_windows.py part --run $(KIT_DRC_DIR)/density --done "Completed running Density checks." \
	  --chip $(CHIP_DENSITY_RULES) \
	  >> $(KIT_DRC_DIR)/markers.txt || status=1; \
	$(PYTHON_EXE) scripts/drc_windows.py part --run $(KIT_DRC_DIR)/antenna --done "Completed running Antenna checks." \
	  >> $(KIT_DRC_DIR)/markers.txt || status=1; \
	grep -E "^(FAILED|kit cell|chip's rule|markers:)" $(KIT_DRC_DIR)/markers.txt; exit $$status

# The windows' merge must fail on a window whose extra rules did not finish,
# count a marker only in the window whose core holds it, and take as the
# kit's only the markers that the kit's own GDS of its cell has at each
# instance
check-kit-drc-case:
	@mkdir -p $(KIT_DRC_DIR)
	$(call expect_failures,$(PYTHON_EXE) scripts/drc_windows.py merge --plan tests/cases/kit_drc/windows.json \
	  --runs tests/cases/kit_drc/runs,$(KIT_DRC_DIR)/case.log,drc_windows,tests/cases/kit_drc/expected_failures.txt)
	$(PYTHON_EXE) tests/cases/kit_drc_macro/make_case.py $(KIT_DRC_DIR)/macro_case.gds
	$(call expect_failures,$(PYTHON_EXE) scripts/drc_windows.py merge --plan tests/cases/kit_drc_macro/windows.json \
	  --runs tests/cases/kit_drc_macro/runs --kit-gds $(KIT_DRC_DIR)/macro_case.gds --kit-cell MACRO \
	  --kit-report tests/cases/kit_drc_macro/macro.lyrdb,$(KIT_DRC_DIR)/macro_case.log,drc_windows (kit cell),\
	  tests/cases/kit_drc_macro/expected_failures.txt)
	$(call expect_failures,$(PYTHON_EXE) scripts/drc_windows.py part --run tests/cases/kit_drc_part/density \
	  --done "Completed running Density checks." --chip TM2.c TM2.d,$(KIT_DRC_DIR)/part_case.log,drc_windows part,\
	  tests/cases/kit_drc_part/expected_density.txt)
	$(call expect_failures,$(PYTHON_EXE) scripts/drc_windows.py part --run tests/cases/kit_drc_part/antenna \
	  --done "Completed running Antenna checks.",$(KIT_DRC_DIR)/part_unfinished_case.log,drc_windows part (unfinished),\
	  tests/cases/kit_drc_part/expected_antenna.txt)

# Fill width and spacing of each level's GDS by the kit's fill rules, which
# the sign-off's deck leaves to the kit's extra rules
FILL_SPACE_DIR := $(BUILD)/fill_space

lane-fill-space: $(LANE_RESULTS)/6_final.gds
	@mkdir -p $(FILL_SPACE_DIR)
	$(PYTHON_EXE) scripts/check_fill_space.py --gds $< --report $(FILL_SPACE_DIR)/lane.txt

l4-fill-space: $(L4_RESULTS)/6_final.gds
	@mkdir -p $(FILL_SPACE_DIR)
	$(PYTHON_EXE) scripts/check_fill_space.py --gds $< --report $(FILL_SPACE_DIR)/l4.txt

check-fill-space-case:
	@mkdir -p $(FILL_SPACE_DIR)
	$(PYTHON_EXE) tests/cases/fill_space/make_case.py $(FILL_SPACE_DIR)/case.gds
	$(call expect_failures,$(PYTHON_EXE) scripts/check_fill_space.py --gds $(FILL_SPACE_DIR)/case.gds \
	  --report $(FILL_SPACE_DIR)/case.txt,$(FILL_SPACE_DIR)/case.log,check_fill_space,tests/cases/fill_space/expected_failures.txt)

# The GDS digest ignores the writer's dates and nothing else
check-gds-digest-case:
	$(PYTHON_EXE) tests/cases/gds_digest/run_case.py $(BUILD)/gds_digest_case

# What stands where a straight stack would land, before and after the trunk ECO
trunk-causes: $(LAYOUT_RESULTS)/6_final.odb
	@mkdir -p $(CLOCK_DIR)
	$(PYTHON) scripts/trunk_causes.py --lef $(KIT_LEFS) --def $(REPAIRED_DEF) --cases 10 \
	  --report $(CLOCK_DIR)/trunk_causes_repaired.txt --rst $(CLOCK_DIR)/trunk_causes_repaired.rst
	$(PYTHON) scripts/trunk_causes.py --lef $(KIT_LEFS) --def $(ROUTED_DEF) --cases 10 \
	  --report $(CLOCK_DIR)/trunk_causes_final.txt --rst $(CLOCK_DIR)/trunk_causes_final.rst

# The four-lane derivative's outline is fixed in flow/jarvis_glrt_l4/ and
# flow/glrt_lane/, so that the lane's floorplan does not wait for the top's
# synthesis, which reads the lane's views. make l4-outline derives it again
# from the present netlists and prints what differs from the fixed one.
l4-outline: $(L4_NETLIST) $(LANE_NETLIST) scripts/outline.py scripts/layout_db.py
	@mkdir -p $(OUTLINE_DIR)
	$(PYTHON) scripts/outline.py --lef $(KIT_LEFS) --top $(L4_NETLIST) --lane $(LANE_NETLIST) --out $(OUTLINE_DIR)
	@grep -v '^#' $(OUTLINE) > $(OUTLINE_DIR)/fixed.mk
	@grep -v '^#' $(OUTLINE_DIR)/outline.mk > $(OUTLINE_DIR)/derived.mk
	@if diff $(OUTLINE_DIR)/fixed.mk $(OUTLINE_DIR)/derived.mk; then \
	  echo "l4-outline: the present netlists give the fixed outline"; \
	else echo "l4-outline: the present netlists give another outline (above); $(OUTLINE) stays as fixed"; fi

# Pictures of the four-lane top's placement
L4_PICTURES := $(L4_DIR)/pictures
L4_PICTURE_LEFS := $(KIT_LEFS) $(LANE_LEF)

$(L4_PICTURES)/placed.png: $(L4_PLACED_DEF) scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(L4_PICTURE_LEFS)" PICTURE_DEF=$< PICTURE_WIDTH=1200 \
	  PICTURE_LAYOUT=$@ openroad -no_splash -exit scripts/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -5 $(@D)/picture.log; exit 1; }

$(L4_PICTURES)/density.png: $(L4_PLACED_DEF) scripts/density_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/density_map.py --lef $(L4_PICTURE_LEFS) --def $< --png $@ --report $(@D)/density.txt

# Picture of the routed top, from its merged GDS
$(L4_PICTURES)/routed.png: $(L4_RESULTS)/6_final.gds scripts/gds_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/gds_picture.py --gds $< --layers $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  --png $@ --width 1600 --hide TopMetal1 TopMetal2

l4-picture: $(L4_PICTURES)/placed.png $(L4_PICTURES)/density.png

l4-routed-picture: $(L4_PICTURES)/routed.png

.PHONY: l4-routed-picture

# Floorplan and scan targets of the four-lane top, which must first reject
# its bad case with each expected failure
L4_CASE := tests/cases/floorplan_l4
L4_CHECK = $(PYTHON) scripts/check_floorplan_l4.py --config flow/jarvis_glrt_l4/config.mk

check-l4-case:
	@mkdir -p $(L4_DIR)
	$(call expect_failures,$(L4_CHECK) --outline $(L4_CASE)/outline.json --lef $(KIT_LEFS) $(L4_CASE)/lane.lef \
	  --lane-lef $(L4_CASE)/lane.lef --netlist $(L4_CASE)/bad.v --lane-netlist $(L4_CASE)/lane.v \
	  --floorplan $(L4_CASE)/bad.def --placed $(L4_CASE)/bad.def,$(L4_DIR)/bad_case.txt,check_floorplan_l4,\
	  $(L4_CASE)/expected_failures.txt)

check-l4: check-l4-case $(L4_FLOORPLAN_DEF) $(L4_PLACED_DEF)
	$(L4_CHECK) --outline $(OUTLINE_JSON) --lef $(KIT_LEFS) $(LANE_LEF) --lane-lef $(LANE_LEF) \
	  --netlist $(L4_NETLIST) --lane-netlist $(LANE_NETLIST) --floorplan $(L4_FLOORPLAN_DEF) --placed $(L4_PLACED_DEF)

# The four-lane derivative's bench at both levels, and the early sign-off on
# each level's placed design
derivative-bench:
	$(SIGNOFF) run signoff/jarvis_glrt_l4.toml --only design,bench --out $(BUILD)/signoff-l4-bench
	$(SIGNOFF) run signoff/glrt_lane.toml --only design,bench --out $(BUILD)/signoff-lane-bench

lane-early: $(LANE_PLACED_DEF)
	$(SIGNOFF) run signoff/glrt_lane.toml --early $(LANE_PLACED_DEF) --out $(BUILD)/signoff-lane-early

l4-early: $(L4_PLACED_DEF)
	$(SIGNOFF) run signoff/jarvis_glrt_l4.toml --early $(L4_PLACED_DEF) --out $(BUILD)/signoff-l4-early

# Each level of the derivative routed, against the same checks of the
# sign-off as the block's routed design in CI
lane-routed-signoff: $(LANE_RESULTS)/6_final.odb
	$(SIGNOFF) run signoff/glrt_lane.toml --only $(ROUTED_SIGNOFF_CHECKS) --out $(BUILD)/signoff-lane-routed

l4-routed-signoff: $(L4_RESULTS)/6_final.odb
	$(SIGNOFF) run signoff/jarvis_glrt_l4.toml --only $(ROUTED_SIGNOFF_CHECKS) --out $(BUILD)/signoff-l4-routed

# CI in four lanes side by side: the bench, our own tests with the bad
# cases of our checks, the layout with every check that needs it, and the
# four-lane derivative. Each lane prints its own steps' times. In the layout
# lane the early sign-off runs beside the route, and the routed sign-off
# beside our checks of the routed design. The derivative's lane takes both
# levels through detailed routing and fill with the same checks, the lane
# first, since the top's synthesis reads the routed lane's views, and ends
# with the measures across the routed levels.
CI_LANES := ci-bench+ci-tests+ci-layout+ci-derivative
CI_DERIVATIVE := derivative-bench+lane-gds lane-views+lane-route-report+lane-early+check-lane-grid-case \
  lane-view-checks+lane-fill-space+lane-derate-once+check-lane-derate-case+lane-routed-signoff+l4-gds \
  l4-route-report+l4-routed-signoff+l4-fill-space+check-l4+l4-early+derivative-measures-ci \
  lane-clock-slew-routed+l4-clock-slew-routed hold-stages derivative-equiv
CI_TESTS := unit four-state check-trunk-case check-compare-case check-kit-drc-case check-skew-case check-views-case \
  check-route-case check-lane-route-key-case check-flat-case check-l4-case check-derivative-cases check-l4-grt-case \
  check-hold-case check-gds-digest-case check-fill-space-case check-steady-clutter-case
CI_LAYOUT := place check+route+early routed-signoff+routed-checks clock-slew-routed check-clock-slew-case
ROUTED_CHECKS := route-report check-routed compare-eco trunk skew-slow+skew-typical+skew-fast scan-shift scan-shift-bad \
  equiv equiv-bad

ci: $(GRADE_DIR)/grade.tcl
	$(call run_steps,ci,$(CI_LANES))

ci-bench:
	$(call run_steps,ci-bench,bench)

ci-tests:
	$(call run_steps,ci-tests,$(CI_TESTS))

ci-layout:
	$(call run_steps,ci-layout,$(CI_LAYOUT))

ci-derivative:
	$(call run_steps,ci-derivative,$(CI_DERIVATIVE))

# The layout is brought up to date here, ahead of the steps, because the
# routed sign-off beside them must not find its stage stamps rewritten.
routed-checks: $(LAYOUT_RESULTS)/6_final.odb $(FLOORPLAN_DEF) $(PLACED_DEF)
	$(call run_steps,routed-checks,$(ROUTED_CHECKS))

.PHONY: lane-fill-space l4-fill-space check-fill-space-case release-lane release-l4 release-derivative check-gds-digest-case l4-density floorplan place route gds picture lane-picture lane-routed-picture lane-view-checks signoff-lane signoff-l4 signoff-derivative lane-bus-estimate check check-bad-case check-routed trunk skew check-trunk-case check-compare-case \
  compare-eco kit-drc check-kit-drc-case trunk-causes check-skew-case check-views-case views view-checks scan-shift scan-shift-bad routed-signoff routed-checks signoff early \
  bench unit check-steady-clutter-case four-state ci ci-bench ci-tests ci-layout fill-timing l4-outline check-l4-case check-l4 l4-picture \
  derivative-bench lane-early l4-early ci-derivative lane-routed-signoff l4-routed-signoff
