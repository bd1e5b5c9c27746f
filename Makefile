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
include tools/equiv.mk

PLACED_DEF := $(LAYOUT_DIR)/jarvis_glrt.placed.def
FLOORPLAN_DEF := $(LAYOUT_DIR)/jarvis_glrt.floorplan.def
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

# Layout stages
floorplan: $(FLOORPLAN_DEF)

place: $(PLACED_DEF)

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

picture: $(PICTURE_DIR)/placed.png $(PICTURE_DIR)/density.png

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

# Sign-off on the placed design's constraints and taps
early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# Testbench and the locked limits
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

# Unit tests of our own: the grade, the register port and pull, the front end and the lane
unit:
	$(PYTHON) tests/grade/test_grade.py
	bash tests/unit/top/run.sh
	bash tests/unit/est/run.sh
	bash tests/unit/lane/run.sh

# No control output unknown after reset, in a four-state simulation
four-state:
	bash tools/four_state.sh

ci: unit four-state bench place early check

.PHONY: floorplan place picture check check-bad-case early bench unit four-state ci
