# Four-lane top jarvis_glrt_l4: synthesis with gatesyn and layout with
# laypnr, its four glrt_lane instances kept as black boxes
#   make l4-synth | l4-flat-synth | l4-outline | l4-place [LAYOUT_THREADS=4]

L4_DESIGN := designs/jarvis_glrt_l4.json
L4_DIR ?= $(BUILD)/l4
L4_SYNTH_DIR ?= $(L4_DIR)/synth
L4_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(L4_DESIGN)"))["files"]))')
L4_NETLIST := $(L4_SYNTH_DIR)/jarvis_glrt_l4.synth.v

# Lane views for the top: abstract and ungraded timing, one corner a file
LANE_VIEWS ?= $(BUILD)/glrt_lane/views
LANE_LEF ?= $(LANE_VIEWS)/glrt_lane.lef
LANE_LIB_slow ?= $(LANE_VIEWS)/glrt_lane_slow.lib
LANE_LIB_typ ?= $(LANE_VIEWS)/glrt_lane_typ.lib
LANE_LIB_fast ?= $(LANE_VIEWS)/glrt_lane_fast.lib

# The lane's own synthesized netlist, for the outline's lane area
LANE_NETLIST ?= $(BUILD)/glrt_lane/synth/glrt_lane.synth.v

# Synthesis, the lane's slow view read last as a macro's
$(L4_SYNTH_DIR)/inputs.sha256: $(GRADE_DIR)/grade.tcl FORCE
	$(call synth_stamp,$(L4_SOURCES) $(SYNTH_SDC) $(LANE_LIB_slow),TOP=jarvis_glrt_l4)

$(L4_NETLIST): $(L4_SYNTH_DIR)/inputs.sha256
	SYNTH_BLACKBOXES=glrt_lane SYNTH_BLACKBOX_LIBS=$(LANE_LIB_slow) SYNTH_BLACKBOX_LEFS= \
	  gatesyn $(SYNTH_SCRIPT) jarvis_glrt_l4 - $(SYNTH_SDC) $(L4_SYNTH_DIR) $(SYNTH_THREADS) $(L4_SOURCES) \
	  > $(L4_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(L4_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(L4_SYNTH_DIR)/synth.log
	@if grep -q "^module glrt_lane" $@; then echo "l4-synth: $@ holds the lane's module"; exit 1; fi

l4-synth: $(L4_NETLIST)

# The whole four-lane design flat, for comparison
l4-flat-synth:
	$(MAKE) --no-print-directory synth LANES=4 SYNTH_DIR=$(L4_DIR)/flat

.PHONY: l4-synth l4-flat-synth
