# Equivalence of the layout's netlist with the RTL, by gatesyn's reference and eqcheck,
# included by the main Makefile
#   make equiv [EQUIV_NETLIST=file.v | EQUIV_ODB=file.odb] [EQUIV_THREADS=4] [EQUIV_WALL=900]
#   make equiv-bad     the same proof on a copy with one gate swapped, which must fail

EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_NETLIST ?= $(LAYOUT_RESULTS)/6_final.v
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900
export EQUIV_THREADS EQUIV_WALL

EQUIV_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_REF := $(EQUIV_DIR)/ref/ref.v

# The fault: the first NAND2 of the register port becomes a NOR2
EQUIV_FAULT := sg13g2_nand2_1 sg13g2_nor2_1 u_reg.

# A layout database given instead is written out as a netlist first
ifdef EQUIV_ODB
EQUIV_NETLIST := $(EQUIV_DIR)/netlist/$(basename $(notdir $(EQUIV_ODB))).v

$(EQUIV_NETLIST): $(EQUIV_ODB) tools/equiv/write_netlist.tcl
	@mkdir -p $(@D)
	EQUIV_ODB=$< EQUIV_NETLIST=$(abspath $@) laypnr -exit tools/equiv/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }
endif

# Reference of the RTL, flat in word-level cells, with the macros and clock gates as library cells.
# The scan outputs are tied off in the RTL and driven only after scan stitching.
$(EQUIV_REF): $(SYNTH_SOURCES) tools/equiv.mk
	@mkdir -p $(@D)
	gatesyn ref --top jarvis_glrt -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(@D)/findings.txt --threads $(EQUIV_THREADS) -o $@ $(SYNTH_SOURCES) \
	  > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

equiv-ref: $(EQUIV_REF)

# The proof runs in two jobs: the RTL against the synthesized netlist, guided by
# the stages of that synthesis run, and that netlist against the layout's,
# register by register. The layout must have been built from this netlist.
EQUIV_SYNTH ?= $(SYNTH_DIR)/jarvis_glrt.synth.v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_INPUTS := $(EQUIV_REF) $(EQUIV_SYNTH) $(EQUIV_STAGES)/hints.lec $(EQUIV_NETLIST)

$(SYNTH_DIR)/stages/hints.lec: $(SYNTH_DIR)/jarvis_glrt.synth.v ;
$(LAYOUT_RESULTS)/6_final.v: $(LAYOUT_RESULTS)/6_final.odb ;

equiv: $(EQUIV_INPUTS)
	bash tools/equiv/prove.sh $(EQUIV_DIR)/final $(EQUIV_DIR)/ref $(EQUIV_SYNTH) $(EQUIV_STAGES) $(EQUIV_NETLIST)

# Only "not equivalent" counts here. No answer (exit 2) would not show that the proof sees the fault.
equiv-bad: $(EQUIV_INPUTS)
	@bash tools/equiv/prove.sh $(EQUIV_DIR)/bad $(EQUIV_DIR)/ref $(EQUIV_SYNTH) $(EQUIV_STAGES) $(EQUIV_NETLIST) \
	  $(EQUIV_FAULT); status=$$?; if [ $$status -ne 1 ]; then \
	  echo "equiv-bad: expected exit 1 on the planted fault, got $$status"; exit 1; fi; \
	  echo "equiv-bad: the planted fault is found"

.PHONY: equiv equiv-ref equiv-bad
