# Hold slack of the routed stages at both levels of the derivative, and the
# endpoints that hold buffers pad, with laypnr as the timer, included by the
# main Makefile after tools/l4.mk and tools/lane.mk
#   make hold-stages | lane-hold-stages | l4-hold-stages [LAYOUT_THREADS=4]

HOLD_DIR ?= $(BUILD)/hold
LANE_HOLD_STAGES := 5_1_grt.odb 5_3_fillcell.odb 5_route.odb 6_final.odb
L4_HOLD_STAGES := 5_1_grt.odb 5_3_fillcell.odb 5_4_trunk_eco.odb 5_route.odb 6_final.odb

# One session a stage, each timed on the flow's corners after extraction.
# The buffers that stand at global route are named first, so that the
# routed database's classes tell them from the routed repair's.
# $(1) level, $(2) its flow's make, $(3) stages, $(4) results
define hold_level
$(1)-hold-stages: $(4)/6_final.odb
	@mkdir -p $(HOLD_DIR)/$(1)
	@rm -f $(HOLD_DIR)/$(1)/*.txt $(HOLD_DIR)/$(1)/*.names
	@for stage in $(3); do \
	  name=$$$${stage%.odb}; classes=; names=0; \
	  case $$$$stage in 5_1_grt.odb) names=1;; 5_3_fillcell.odb) classes=$(abspath $(HOLD_DIR))/$(1)/classes.txt;; esac; \
	  HOLD_STAGE=$$$$stage HOLD_SDC=5_route.sdc HOLD_OUT=$(abspath $(HOLD_DIR))/$(1)/$$$$name.txt \
	    HOLD_NAMES_ONLY=$$$$names HOLD_CLASSES=$$$$classes EARLIER_HOLD=$(abspath $(HOLD_DIR))/$(1)/5_1_grt.txt \
	    $(2) run RUN_SCRIPT=$(CURDIR)/scripts/hold_stages.tcl RUN_LOG_NAME_STEM=hold_$$$$name > /dev/null; \
	  test -s $(HOLD_DIR)/$(1)/$$$$name.txt || { echo "$(1): no hold figures for $$$$stage"; exit 1; }; \
	done
	$(PYTHON) scripts/hold_shift.py --level $(1) --stages $(foreach stage,$(filter-out 5_1_grt.odb,$(3)),$(HOLD_DIR)/$(1)/$(stage:.odb=.txt)) \
	  --classes $(HOLD_DIR)/$(1)/classes.txt --report $(HOLD_DIR)/$(1)/shift.txt
endef

$(eval $(call hold_level,lane,$(LANE_FLOW_MAKE),$(LANE_HOLD_STAGES),$(LANE_RESULTS)))
$(eval $(call hold_level,l4,$(L4_FLOW_MAKE),$(L4_HOLD_STAGES),$(L4_RESULTS)))

hold-stages: lane-hold-stages l4-hold-stages

.PHONY: hold-stages lane-hold-stages l4-hold-stages

# The stage table on its bad cases: a stage without the fast corner's hold
# and a line that cannot be read must both stop it
HOLD_CASE := tests/cases/hold_shift

check-hold-case:
	@mkdir -p $(HOLD_DIR)
	$(call expect_failures,$(PYTHON) scripts/hold_shift.py --level case --stages $(HOLD_CASE)/repaired.txt \
	  $(HOLD_CASE)/no_fast_hold.txt --report $(HOLD_DIR)/case.txt,$(HOLD_DIR)/case_missing.log,hold_shift (missing),\
	  $(HOLD_CASE)/expected_missing.txt)
	$(call expect_failures,$(PYTHON) scripts/hold_shift.py --level case --stages $(HOLD_CASE)/repaired.txt \
	  $(HOLD_CASE)/unreadable.txt --report $(HOLD_DIR)/case.txt,$(HOLD_DIR)/case_unreadable.log,hold_shift (unreadable),\
	  $(HOLD_CASE)/expected_unreadable.txt)

.PHONY: check-hold-case
