# Measures of the four-lane derivative across both routed levels, with
# laypnr as the timer and poppy for the scan flush, included by the main
# Makefile after tools/l4.mk and tools/lane.mk
#   make derivative-measures [DERIVATIVE_TOP_RESULTS=DIR] [DERIVATIVE_LANE_RESULTS=DIR] [LANE_VIEWS=DIR]
#   make derivative-flat | derivative-levels-slack | derivative-fill-timing | derivative-lane-views | derivative-drop
#   make check-derivative-cases | check-derivative-drop-case

DERIVATIVE_DIR ?= $(BUILD)/derivative
DERIVATIVE_TOP_RESULTS ?= $(L4_RESULTS)
DERIVATIVE_LANE_RESULTS ?= $(LANE_RESULTS)
DERIVATIVE_THREADS ?= 4
DERIVATIVE_LANE_INSTANCES := u_glrt.u_lane[0].lane u_glrt.u_lane[1].lane u_glrt.u_lane[2].lane u_glrt.u_lane[3].lane
DERIVATIVE_LEFS = $(KIT_LEFS) $(LANE_LEF)

TOP_FINAL = $(DERIVATIVE_TOP_RESULTS)/6_final
LANE_FINAL = $(DERIVATIVE_LANE_RESULTS)/6_final

# Every final file of both levels must be there, or no measure runs
derivative-inputs:
	@for file in $(foreach kind,v spef def,$(TOP_FINAL).$(kind) $(LANE_FINAL).$(kind)) $(LANE_LEF) $(LANE_LIB_typ); do \
	  test -s $$file || { echo "derivative: no $$file"; exit 1; }; done
	@mkdir -p $(DERIVATIVE_DIR)
	@sha256sum $(foreach kind,v spef def,$(TOP_FINAL).$(kind) $(LANE_FINAL).$(kind)) $(LANE_LEF) \
	  > $(DERIVATIVE_DIR)/inputs.sha256
	@echo "derivative: top $(DERIVATIVE_TOP_RESULTS), lane $(DERIVATIVE_LANE_RESULTS), lane views $(LANE_VIEWS)"

# A script that ends with 1 has written its figures and found a miss, which
# passes only while signoff/pending lists it under the key. Any other end
# stops the target. laypnr and openroad also end with 1 on a Tcl error, so
# status 1 counts as a miss only beside the script's own FAIL verdict.
# $(1) key, $(2) command, $(3) log, $(4) pending list in place of signoff/pending
define measured_gate
status=0; $(2) > $(3) 2>&1 || status=$$?; \
grep -E '^(skew|trunk|utilization|static_drop|drop levels|trunk levels)' $(3) || true; \
if [ $$status = 1 ] && ! grep -qE ': FAIL$$|^SCAN SHIFT FAIL' $(3); then \
  tail -5 $(3); echo "$(1): status 1 without a FAIL verdict is not a measured miss"; exit 1; \
elif [ $$status = 1 ]; then $(call pending_miss,$(1),$(4)) \
  || { echo "$(1): missed, and $(or $(strip $(4)),signoff/pending) lists no $(1) row"; exit 1; }; \
elif [ $$status != 0 ]; then tail -5 $(3); echo "$(1): status $$status is not a measured miss and no row passes it"; exit 1; fi
endef

define measured
	@$(call measured_gate,$(1),$(2),$(3))
endef

# Both levels' parasitics at every corner as the sign-off forms them
# (tools/flat.mk), as routed and with the fill as grounded metal
DERIVATIVE_FLAT = $(MAKE) --no-print-directory FLAT_TOP_RESULTS=$(DERIVATIVE_TOP_RESULTS) \
  FLAT_LANE_RESULTS=$(DERIVATIVE_LANE_RESULTS) FLAT_THREADS=$(DERIVATIVE_THREADS)
DERIVATIVE_RC := $(FLAT_RC_DIR)

derivative-parasitics: derivative-inputs
	$(DERIVATIVE_FLAT) $(foreach level,top lane,$(foreach corner,slow typical fast,$(DERIVATIVE_RC)/$(level)/$(corner).spef))

