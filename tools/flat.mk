# Flat timing of jarvis_glrt_l4 across both levels, with laypnr as the timer,
# included by the main Makefile
#   make flat-place | flat-final | flat-fill [FLAT_CORNERS="slow typical fast"] [FLAT_MODES="func shift"]
#   make check-flat-case

FLAT_DIR ?= $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_CORNERS ?= slow typical fast
FLAT_MODES ?= func shift
FLAT_SDC ?= $(SYNTH_SDC)
FLAT_EXE ?= $(LAYOUT_EXE)
FLAT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

FLAT_TOP := jarvis_glrt_l4
FLAT_LANE := glrt_lane
FLAT_LANE_INSTANCES ?= u_glrt.u_lane[0].lane u_glrt.u_lane[1].lane u_glrt.u_lane[2].lane u_glrt.u_lane[3].lane

# Each level's layout results, from its own flow or as the measures across
# the levels are given them on the command line
FLAT_TOP_RESULTS ?= $(or $(DERIVATIVE_TOP_RESULTS),$(BUILD)/l4/flow/results/ihp-sg13g2/$(FLAT_TOP)/base)
FLAT_LANE_RESULTS ?= $(or $(DERIVATIVE_LANE_RESULTS),$(BUILD)/glrt_lane/flow/results/ihp-sg13g2/$(FLAT_LANE)/base)
FLAT_PLACED := 3_6_place_repair_timing.odb

# At placement laypnr writes each level's netlist and the parasitics that it
# estimates from the placement. The clocks are ideal there, since no tree is
# built yet. The routed levels give their final netlist, and their parasitics
# are extracted at every corner as the sign-off extracts them (below), once
# as routed and once with the fill as grounded metal.
# $(1) level, $(2) TOP or LANE, $(3) corner
FLAT_NETLIST_place = $(FLAT_DIR)/place/$(1).v
FLAT_SPEF_place = $(FLAT_DIR)/place/$(1).spef
FLAT_CLOCKS_place := ideal
FLAT_NETLIST_final = $(FLAT_$(2)_RESULTS)/6_final.v
FLAT_SPEF_final = $(FLAT_RC_DIR)/$(FLAT_RC_$(2))/$(3).spef
FLAT_CLOCKS_final := propagated
FLAT_NETLIST_fill = $(FLAT_$(2)_RESULTS)/6_final.v
FLAT_SPEF_fill = $(FLAT_RC_DIR)/$(FLAT_RC_$(2))_fill/$(3).spef
FLAT_CLOCKS_fill := propagated

# Parasitics of the routed levels
# The sign-off extracts each level once with the kit's rules and scales the
# capacitance alone for the slow and fast corners (its SPEFs differ only in
# C_UNIT), so we do the same. The fill variant turns every fill shape into
# VSS wiring first, because the extraction leaves fill out.
FLAT_RC_DIR ?= $(FLAT_DIR)/parasitics
FLAT_RC_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FLAT_RC_TOP := top
FLAT_RC_LANE := lane
FLAT_C_SCALE_slow := 1.12
FLAT_C_SCALE_typical := 1
FLAT_C_SCALE_fast := 0.88

# $(1) level key, $(2) its final DEF, $(3) its LEFs
define flat_extraction
$(FLAT_RC_DIR)/$(1)/source.sha256: FORCE
	@mkdir -p $$(@D)
	@test -s $(2) || { echo "flat: no $(2)"; exit 1; }
	@sha256sum $(2) $(3) flow/extract_def.tcl > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLAT_RC_DIR)/$(1)_fill/6_final.def: $(FLAT_RC_DIR)/$(1)/source.sha256 flow/fill_as_metal.tcl
	@mkdir -p $$(@D)
	FILL_LEFS="$(3)" FILL_DEF=$(2) FILL_METAL_DEF=$$@.new openroad -no_splash -exit flow/fill_as_metal.tcl \
	  > $$(@D)/fill_as_metal.log 2>&1 || { tail -5 $$(@D)/fill_as_metal.log; exit 1; }
	@grep '^fill_as_metal' $$(@D)/fill_as_metal.log
	mv $$@.new $$@

$(FLAT_RC_DIR)/$(1)/typical.spef: $(FLAT_RC_DIR)/$(1)/source.sha256
	EXTRACT_LEFS="$(3)" EXTRACT_DEF=$(2) EXTRACT_RULES=$$(FLAT_RC_RULES) EXTRACT_SPEF=$$@.new \
	  openroad -no_splash -threads $$(FLAT_THREADS) -exit flow/extract_def.tcl > $$(@D)/extract.log 2>&1 \
	  || { tail -5 $$(@D)/extract.log; exit 1; }
	@grep '^extract_def' $$(@D)/extract.log
	mv $$@.new $$@

