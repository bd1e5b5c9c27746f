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

# A check of our own that fails passes here only while signoff/pending lists
# its miss under the check's key
define pending_miss
{ grep -q '^$(1) ' signoff/pending && echo "$(1): the miss is listed in signoff/pending"; }
endef

# Clock trunk and skew of the routed design
CLOCK_DIR := $(BUILD)/clock
CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell
SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist
LIBERTY_slow := $(CELL_LIBERTY)_slow_1p08V_125C.lib $(SRAM_LIBERTY)_slow_1p08V_125C.lib
LIBERTY_typical := $(CELL_LIBERTY)_typ_1p20V_25C.lib $(SRAM_LIBERTY)_typ_1p20V_25C.lib
LIBERTY_fast := $(CELL_LIBERTY)_fast_1p32V_m40C.lib $(SRAM_LIBERTY)_fast_1p32V_m55C.lib

trunk: $(LAYOUT_RESULTS)/6_final.odb
	@mkdir -p $(CLOCK_DIR)
	$(PYTHON) scripts/trunk_report.py --lef $(KIT_LEFS) --def $(ROUTED_DEF) --report $(CLOCK_DIR)/trunk.txt \
	  || $(call pending_miss,trunk)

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

check-trunk-case:
	@mkdir -p $(CLOCK_DIR)
	$(call expect_failures,$(PYTHON) scripts/trunk_report.py --lef $(KIT_LEFS) --def tests/cases/trunk/bad.def \
	  --report $(CLOCK_DIR)/trunk_case.txt,$(CLOCK_DIR)/trunk_case.log,trunk_report,tests/cases/trunk/expected_failures.txt)

check-skew-case:
	@mkdir -p $(CLOCK_DIR)
	$(call expect_failures,SKEW_CORNER=slow SKEW_LIBERTY="$(LIBERTY_slow)" SKEW_NETLIST=tests/cases/skew/bad.v \
	  SKEW_TOP=skew_case SKEW_SDC=tests/cases/skew/bad.sdc SKEW_MACROS=1 SKEW_REPORT=$(CLOCK_DIR)/skew_case.txt \
	  SKEW_PINS=$(CLOCK_DIR)/skew_case.pins sta -no_splash -exit scripts/clock_skew.tcl,$(CLOCK_DIR)/skew_case.log,clock_skew,\
	  tests/cases/skew/expected_failures.txt)

check-views-case:
	@mkdir -p $(VIEWS_DIR)
	$(call expect_failures,$(PYTHON) scripts/check_views.py --slow tests/cases/views/slow.lib \
	  --typical tests/cases/views/typical.lib --fast tests/cases/views/fast.lib \
	  --report $(VIEWS_DIR)/views_case.txt,$(VIEWS_DIR)/views_case.log,check_views,tests/cases/views/expected_failures.txt)

# Every scan chain flushed in the simulator on the final netlist, and the
# flush shown failing on broken copies
scan-shift: $(LAYOUT_RESULTS)/6_final.odb
	SCAN_NETLIST=$(LAYOUT_RESULTS)/6_final.v SCAN_BUILD=$(BUILD)/scan bash tools/scan_shift.sh

scan-shift-bad: $(LAYOUT_RESULTS)/6_final.odb
	SCAN_NETLIST=$(LAYOUT_RESULTS)/6_final.v SCAN_BUILD=$(BUILD)/scan bash tools/scan_shift.sh --bad

# The routed design against the sign-off's layout and timing checks. It
# passes while every failing item is listed in signoff/pending (SIGNOFF OPEN).
# Antennas are left to the whole sign-off here, because the route stage has
# already run the same check_antennas on the same wires.
routed-signoff: $(LAYOUT_RESULTS)/6_final.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,slack,electrical,clocks \
	  --out $(BUILD)/signoff-routed

# The whole sign-off on the routed design and its GDS, with every check of
# our own, each with its time. The sign-off records its figures in
# runs/signoff.csv. A failed own check does not stop the sign-off, whose
# verdict comes last.
SIGNOFF_STEPS := unit four-state check check-routed trunk skew scan-shift equiv views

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
	if [ -n "$$failed" ]; then echo "signoff: own checks failed:$$failed"; exit 1; fi; \
	exit $$status

# Sign-off on the placed design's constraints and taps
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Testbench and the locked limits
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Unit tests of our own: the grade, the register port and pull, the front end and the lane
unit:
	$(PYTHON) tests/grade/test_grade.py
	bash tests/unit/top/run.sh
	bash tests/unit/est/run.sh
	bash tests/unit/lane/run.sh

# No control output unknown after reset, in a four-state simulation
four-state:
	bash tools/four_state.sh

# CI steps in order, each with its time. A failed step does not stop the
# later ones, as with make -k, except that a failed layout stops the steps
# behind it, which would only build it again.
CI_STEPS := unit four-state bench place early check check-trunk-case check-skew-case check-views-case \
  route check-routed trunk skew scan-shift scan-shift-bad equiv equiv-bad routed-signoff

ci:
	@failed=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; failed="$$failed $$step"; fi; \
	  echo "ci: $$step $$result in $$(($$(date +%s) - start)) s"; \
	  case "$$result $$step" in "FAILED place" | "FAILED route") echo "ci: steps after $$step skipped"; break ;; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi

.PHONY: floorplan place route gds picture check check-bad-case check-routed trunk skew check-trunk-case check-skew-case \
  check-views-case scan-shift scan-shift-bad routed-signoff signoff early bench unit four-state ci