derivative-fill-parasitics: derivative-inputs
	$(DERIVATIVE_FLAT) $(foreach level,top lane,$(foreach corner,slow typical fast,\
	  $(DERIVATIVE_RC)/$(level)_fill/$(corner).spef))

# Flat timing, every corner in both modes
derivative-flat: derivative-parasitics
	$(DERIVATIVE_FLAT) flat-final

# What the fill does to timing, at each level by its own sign-off's slack
# check and flat: the final DEF against the same DEF with every fill shape
# as VSS wiring, which the extraction reads as grounded metal
DERIVATIVE_FILL := $(DERIVATIVE_DIR)/fill_timing
DERIVATIVE_L4_VIEWS = -D lane_results=$(DERIVATIVE_LANE_RESULTS) -D lane_views=$(LANE_VIEWS)

# $(1) level key, $(2) its results, $(3) the sign-off's configuration and settings
define fill_timing_level
$(DERIVATIVE_FILL)/signoff-$(1)/report.json: $(2)/6_final.def $(2)/6_final.v
	$(SIGNOFF) run $(3) --only slack -D results=$(2) --out $$(@D)

$(DERIVATIVE_FILL)/signoff-$(1)-fill/report.json: $(DERIVATIVE_RC)/$(1)_fill/6_final.def $(2)/6_final.v
	@mkdir -p $(DERIVATIVE_FILL)/$(1)
	for kind in gds spef v sdc odb; do ln -sf $$(abspath $(2))/6_final.$$$$kind $(DERIVATIVE_FILL)/$(1)/; done
	ln -sf $$(abspath $$<) $(DERIVATIVE_FILL)/$(1)/6_final.def
	$(SIGNOFF) run $(3) --only slack -D results=$(DERIVATIVE_FILL)/$(1) --out $$(@D)
endef
$(eval $(call fill_timing_level,lane,$(DERIVATIVE_LANE_RESULTS),signoff/glrt_lane.toml))
$(eval $(call fill_timing_level,top,$(DERIVATIVE_TOP_RESULTS),signoff/jarvis_glrt_l4.toml $$(DERIVATIVE_L4_VIEWS)))

DERIVATIVE_FILL_RUNS := $(foreach level,lane top,$(foreach run,$(level) $(level)-fill,$(DERIVATIVE_FILL)/signoff-$(run)/report.json))

derivative-fill-timing: derivative-fill-parasitics $(DERIVATIVE_FILL_RUNS)
	$(DERIVATIVE_FLAT) flat-final flat-fill
	$(PYTHON) scripts/slack_table.py --title "Slack before and after the fill as grounded metal (ns)" \
	  --column lane=$(DERIVATIVE_FILL)/signoff-lane --column lane_fill=$(DERIVATIVE_FILL)/signoff-lane-fill \
	  --column top=$(DERIVATIVE_FILL)/signoff-top --column top_fill=$(DERIVATIVE_FILL)/signoff-top-fill \
	  --column flat=$(FLAT_DIR)/final/figures.txt --column flat_fill=$(FLAT_DIR)/fill/figures.txt \
	  --change lane_change=lane,lane_fill --change top_change=top,top_fill --change flat_change=flat,flat_fill \
	  --report $(DERIVATIVE_FILL)/slack.txt

# Flat slack beside each level's own sign-off slack, on the same extraction
derivative-levels-slack: $(DERIVATIVE_FILL)/signoff-lane/report.json $(DERIVATIVE_FILL)/signoff-top/report.json derivative-flat
	$(PYTHON) scripts/slack_table.py --title "Flat slack against each level's sign-off (ns)" \
	  --column lane=$(DERIVATIVE_FILL)/signoff-lane --column top=$(DERIVATIVE_FILL)/signoff-top \
	  --column flat=$(FLAT_DIR)/final/figures.txt --change flat_lane=lane,flat --change flat_top=top,flat \
	  --report $(DERIVATIVE_DIR)/levels_slack.txt

# Clock skew over the registers of both levels and the SRAMs, flat, one corner a session
DERIVATIVE_SKEW := $(DERIVATIVE_DIR)/skew

