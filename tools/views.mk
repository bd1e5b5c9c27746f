# Hand-off views that laypnr writes from the final database: the timing
# model and abstract of each corner, through the stock flow's
# generate_abstract step, and the two final netlists. Included by the main
# Makefile, which builds and checks the rest of the hand-off (make views).

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_RESULTS := $(VIEWS_WORK)/results/ihp-sg13g2/jarvis_glrt
VIEW_CORNERS := slow typ fast
VIEW_ROLE_slow := slow
VIEW_ROLE_typ := typical
VIEW_ROLE_fast := fast

# Content stamp of the final layout, which the main Makefile writes. The views
# take the final database as the build holds it and never rerun a layout stage.
VIEW_FINAL := $(VIEWS_DIR)/final.sha256

# Views SDC
# The design's constraints without the port driving cells, which the timing
# model would otherwise count into every arc. The mode and corner come from
# the environment of each session.
$(VIEWS_WORK)/views.sdc: $(SYNTH_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@.new
	@if grep -q 'set_driving_cell' $@.new; then echo "views: $@ still sets a driving cell"; exit 1; fi
	mv $@.new $@

# Timing model and abstract of one corner
# Each corner runs in a session of its own, in a copy folder of the final
# database (FLOW_VARIANT), because with several corners loaded the fast view
# takes the slow corner's clock-to-output. write_timing_model leaves the
# grade's derates out, so the slow model is derated afterwards.
define view_corner
$(VIEW_RESULTS)/$(1)/jarvis_glrt_$(1).lib: $(VIEW_FINAL) $(VIEWS_WORK)/views.sdc $(GRADE_DIR)/grade.tcl
	@mkdir -p $$(@D)
	rm -f $$@ $$(@D)/jarvis_glrt.lef
	ln -sf $$(abspath $(LAYOUT_RESULTS)/6_final.odb) $$(@D)/6_final.odb
	ln -sf $$(abspath $(LAYOUT_RESULTS)/6_final.spef) $$(@D)/6_final.spef
	cp $(VIEWS_WORK)/views.sdc $$(@D)/6_final.sdc
	SIGNOFF_MODE=func SIGNOFF_ROLE=$(VIEW_ROLE_$(1)) $$(FLOW_MAKE) WORK_HOME=$(CURDIR)/$(VIEWS_WORK) \
	  FLOW_VARIANT=$(1) CORNERS=$(1) do-generate_abstract > $$(@D)/generate_abstract.log 2>&1 \
	  || { tail -20 $$(@D)/generate_abstract.log; exit 1; }
	@test -s $$@ || { echo "views: no $$@"; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

VIEW_MODEL_slow := $(VIEW_RESULTS)/slow/jarvis_glrt_slow.lib
VIEW_MODEL_typ := $(VIEW_RESULTS)/typ/jarvis_glrt_typ.lib
VIEW_MODEL_fast := $(VIEW_RESULTS)/fast/jarvis_glrt_fast.lib

$(VIEWS_DIR)/jarvis_glrt.lef: $(VIEW_MODEL_slow)
	cp $(VIEW_RESULTS)/slow/jarvis_glrt.lef $@

# Final netlists, without and with the physical-only cells
$(VIEWS_DIR)/jarvis_glrt.v: $(VIEW_FINAL) scripts/write_netlists.tcl | layout-tool
	@mkdir -p $(@D)
	NETLIST_ODB=$(LAYOUT_RESULTS)/6_final.odb NETLIST_LOGICAL=$@.new NETLIST_PHYSICAL=$(VIEWS_DIR)/jarvis_glrt_physical.v.new \
	  $(LAYOUT_EXE) -exit -threads $(LAYOUT_THREADS) scripts/write_netlists.tcl > $(VIEWS_DIR)/write_netlists.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/write_netlists.log; exit 1; }
	mv $(VIEWS_DIR)/jarvis_glrt_physical.v.new $(VIEWS_DIR)/jarvis_glrt_physical.v
	mv $@.new $@

$(VIEWS_DIR)/jarvis_glrt_physical.v: $(VIEWS_DIR)/jarvis_glrt.v ;