$(FLAT_RC_DIR)/$(1)_fill/typical.spef: $(FLAT_RC_DIR)/$(1)_fill/6_final.def
	EXTRACT_LEFS="$(3)" EXTRACT_DEF=$$< EXTRACT_RULES=$$(FLAT_RC_RULES) EXTRACT_SPEF=$$@.new \
	  openroad -no_splash -threads $$(FLAT_THREADS) -exit flow/extract_def.tcl > $$(@D)/extract.log 2>&1 \
	  || { tail -5 $$(@D)/extract.log; exit 1; }
	@grep '^extract_def' $$(@D)/extract.log
	mv $$@.new $$@
endef

$(eval $(call flat_extraction,top,$(FLAT_TOP_RESULTS)/6_final.def,$$(KIT_LEFS) $$(LANE_LEF)))
$(eval $(call flat_extraction,lane,$(FLAT_LANE_RESULTS)/6_final.def,$$(KIT_LEFS)))

# The slow and fast corners differ from the nominal SPEF in C_UNIT alone
$(FLAT_RC_DIR)/%/slow.spef $(FLAT_RC_DIR)/%/fast.spef: $(FLAT_RC_DIR)/%/typical.spef
	sed '/^\*C_UNIT 1 PF$$/s//*C_UNIT $(FLAT_C_SCALE_slow) PF/' $< > $(@D)/slow.spef.new
	sed '/^\*C_UNIT 1 PF$$/s//*C_UNIT $(FLAT_C_SCALE_fast) PF/' $< > $(@D)/fast.spef.new
	@grep -q '^\*C_UNIT $(FLAT_C_SCALE_slow) PF$$' $(@D)/slow.spef.new && grep -q '^\*C_UNIT $(FLAT_C_SCALE_fast) PF$$' \
	  $(@D)/fast.spef.new || { echo "flat: $< gives no C_UNIT of 1 PF to scale"; exit 1; }
	mv $(@D)/slow.spef.new $(@D)/slow.spef
	mv $(@D)/fast.spef.new $(@D)/fast.spef

# $(1) level, $(2) its placed database
define flat_placed
$(FLAT_DIR)/place/$(1).spef: $(2) flow/placed_parasitics.tcl
	@mkdir -p $$(@D)
	@test -s $(2) || { echo "flat: no placed database $(2)"; exit 1; }
	PLACED_ODB=$(2) PLACED_LIBERTY="$$(LIBERTY_slow)" PLACED_NETLIST=$$(FLAT_DIR)/place/$(1).v PLACED_SPEF=$$@ \
	  PLATFORM_DIR=$$(FLAT_PLATFORM) $$(FLAT_EXE) -threads $$(FLAT_THREADS) -exit flow/placed_parasitics.tcl \
	  > $$(FLAT_DIR)/place/$(1).log 2>&1 || { tail -5 $$(FLAT_DIR)/place/$(1).log; rm -f $$@; exit 1; }
	@test -s $$@ && test -s $$(FLAT_DIR)/place/$(1).v || { echo "flat: no netlist or SPEF written for $(1)"; rm -f $$@; exit 1; }

$(FLAT_DIR)/place/$(1).v: $(FLAT_DIR)/place/$(1).spef ;
endef

$(eval $(call flat_placed,$(FLAT_TOP),$(FLAT_TOP_RESULTS)/$(FLAT_PLACED)))
$(eval $(call flat_placed,$(FLAT_LANE),$(FLAT_LANE_RESULTS)/$(FLAT_PLACED)))