derivative-skew-%: derivative-parasitics
	@mkdir -p $(DERIVATIVE_SKEW)
	$(call measured,derivative_skew,SDC_MODE=func SDC_ROLE=$* SKEW_CORNER=$* SKEW_LIBERTY="$(LIBERTY_$*)" \
	  SKEW_NETLIST=$(TOP_FINAL).v SKEW_SPEF=$(DERIVATIVE_RC)/top/$*.spef SKEW_TOP=jarvis_glrt_l4 SKEW_SDC=$(SYNTH_SDC) \
	  SKEW_LANE=glrt_lane SKEW_LANE_NETLIST=$(LANE_FINAL).v SKEW_LANE_SPEF=$(DERIVATIVE_RC)/lane/$*.spef \
	  SKEW_LANE_INSTANCES="$(DERIVATIVE_LANE_INSTANCES)" SKEW_MACROS=12 \
	  SKEW_REPORT=$(DERIVATIVE_SKEW)/$*.txt SKEW_PINS=$(DERIVATIVE_SKEW)/$*.pins \
	  $(FLAT_EXE) -threads $(DERIVATIVE_THREADS) -exit scripts/clock_skew.tcl,$(DERIVATIVE_SKEW)/$*.log)

derivative-skew: derivative-skew-slow derivative-skew-typical derivative-skew-fast

# Clock trunk of each level and of both together
DERIVATIVE_TRUNK := $(DERIVATIVE_DIR)/trunk

derivative-trunk: derivative-inputs
	@mkdir -p $(DERIVATIVE_TRUNK)
	$(call measured,derivative_trunk,$(PYTHON) scripts/trunk_report.py --lef $(DERIVATIVE_LEFS) \
	  --def $(LANE_FINAL).def --ports clk --report $(DERIVATIVE_TRUNK)/lane.txt,$(DERIVATIVE_TRUNK)/lane.log)
	$(call measured,derivative_trunk,$(PYTHON) scripts/trunk_report.py --lef $(DERIVATIVE_LEFS) \
	  --def $(TOP_FINAL).def --ports clk reg_clk --report $(DERIVATIVE_TRUNK)/top.txt,$(DERIVATIVE_TRUNK)/top.log)
	$(call measured,derivative_trunk,$(PYTHON) scripts/derivative_levels.py trunk --lane $(DERIVATIVE_TRUNK)/lane.txt \
	  --top $(DERIVATIVE_TRUNK)/top.txt --report $(DERIVATIVE_TRUNK)/levels.txt,$(DERIVATIVE_TRUNK)/levels.log)

# Utilization as the outline counts it, and the lane's packing
derivative-utilization: derivative-inputs
	$(call measured,derivative_utilization,$(PYTHON) scripts/routed_utilization.py --lef $(DERIVATIVE_LEFS) \
	  --top-def $(TOP_FINAL).def --lane-def $(LANE_FINAL).def --outline $(OUTLINE_JSON) \
	  --report $(DERIVATIVE_DIR)/utilization.txt,$(DERIVATIVE_DIR)/utilization.log)

# Power of each level from its own sign-off's power check, on the bench's
# workload at the typical corner. The top's run gives each lane the power of
# the lane's own run only where it finds that run, so the top's own part is
# its total less whatever its lane rows hold, and every lane draws the
# lane's own figure.
DERIVATIVE_POWER_LANE ?= $(DERIVATIVE_DIR)/signoff-lane-power
DERIVATIVE_POWER_TOP ?= $(DERIVATIVE_DIR)/signoff-l4-power

$(DERIVATIVE_DIR)/signoff-lane-power/report.json: $(LANE_FINAL).def $(LANE_FINAL).v
	$(SIGNOFF) run signoff/glrt_lane.toml --only power -D results=$(DERIVATIVE_LANE_RESULTS) --out $(@D)

$(DERIVATIVE_DIR)/signoff-l4-power/report.json: $(TOP_FINAL).def $(TOP_FINAL).v
	$(SIGNOFF) run signoff/jarvis_glrt_l4.toml --only power -D results=$(DERIVATIVE_TOP_RESULTS) \
	  -D lane_results=$(DERIVATIVE_LANE_RESULTS) -D lane_views=$(LANE_VIEWS) --out $(@D)

DROP_LANE_MW = $$($(PYTHON) scripts/level_power.py --run $(DERIVATIVE_POWER_LANE))
DROP_TOP_MW = $$($(PYTHON) scripts/level_power.py --run $(DERIVATIVE_POWER_TOP) --part own \
  --blocks $(DERIVATIVE_LANE_INSTANCES))
