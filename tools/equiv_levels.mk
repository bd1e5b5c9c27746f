# Equivalence of each level of the four-lane derivative with its RTL, by
# gatesyn's reference and eqcheck, as for the block (tools/equiv.mk): the lane
# alone, and the top with its four lanes as black boxes compared at their pins
#   make derivative-equiv    both proofs, then each on a copy with one gate swapped, which must fail

LANE_EQUIV_DIR := $(BUILD)/equiv_lane
L4_EQUIV_DIR := $(BUILD)/equiv_l4
LANE_EQUIV_FAULT := sg13g2_nand2_1 sg13g2_nor2_1 u_whiten.
L4_EQUIV_FAULT := sg13g2_nand2_1 sg13g2_nor2_1 u_glrt.u_reg.

$(LANE_EQUIV_DIR)/ref/ref.v: $(LANE_SOURCES) tools/equiv_levels.mk
	@mkdir -p $(@D)
	gatesyn ref --top glrt_lane $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(@D)/findings.txt --threads $(EQUIV_THREADS) -o $@ $(LANE_SOURCES) \
	  > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

$(L4_EQUIV_DIR)/ref/ref.v: $(L4_SOURCES) $(LANE_LIB_slow) tools/equiv_levels.mk
	@mkdir -p $(@D)
	gatesyn ref --top jarvis_glrt_l4 $(addprefix --lib ,$(EQUIV_LIBS) $(LANE_LIB_slow)) --blackbox glrt_lane \
	  --remove-port scan_out --findings $(@D)/findings.txt --threads $(EQUIV_THREADS) -o $@ $(L4_SOURCES) \
	  > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

# The lane has one clock and no test_mode. At the top the lanes' scan_in pins,
# which the RTL ties low and the chains drive, are tied low in both netlists'
# copies, because a lane reads them only with scan_en high, as its own proof
# with scan_en at 0 shows.
LANE_EQUIV_RUN = EQUIV_TOP=glrt_lane EQUIV_CLOCKS="'clk'" EQUIV_CONSTANTS="{scan_en: 0}" bash tools/equiv/prove.sh
L4_EQUIV_RUN = EQUIV_TOP=jarvis_glrt_l4 EQUIV_BOX_LIBS=$(LANE_LIB_slow) EQUIV_TIE="glrt_lane scan_in" bash tools/equiv/prove.sh
LANE_EQUIV_INPUTS = $(LANE_EQUIV_DIR)/ref/ref.v $(LANE_NETLIST) $(LANE_SYNTH_DIR)/stages $(LANE_RESULTS)/6_final.v
L4_EQUIV_INPUTS = $(L4_EQUIV_DIR)/ref/ref.v $(L4_NETLIST) $(L4_SYNTH_DIR)/stages $(L4_RESULTS)/6_final.v

lane-equiv: $(LANE_EQUIV_DIR)/ref/ref.v $(LANE_RESULTS)/6_final.odb
	$(LANE_EQUIV_RUN) $(LANE_EQUIV_DIR)/final $(LANE_EQUIV_DIR)/ref $(wordlist 2,4,$(LANE_EQUIV_INPUTS))

l4-equiv: $(L4_EQUIV_DIR)/ref/ref.v $(L4_RESULTS)/6_final.odb
	$(L4_EQUIV_RUN) $(L4_EQUIV_DIR)/final $(L4_EQUIV_DIR)/ref $(wordlist 2,4,$(L4_EQUIV_INPUTS))

# Only "not equivalent" (exit 1) counts as finding the planted fault
define equiv_bad
	@$(1) $(2)/bad $(2)/ref $(3) $(4); status=$$?; if [ $$status -ne 1 ]; then \
	  echo "$(5): expected exit 1 on the planted fault, got $$status"; exit 1; fi; \
	  echo "$(5): the planted fault is found"
endef

lane-equiv-bad: $(LANE_EQUIV_DIR)/ref/ref.v $(LANE_RESULTS)/6_final.odb
	$(call equiv_bad,$(LANE_EQUIV_RUN),$(LANE_EQUIV_DIR),$(wordlist 2,4,$(LANE_EQUIV_INPUTS)),$(LANE_EQUIV_FAULT),lane-equiv-bad)

l4-equiv-bad: $(L4_EQUIV_DIR)/ref/ref.v $(L4_RESULTS)/6_final.odb
	$(call equiv_bad,$(L4_EQUIV_RUN),$(L4_EQUIV_DIR),$(wordlist 2,4,$(L4_EQUIV_INPUTS)),$(L4_EQUIV_FAULT),l4-equiv-bad)

derivative-equiv:
	$(call run_steps,derivative-equiv,lane-equiv l4-equiv lane-equiv-bad l4-equiv-bad)

.PHONY: lane-equiv l4-equiv lane-equiv-bad l4-equiv-bad derivative-equiv