# One session for each stage, corner and mode. The script ends with 1 only
# after it has written its figures and found a violation, which stands at
# placement and must be listed in signoff/pending once routed. Any other
# failure, a bad input first of all, stops the target.
# $(1) stage, $(2) corner, $(3) mode
define flat_session
$(FLAT_DIR)/$(1)/$(2)_$(3).txt: $(call FLAT_NETLIST_$(1),$(FLAT_TOP),TOP) $(call FLAT_SPEF_$(1),$(FLAT_TOP),TOP,$(2)) \
  $(call FLAT_NETLIST_$(1),$(FLAT_LANE),LANE) $(call FLAT_SPEF_$(1),$(FLAT_LANE),LANE,$(2)) \
  scripts/flat_timing.tcl $(FLAT_SDC) $(GRADE_DIR)/grade.tcl
	@mkdir -p $$(@D)
	@status=0; FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_CLOCKS=$(FLAT_CLOCKS_$(1)) FLAT_LIBERTY="$$(LIBERTY_$(2))" \
	  FLAT_TOP=$(FLAT_TOP) FLAT_TOP_NETLIST=$(call FLAT_NETLIST_$(1),$(FLAT_TOP),TOP) \
	  FLAT_TOP_SPEF=$(call FLAT_SPEF_$(1),$(FLAT_TOP),TOP,$(2)) FLAT_LANE=$(FLAT_LANE) \
	  FLAT_LANE_NETLIST=$(call FLAT_NETLIST_$(1),$(FLAT_LANE),LANE) \
	  FLAT_LANE_SPEF=$(call FLAT_SPEF_$(1),$(FLAT_LANE),LANE,$(2)) FLAT_LANE_INSTANCES="$$(FLAT_LANE_INSTANCES)" \
	  FLAT_SDC=$$(FLAT_SDC) FLAT_REPORT=$$(@D)/$(2)_$(3).rpt FLAT_FIGURES=$$@.new \
	  $$(FLAT_EXE) -threads $$(FLAT_THREADS) -exit scripts/flat_timing.tcl > $$(@D)/$(2)_$(3).log 2>&1 || status=$$$$?; \
	grep '^flat_timing:' $$(@D)/$(2)_$(3).log; \
	if [ $$$$status = 0 ] || { [ $$$$status = 1 ] && grep -q '^flat_timing: .*: VIOLATED$$$$' $$(@D)/$(2)_$(3).log; }; \
	then mv $$@.new $$@; else tail -5 $$(@D)/$(2)_$(3).log; rm -f $$@.new; exit 1; fi
endef

$(foreach stage,place final fill,$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
  $(eval $(call flat_session,$(stage),$(corner),$(mode))))))

# Figures of every corner and mode in one table
define flat_table
	@{ head -1 $(firstword $(1)); for file in $(1); do tail -n +2 $$file; done; } > $(FLAT_DIR)/$(2)/figures.txt
	@cat $(FLAT_DIR)/$(2)/figures.txt
endef

FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/$(1)/$(corner)_$(mode).txt))

# A check violated at a corner passes only while signoff/pending lists it
# under the stage's key with the check and the corner appended, as in
# flat_timing_hold_fast, and only as far as the worst slack that begins the
# row's text. Both modes share that row.
# $(1) stage's key, $(2) figures of each corner and mode, $(3) pending list in place of signoff/pending
define flat_gate
misses=""; \
for file in $(2); do \
  row=$$(awk 'NR == 1 && $$1 != "corner" { exit 1 } NR == 2 && NF == 8 && $$5 ~ /^[0-9]+$$/ && $$8 ~ /^[0-9]+$$/ \
    { print $$1, $$3, $$5, $$6, $$8 }' $$file) && [ -n "$$row" ] || { echo "$(1): cannot read the figures in $$file"; exit 1; }; \
  set -- $$row; \
  [ $$3 = 0 ] || misses="$$misses $(1)_setup_$$1=$$2"; \
  [ $$5 = 0 ] || misses="$$misses $(1)_hold_$$1=$$4"; \