DROP_POWER_REPORTS = $(DERIVATIVE_POWER_LANE)/report.json $(DERIVATIVE_POWER_TOP)/report.json

# Static drop at the typical corner, in the lane from its Metal5 straps and
# in the top from the chip's straps to the lanes' pins
DERIVATIVE_DROP := $(DERIVATIVE_DIR)/drop
DROP_SOURCE_PITCH ?= 75.6
DROP_RUN = SIGNOFF_MODE=func SIGNOFF_ROLE=typical openroad -no_splash -threads $(DERIVATIVE_THREADS) -exit scripts/static_drop.tcl

$(DERIVATIVE_DROP)/VDD.vsrc: $(TOP_FINAL).def scripts/power_sources.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_sources.py --def $< --pitch $(DROP_SOURCE_PITCH) --out $(@D)/power_sources.toml --vsrc $(@D)

derivative-drop-lane: derivative-inputs $(DROP_POWER_REPORTS)
	@mkdir -p $(DERIVATIVE_DROP)
	$(call measured,derivative_drop,DROP_LEVEL=glrt_lane DROP_POWER_MW=$(DROP_LANE_MW) DROP_OUT=$(DERIVATIVE_DROP)/lane \
	  DROP_LIBERTY="$(LIBERTY_typical)" \
	  DROP_LEFS="$(KIT_LEFS)" DROP_DEF=$(LANE_FINAL).def DROP_SDC=$(LANE_SDC) DROP_SPEF=$(LANE_FINAL).spef \
	  DROP_SOURCES_POWER=FULL DROP_SOURCES_GROUND=FULL $(DROP_RUN),$(DERIVATIVE_DROP)/lane.log)

# $(1) folder, $(2) VDD sources, $(3) VSS sources, $(4) log
define drop_top
	$(call measured,derivative_drop,DROP_LEVEL=jarvis_glrt_l4 DROP_POWER_MW=$(DROP_TOP_MW) DROP_OUT=$(1) \
	  DROP_LIBERTY="$(LIBERTY_typical) $(LANE_LIB_typ)" \
	  DROP_LEFS="$(DERIVATIVE_LEFS)" DROP_DEF=$(TOP_FINAL).def DROP_SDC=$(SYNTH_SDC) DROP_SPEF=$(TOP_FINAL).spef \
	  DROP_SOURCES_POWER=$(2) DROP_SOURCES_GROUND=$(3) DROP_BLOCKS="$(DERIVATIVE_LANE_INSTANCES)" \
	  DROP_BLOCK_POWER_MW=$(DROP_LANE_MW) $(DROP_RUN),$(4))
endef

derivative-drop-top: derivative-inputs $(DROP_POWER_REPORTS) $(DERIVATIVE_DROP)/VDD.vsrc
	$(call drop_top,$(DERIVATIVE_DROP)/top,$(DERIVATIVE_DROP)/VDD.vsrc,$(DERIVATIVE_DROP)/VSS.vsrc,$(DERIVATIVE_DROP)/top.log)

derivative-drop: derivative-drop-lane derivative-drop-top
	$(call measured,derivative_drop,$(PYTHON) scripts/derivative_levels.py drop --lane $(DERIVATIVE_DROP)/lane/drop.json \
	  --top $(DERIVATIVE_DROP)/top/drop.json --report $(DERIVATIVE_DROP)/levels.txt,$(DERIVATIVE_DROP)/levels.log)

# The lane's timing views against the routed lane's own timing, every port
# arc at every corner over the block's sweeps of clock slew, data slew and
# load and at its check point. The lane is timed as its views were written
# (the flow's extraction, the views' SDC, no grade), and each view alone in a
# wrapper under the same SDC. Sessions run side by side, one a corner and part.
LANE_ARCS := $(DERIVATIVE_DIR)/lane_views
LANE_ARCS_JOBS ?= 6
LANE_ARCS_PARTS := clock clock_high data data_high load check
LANE_ARCS_ROLE_slow := slow
LANE_ARCS_ROLE_typ := typical
LANE_ARCS_ROLE_fast := fast
LANE_ARCS_RUN = ARCS_NETLIST=$(LANE_FINAL).v ARCS_TOP=glrt_lane ARCS_SPEF=$(LANE_FINAL).spef \
  ARCS_SDC=$(LANE_VIEWS_WORK)/views.sdc ARCS_DERATES=none

