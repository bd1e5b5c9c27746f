# Routing faults that laypnr reports on the route stage, included by the main Makefile
#   make route-report       the DRC reports and logs of every detailed route, and the final database's unrouted nets
#   make check-route-case   the same check on tests/cases/route, where each run must fail

ROUTE_CHECK_DIR := $(LAYOUT_DIR)/route_check
LAYOUT_LOGS := $(LAYOUT_DIR)/logs/ihp-sg13g2/jarvis_glrt/base
ROUTE_CASE := tests/cases/route

# The first detailed route and the repair's route share one report; any
# other log or report that routes in detail is found in the stage folders
ROUTE_REPORT = $(PYTHON) tools/route/report.py \
  --drc $(LAYOUT_REPORTS)/5_route_drc.rpt --drc $(LAYOUT_REPORTS)/5_4_trunk_drc.rpt \
  --log $(LAYOUT_LOGS)/5_2_route.log --log $(LAYOUT_LOGS)/5_4_trunk_eco.log \
  --logs $(LAYOUT_LOGS) --reports $(LAYOUT_REPORTS)

# Violations alone pass while signoff/pending lists them under route; an
# unrouted net or a report that is missing or can't be read never does
route-report: $(LAYOUT_RESULTS)/6_final.odb
	@mkdir -p $(ROUTE_CHECK_DIR)
	ROUTE_ODB=$(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit tools/route/routed.tcl \
	  > $(ROUTE_CHECK_DIR)/routed.log 2>&1 || { tail -5 $(ROUTE_CHECK_DIR)/routed.log; exit 1; }
	@$(call pending_gate,route,$(ROUTE_REPORT) --routed $(ROUTE_CHECK_DIR)/routed.log --report $(ROUTE_CHECK_DIR)/route.txt)

# Each run must fail with every expected line, and only violations exit
# with 1. The gate passes the violations on the case's row and fails on a
# missing report with the same row.
ROUTE_GATE = $(call pending_gate,route,$(PYTHON) tools/route/report.py --drc $(ROUTE_CASE)/$(1) --log $(ROUTE_CASE)/$(2) \
  --routed $(ROUTE_CASE)/routed.log,$(PENDING_CASE))
ROUTE_CASE_RUN = $(call expect_failures,$(PYTHON) tools/route/report.py $(2),$(ROUTE_CHECK_DIR)/case_$(1).log,route report ($(1)),\
  $(ROUTE_CASE)/expected_$(1).txt)

check-route-case:
	@mkdir -p $(ROUTE_CHECK_DIR)
	$(call ROUTE_CASE_RUN,violations,--drc $(ROUTE_CASE)/drc.rpt --log $(ROUTE_CASE)/route.log \
	  --routed $(ROUTE_CASE)/routed.log)
	$(call ROUTE_CASE_RUN,unrouted,--drc $(ROUTE_CASE)/clean_drc.rpt --log $(ROUTE_CASE)/clean_route.log \
	  --routed $(ROUTE_CASE)/unrouted.log)
	$(call ROUTE_CASE_RUN,missing,--drc $(ROUTE_CASE)/absent.rpt --log $(ROUTE_CASE)/clean_route.log \
	  --routed $(ROUTE_CASE)/absent.log)
	$(call ROUTE_CASE_RUN,unreadable,--drc $(ROUTE_CASE)/unreadable.rpt --log $(ROUTE_CASE)/unfinished.log \
	  --routed $(ROUTE_CASE)/routed.log)
	@$(PYTHON) tools/route/report.py --drc $(ROUTE_CASE)/clean_drc.rpt --log $(ROUTE_CASE)/restarted_route.log \
	  --routed $(ROUTE_CASE)/routed.log > $(ROUTE_CHECK_DIR)/case_restarted.log \
	  || { cat $(ROUTE_CHECK_DIR)/case_restarted.log; echo "route report fails on a route that the router starts again"; exit 1; }
	@echo "route report passes a route that the router starts again before it completes"
	$(call expect_gate,passed,route gate (listed violations),$(call ROUTE_GATE,drc.rpt,route.log),\
	  $(ROUTE_CHECK_DIR)/gate_violations.log,route: the miss is listed)
	$(call expect_gate,failed,route gate (missing report),$(call ROUTE_GATE,absent.rpt,route.log),\
	  $(ROUTE_CHECK_DIR)/gate_missing.log,route: status 2 is not a measured miss)

.PHONY: route-report check-route-case

# The four-lane top's route, trunk ECO and trunk repair, judged the same way
L4_ROUTE_CHECK_DIR = $(L4_LAYOUT_DIR)/route_check

l4-route-report: l4-route
	@mkdir -p $(L4_ROUTE_CHECK_DIR)
	ROUTE_ODB=$(L4_RESULTS)/6_final.odb $(LAYOUT_EXE) -threads $(LAYOUT_THREADS) -no_splash -exit tools/route/routed.tcl \
	  > $(L4_ROUTE_CHECK_DIR)/routed.log 2>&1 || { tail -5 $(L4_ROUTE_CHECK_DIR)/routed.log; exit 1; }
	@$(call pending_gate,l4_route,$(PYTHON) tools/route/report.py --drc $(L4_REPORTS)/5_route_drc.rpt \
	  --drc $(L4_REPORTS)/5_4_trunk_drc.rpt --drc $(L4_REPORTS)/5_5_trunk_repair_drc.rpt --log $(L4_LOGS)/5_2_route.log \
	  --log $(L4_LOGS)/5_4_trunk_eco.log --log $(L4_LOGS)/5_5_trunk_repair.log --logs $(L4_LOGS) --reports $(L4_REPORTS) \
	  --routed $(L4_ROUTE_CHECK_DIR)/routed.log --report $(L4_ROUTE_CHECK_DIR)/route.txt)

.PHONY: l4-route-report