done; \
pending=$(or $(strip $(3)),signoff/pending); failed=0; \
for miss in $$misses; do \
  key=$${miss%%=*}; slack=$${miss#*=}; \
  listed=$$(awk -v key=$$key '$$1 == key { print $$2; exit }' $$pending); \
  if [ -z "$$listed" ]; then echo "$$key: violated by $$slack ns, and $$pending lists no $$key row"; failed=1; \
  elif ! echo "$$listed" | grep -qE '^-[0-9]+\.[0-9]+$$'; then echo "$$key: the row does not begin with its worst slack"; failed=1; \
  elif awk -v slack=$$slack -v listed=$$listed 'BEGIN { exit !(slack < listed - 0.0005) }'; then \
    echo "$$key: $$slack ns is worse than the $$listed ns that $$pending lists"; failed=1; \
  else echo "$$key: $$slack ns, within the $$listed ns that $$pending lists"; fi; \
done; \
[ $$failed = 0 ]
endef

flat-place: $(call FLAT_RUNS,place)
	$(call flat_table,$^,place)
	@$(call flat_gate,flat_timing_place,$^)

flat-final: $(call FLAT_RUNS,final)
	$(call flat_table,$^,final)
	@$(call flat_gate,flat_timing,$^)

flat-fill: $(call FLAT_RUNS,fill)
	$(call flat_table,$^,fill)
	@$(call flat_gate,flat_timing_fill,$^)

# The script on a small case of two lanes: it must pass the good case and
# stop on each bad one with every expected failure. The gate must pass only
# the violated check and corner that a row names.
FLAT_CASE := tests/cases/flat_timing
FLAT_CASE_RUN = FLAT_CORNER=slow FLAT_MODE=func FLAT_TOP=case_top FLAT_LANE=case_lane \
  FLAT_LANE_INSTANCES="u_lane_0 {u_glrt.u_lane[1].lane}" FLAT_LIBERTY=$(CELL_LIBERTY)_slow_1p08V_125C.lib \
  FLAT_TOP_NETLIST=$(FLAT_CASE)/top.v FLAT_TOP_SPEF=$(FLAT_CASE)/top.spef FLAT_LANE_NETLIST=$(FLAT_CASE)/lane.v \
  FLAT_LANE_SPEF=$(FLAT_CASE)/lane.spef FLAT_SDC=$(FLAT_CASE)/case.sdc FLAT_REPORT=$(FLAT_DIR)/case/$(1).rpt \
  FLAT_FIGURES=$(FLAT_DIR)/case/$(1).txt
FLAT_CASE_TOOL = $(FLAT_EXE) -threads 1 -exit scripts/flat_timing.tcl

# The gate on figures written by hand, with a row for the hold miss at the fast corner alone
FLAT_GATE_CASE = $(call flat_gate,flat_timing,$(foreach name,$(1),$(FLAT_CASE)/figures/$(name).txt),$(FLAT_CASE)/pending)

check-flat-case:
	@mkdir -p $(FLAT_DIR)/case
	@$(call FLAT_CASE_RUN,good) $(FLAT_CASE_TOOL) > $(FLAT_DIR)/case/good.log 2>&1 \
	  || { tail -5 $(FLAT_DIR)/case/good.log; echo "flat_timing failed its good case"; exit 1; }
	@grep '^flat_timing: slow func .*: MET$$' $(FLAT_DIR)/case/good.log
	$(call expect_failures,$(call FLAT_CASE_RUN,missing) FLAT_TOP_NETLIST=$(FLAT_CASE)/missing.v \
	  FLAT_LANE_SPEF=$(FLAT_CASE)/missing.spef $(FLAT_CASE_TOOL),$(FLAT_DIR)/case/missing.log,flat_timing (missing files),\
	  $(FLAT_CASE)/expected_missing.txt)
	$(call expect_failures,$(call FLAT_CASE_RUN,unlinked) FLAT_LANE_NETLIST=$(FLAT_CASE)/lane_unlinked.v \
	  $(FLAT_CASE_TOOL),$(FLAT_DIR)/case/unlinked.log,flat_timing (unlinked cell),$(FLAT_CASE)/expected_unlinked.txt)
	$(call expect_failures,$(call FLAT_CASE_RUN,inputs) FLAT_LANE_INSTANCES="u_lane_0 u_lane_9" \
	  FLAT_TOP_SPEF=$(FLAT_CASE)/top_unannotated.spef FLAT_SDC=$(FLAT_CASE)/bad.sdc $(FLAT_CASE_TOOL),\
	  $(FLAT_DIR)/case/inputs.log,flat_timing (instances, parasitics and constraints),$(FLAT_CASE)/expected_inputs.txt)
	$(call expect_gate,passed,flat gate (hold at fast),$(call FLAT_GATE_CASE,met hold_fast),$(FLAT_DIR)/case/gate_hold_fast.log,\
	  within the -0.012 ns that)
	$(call expect_gate,failed,flat gate (larger hold miss at fast),$(call FLAT_GATE_CASE,met hold_fast_larger),\
	  $(FLAT_DIR)/case/gate_hold_larger.log,flat_timing_hold_fast: -0.120 ns is worse)
	$(call expect_gate,failed,flat gate (row without its slack),$(call flat_gate,flat_timing,$(FLAT_CASE)/figures/hold_fast.txt,\
	  $(FLAT_CASE)/pending_no_slack),$(FLAT_DIR)/case/gate_no_slack.log,flat_timing_hold_fast: the row does not begin)
	$(call expect_gate,failed,flat gate (setup at fast),$(call FLAT_GATE_CASE,hold_fast setup_fast),\
	  $(FLAT_DIR)/case/gate_setup_fast.log,flat_timing_setup_fast: violated)
	$(call expect_gate,failed,flat gate (hold at slow),$(call FLAT_GATE_CASE,hold_fast hold_slow),\
	  $(FLAT_DIR)/case/gate_hold_slow.log,flat_timing_hold_slow: violated)
	$(call expect_gate,failed,flat gate (empty figures),$(call FLAT_GATE_CASE,hold_fast empty),$(FLAT_DIR)/case/gate_empty.log,\
	  flat_timing: cannot read the figures)
	$(call expect_gate,failed,flat gate (missing figures),$(call FLAT_GATE_CASE,hold_fast absent),\
	  $(FLAT_DIR)/case/gate_missing.log,flat_timing: cannot read the figures)

.PHONY: flat-place flat-final flat-fill check-flat-case