$(LANE_ARCS)/view_top.v: rtl/glrt_lane.sv scripts/view_wrapper.py scripts/view_ports.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/view_wrapper.py --rtl rtl/glrt_lane.sv --module glrt_lane --out $@

# $(1) view corner, $(2) part
define lane_arcs_part
$(LANE_ARCS)/$(1)/lane_$(2).txt: $(LANE_FINAL).v $(LANE_FINAL).spef $(LANE_VIEWS_WORK)/views.sdc scripts/view_arcs.tcl
	@mkdir -p $$(@D)
	$$(LANE_ARCS_RUN) ARCS_LIBERTY="$$(LIBERTY_$(LANE_ARCS_ROLE_$(1)))" ARCS_ROLE=$(LANE_ARCS_ROLE_$(1)) \
	  ARCS_POINTS="$$(ARCS_POINTS_$(2))" ARCS_OUT=$$@.new sta -no_splash -exit scripts/view_arcs.tcl \
	  > $$(@D)/lane_$(2).log 2>&1 || { tail -5 $$(@D)/lane_$(2).log; exit 1; }
	mv $$@.new $$@
endef

# $(1) view corner
define lane_arcs_corner
$(foreach part,$(LANE_ARCS_PARTS),$(eval $(call lane_arcs_part,$(1),$(part))))

$(LANE_ARCS)/$(1)/lane.txt: $(foreach part,$(LANE_ARCS_PARTS),$(LANE_ARCS)/$(1)/lane_$(part).txt)
	{ head -1 $$<; for part in $$^; do tail -n +2 $$$$part; done; } > $$@

$(LANE_ARCS)/$(1)/view.txt: $(LANE_VIEWS)/glrt_lane_$(1).lib $(LANE_ARCS)/view_top.v $(LANE_VIEWS_WORK)/views.sdc \
  scripts/view_arcs.tcl
	@mkdir -p $$(@D)
	ARCS_LIBERTY=$$< ARCS_NETLIST=$(LANE_ARCS)/view_top.v ARCS_TOP=view_top ARCS_SPEF=none \
	  ARCS_SDC=$(LANE_VIEWS_WORK)/views.sdc ARCS_ROLE=$(LANE_ARCS_ROLE_$(1)) ARCS_DERATES=none ARCS_EDGES=both \
	  ARCS_POINTS="$$(foreach part,$(LANE_ARCS_PARTS),$$(ARCS_POINTS_$$(part)))" ARCS_OUT=$$@.new \
	  sta -no_splash -exit scripts/view_arcs.tcl > $$(@D)/view.log 2>&1 || { tail -5 $$(@D)/view.log; exit 1; }
	mv $$@.new $$@
endef
$(foreach corner,slow typ fast,$(eval $(call lane_arcs_corner,$(corner))))

LANE_ARCS_TABLES := $(foreach corner,slow typ fast,$(LANE_ARCS)/$(corner)/lane.txt $(LANE_ARCS)/$(corner)/view.txt)

# The timer's own arrival is the registers' rising edge, so only the rise
# latency arcs are compared
derivative-lane-views: derivative-inputs
	$(MAKE) --no-print-directory -j$(LANE_ARCS_JOBS) $(LANE_ARCS_TABLES)
	@failed=0; for corner in slow typ fast; do \
	  status=0; $(PYTHON) scripts/check_view_arcs.py --grid --rising-latency --cell glrt_lane \
	    --liberty $(LANE_VIEWS)/glrt_lane_$$corner.lib --model-arcs $(LANE_ARCS)/$$corner/view.txt \
	    --arcs $(LANE_ARCS)/$$corner/lane.txt --report $(LANE_ARCS)/$$corner/check.txt > $(LANE_ARCS)/$$corner/check.log \
	    || status=$$?; \
	  echo "lane views $$corner: $$(head -1 $(LANE_ARCS)/$$corner/check.log)"; \
	  if [ $$status = 1 ]; then failed=1; elif [ $$status != 0 ]; then cat $(LANE_ARCS)/$$corner/check.log; \
	    echo "lane_views: status $$status at $$corner is not a measured miss and no row passes it"; exit 1; fi; \
	done; \
	if [ $$failed = 1 ]; then $(call pending_miss,lane_views) \
	  || { echo "lane_views: arcs beyond 1%, and signoff/pending lists no lane_views row"; exit 1; }; fi

# Every scan chain flushed through both levels' netlists, then broken copies
# of the top's and of the lane's netlist, each of which must fail
DERIVATIVE_SCAN = SCAN_NETLIST=$(TOP_FINAL).v SCAN_LANE_NETLIST=$(LANE_FINAL).v SCAN_TOP=jarvis_glrt_l4 \
  SCAN_TOP_CHAIN=13 SCAN_BUILD=$(DERIVATIVE_DIR)/scan SCAN_THREADS=$(DERIVATIVE_THREADS)

derivative-scan: derivative-inputs
	$(call measured,derivative_scan,$(DERIVATIVE_SCAN) bash tools/scan_shift.sh,$(DERIVATIVE_DIR)/scan.log)
	@grep -E "^(SCAN SHIFT|[0-9]+ of [0-9]+ scan flops)" $(DERIVATIVE_DIR)/scan.log
	$(DERIVATIVE_SCAN) bash tools/scan_shift.sh --bad > $(DERIVATIVE_DIR)/scan_bad.log 2>&1 \
	  || { tail -5 $(DERIVATIVE_DIR)/scan_bad.log; exit 1; }
	@grep -E ": the flush fails" $(DERIVATIVE_DIR)/scan_bad.log

DERIVATIVE_STEPS := derivative-flat derivative-skew-slow derivative-skew-typical derivative-skew-fast derivative-trunk \
  derivative-utilization derivative-drop derivative-scan derivative-levels-slack derivative-fill-timing derivative-lane-views

derivative-measures: derivative-inputs
	$(call run_steps,derivative-measures,$(DERIVATIVE_STEPS))

# CI leaves out the measures that need the sign-off's power and slack runs
# (drop, fill timing, the levels' slack) and the lane's views over the grid,
# which together take about 26 minutes; make signoff-derivative runs them all
DERIVATIVE_CI_STEPS := $(filter-out derivative-drop derivative-levels-slack derivative-fill-timing \
  derivative-lane-views,$(DERIVATIVE_STEPS))

derivative-measures-ci: derivative-inputs
	$(call run_steps,derivative-measures-ci,$(DERIVATIVE_CI_STEPS))

# Bad cases of the measures' own scripts
DERIVATIVE_CASES := $(DERIVATIVE_DIR)/cases
SKEW_FLAT_CASE := tests/cases/skew_flat
FLAT_TIMING_CASE := tests/cases/flat_timing

# The measures' gate passes a listed miss and fails, with the row, on a Tcl
# error, a script that stops on its input and a netlist that is not there
SKEW_GATE_CASE = $(call measured_gate,derivative_skew,SKEW_CORNER=slow SKEW_LIBERTY=$(CELL_LIBERTY)_slow_1p08V_125C.lib \
  SKEW_NETLIST=$(1) SKEW_SPEF=$(FLAT_TIMING_CASE)/top.spef SKEW_TOP=case_top SKEW_SDC=$(FLAT_TIMING_CASE)/case.sdc \
  SKEW_LANE=case_lane SKEW_LANE_NETLIST=$(FLAT_TIMING_CASE)/lane.v SKEW_LANE_SPEF=$(SKEW_FLAT_CASE)/lane_late.spef \
  SKEW_LANE_INSTANCES="u_lane_0 {u_glrt.u_lane[1].lane}" SKEW_MACROS=0 SKEW_REPORT=$(DERIVATIVE_CASES)/skew_gate.txt \
  SKEW_PINS=$(DERIVATIVE_CASES)/skew_gate.pins $(FLAT_EXE) -threads 1 -exit scripts/clock_skew.tcl,\
  $(DERIVATIVE_CASES)/skew_gate.log,$(PENDING_CASE))

check-derivative-cases:
	@mkdir -p $(DERIVATIVE_CASES)
	$(call expect_failures,SKEW_CORNER=slow SKEW_LIBERTY=$(CELL_LIBERTY)_slow_1p08V_125C.lib \
	  SKEW_NETLIST=$(FLAT_TIMING_CASE)/top.v SKEW_SPEF=$(FLAT_TIMING_CASE)/top.spef SKEW_TOP=case_top \
	  SKEW_SDC=$(FLAT_TIMING_CASE)/case.sdc SKEW_LANE=case_lane SKEW_LANE_NETLIST=$(FLAT_TIMING_CASE)/lane.v \
	  SKEW_LANE_SPEF=$(SKEW_FLAT_CASE)/lane_late.spef SKEW_LANE_INSTANCES="u_lane_0 {u_glrt.u_lane[1].lane}" \
	  SKEW_MACROS=0 SKEW_REPORT=$(DERIVATIVE_CASES)/skew.txt SKEW_PINS=$(DERIVATIVE_CASES)/skew.pins \
	  $(FLAT_EXE) -threads 1 -exit scripts/clock_skew.tcl,$(DERIVATIVE_CASES)/skew.log,clock_skew (flat),\
	  $(SKEW_FLAT_CASE)/expected_failures.txt)
	$(call expect_failures,$(PYTHON) scripts/derivative_levels.py trunk --lane tests/cases/derivative_levels/lane_trunk.txt \
	  --top tests/cases/derivative_levels/top_trunk.txt --report $(DERIVATIVE_CASES)/trunk_levels.txt,\
	  $(DERIVATIVE_CASES)/trunk_levels.log,trunk levels,tests/cases/derivative_levels/expected_trunk.txt)
	$(call expect_failures,$(PYTHON) scripts/derivative_levels.py drop --lane tests/cases/derivative_levels/lane_drop.json \
	  --top tests/cases/derivative_levels/top_drop.json --report $(DERIVATIVE_CASES)/drop_levels.txt,\
	  $(DERIVATIVE_CASES)/drop_levels.log,drop levels,tests/cases/derivative_levels/expected_drop.txt)
	$(call expect_failures,$(PYTHON) scripts/check_view_arcs.py --grid --rising-latency --liberty tests/cases/views/slow.lib \
	  --model-arcs tests/cases/lane_views/arcs_view.txt --arcs tests/cases/lane_views/arcs.txt \
	  --report $(DERIVATIVE_CASES)/lane_views.txt,$(DERIVATIVE_CASES)/lane_views.log,check_view_arcs (grid),\
	  tests/cases/lane_views/expected_failures.txt)
	$(call expect_failures,{ $(PYTHON) scripts/level_power.py --run tests/cases/level_power/failed 2>&1; \
	  $(PYTHON) scripts/level_power.py --run tests/cases/level_power/unlisted --part own --blocks 'u_lane[0]' 'u_lane[1]' 2>&1; },\
	  $(DERIVATIVE_CASES)/level_power.log,level_power,tests/cases/level_power/expected_failures.txt)
	$(call expect_failures,$(PYTHON) scripts/slack_table.py --column case=tests/cases/slack_table/partial \
	  --report $(DERIVATIVE_CASES)/slack_table.txt,$(DERIVATIVE_CASES)/slack_table.log,slack_table,\
	  tests/cases/slack_table/expected_failures.txt)
	$(call expect_failures,$(PYTHON) scripts/slack_table.py --column case=tests/cases/slack_table/bad_flat.txt \
	  --report $(DERIVATIVE_CASES)/slack_table_flat.txt,$(DERIVATIVE_CASES)/slack_table_flat.log,slack_table (flat),\
	  tests/cases/slack_table/expected_flat.txt)
	$(call expect_failures,$(PYTHON) scripts/routed_utilization.py --lef $(KIT_LEFS) tests/cases/utilization/lane.lef \
	  --top-def tests/cases/utilization/top.def --lane-def tests/cases/utilization/lane.def \
	  --outline $(OUTLINE_JSON) --report $(DERIVATIVE_CASES)/utilization.txt,$(DERIVATIVE_CASES)/utilization.log,routed_utilization,\
	  tests/cases/utilization/expected_failures.txt)
	$(call expect_gate,passed,skew gate (listed spread),$(call SKEW_GATE_CASE,$(FLAT_TIMING_CASE)/top.v),\
	  $(DERIVATIVE_CASES)/skew_gate_miss.log,derivative_skew: the miss is listed)
	$(call expect_gate,failed,skew gate (empty netlist),$(call SKEW_GATE_CASE,$(SKEW_FLAT_CASE)/empty.v),\
	  $(DERIVATIVE_CASES)/skew_gate_empty.log,derivative_skew: status 1 without a FAIL verdict is not a measured miss)
	$(call expect_gate,failed,drop gate (no figures),$(call measured_gate,derivative_drop,$(PYTHON) scripts/derivative_levels.py drop \
	  --lane tests/cases/derivative_levels/empty_drop.json --top tests/cases/derivative_levels/top_drop.json \
	  --report $(DERIVATIVE_CASES)/drop_gate.txt,$(DERIVATIVE_CASES)/drop_gate.log,$(PENDING_CASE)),\
	  $(DERIVATIVE_CASES)/drop_gate_case.log,derivative_drop: status 2 is not a measured miss)
	$(call expect_gate,failed,scan gate (missing netlist),$(call measured_gate,derivative_scan,\
	  SCAN_NETLIST=$(DERIVATIVE_CASES)/absent.v SCAN_BUILD=$(DERIVATIVE_CASES)/scan bash tools/scan_shift.sh,\
	  $(DERIVATIVE_CASES)/scan_gate.log,$(PENDING_CASE)),$(DERIVATIVE_CASES)/scan_gate_case.log,\
	  derivative_scan: status 2 is not a measured miss)
	$(call expect_gate,failed,lane views gate (empty table),$(call pending_gate,lane_views,$(PYTHON) scripts/check_view_arcs.py \
	  --grid --rising-latency --liberty tests/cases/views/empty_table.lib --model-arcs tests/cases/lane_views/arcs_view.txt \
	  --arcs tests/cases/lane_views/arcs.txt --report $(DERIVATIVE_CASES)/lane_views_gate.txt,$(PENDING_CASE)),\
	  $(DERIVATIVE_CASES)/lane_views_gate.log,lane_views: status 2 is not a measured miss)

# The top's drop fed only at the first source of each net, at its west end,
# must break the limit
check-derivative-drop-case: derivative-inputs $(DROP_POWER_REPORTS) $(DERIVATIVE_DROP)/VDD.vsrc
	@mkdir -p $(DERIVATIVE_CASES)/drop
	head -1 $(DERIVATIVE_DROP)/VDD.vsrc > $(DERIVATIVE_CASES)/drop/VDD.vsrc
	head -1 $(DERIVATIVE_DROP)/VSS.vsrc > $(DERIVATIVE_CASES)/drop/VSS.vsrc
	$(call expect_failures,DROP_LEVEL=jarvis_glrt_l4 DROP_POWER_MW=$(DROP_TOP_MW) DROP_OUT=$(DERIVATIVE_CASES)/drop \
	  DROP_LIBERTY="$(LIBERTY_typical) $(LANE_LIB_typ)" DROP_LEFS="$(DERIVATIVE_LEFS)" DROP_DEF=$(TOP_FINAL).def \
	  DROP_SDC=$(SYNTH_SDC) DROP_SPEF=$(TOP_FINAL).spef DROP_SOURCES_POWER=$(DERIVATIVE_CASES)/drop/VDD.vsrc \
	  DROP_SOURCES_GROUND=$(DERIVATIVE_CASES)/drop/VSS.vsrc DROP_BLOCKS="$(DERIVATIVE_LANE_INSTANCES)" \
	  DROP_BLOCK_POWER_MW=$(DROP_LANE_MW) $(DROP_RUN),$(DERIVATIVE_CASES)/drop.log,static_drop,\
	  tests/cases/drop/expected_failures.txt)

.PHONY: derivative-inputs derivative-parasitics derivative-fill-parasitics derivative-flat derivative-fill-timing \
  derivative-levels-slack derivative-lane-views derivative-skew derivative-trunk derivative-utilization derivative-drop \
  derivative-drop-lane derivative-drop-top derivative-scan derivative-measures derivative-measures-ci check-derivative-cases \
  check-derivative-drop-case
