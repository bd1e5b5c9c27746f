# Hand-off views of the routed block, written by laypnr through the stock flow's
# generate_abstract step, included by the main Makefile after tools/layout.mk
#   make views

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_RESULTS := $(VIEWS_WORK)/results/ihp-sg13g2/jarvis_glrt
VIEW_CORNERS := slow typ fast
VIEW_ROLE_slow := slow
VIEW_ROLE_typ := typical
VIEW_ROLE_fast := fast

# Views SDC
# The design's constraints without the port driving cells, which the timing
# model would otherwise count into every arc. The mode and corner come from
# the environment of each session.
$(VIEWS_WORK)/views.sdc: $(SYNTH_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@.new
	@if grep -q 'set_driving_cell' $@.new; then echo "views: $@ still sets a driving cell"; exit 1; fi
	mv $@.new $@

# Timing view and abstract of one corner
# Each corner runs in a session of its own, in a copy folder of the final
# database (FLOW_VARIANT), because with several corners loaded the fast view
# takes the slow corner's clock-to-output. The slow view gets the grade's
# transition limits but not its derates, which write_timing_model ignores.
define view_corner
$(VIEW_RESULTS)/$(1)/jarvis_glrt_$(1).lib: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.spef \
  $(VIEWS_WORK)/views.sdc $(GRADE_DIR)/grade.tcl
	@mkdir -p $$(@D)
	rm -f $$@ $$(@D)/jarvis_glrt.lef
	ln -sf $$(abspath $(LAYOUT_RESULTS)/6_final.odb) $$(@D)/6_final.odb
	ln -sf $$(abspath $(LAYOUT_RESULTS)/6_final.spef) $$(@D)/6_final.spef
	cp $(VIEWS_WORK)/views.sdc $$(@D)/6_final.sdc
	SIGNOFF_MODE=func SIGNOFF_ROLE=$(VIEW_ROLE_$(1)) $$(FLOW_MAKE) WORK_HOME=$(CURDIR)/$(VIEWS_WORK) \
	  FLOW_VARIANT=$(1) CORNERS=$(1) do-generate_abstract > $$(@D)/generate_abstract.log 2>&1 \
	  || { tail -20 $$(@D)/generate_abstract.log; exit 1; }
	@test -s $$@ || { echo "views: no $$@"; exit 1; }

$(VIEWS_DIR)/jarvis_glrt_$(1).lib: $(VIEW_RESULTS)/$(1)/jarvis_glrt_$(1).lib
	cp $$< $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# Hand-off set
$(VIEWS_DIR)/jarvis_glrt.lef: $(VIEW_RESULTS)/slow/jarvis_glrt_slow.lib
	cp $(VIEW_RESULTS)/slow/jarvis_glrt.lef $@

$(VIEWS_DIR)/jarvis_glrt.gds: $(LAYOUT_RESULTS)/6_final.gds
	cp $< $@

$(VIEWS_DIR)/jarvis_glrt.v: $(LAYOUT_RESULTS)/6_final.odb
	cp $(LAYOUT_RESULTS)/6_final.v $@

$(VIEWS_DIR)/jarvis_glrt.spef: $(LAYOUT_RESULTS)/6_final.spef
	cp $< $@

# The design's constraints in mode func at the slow corner, with the port
# budgets counted from the built tree; the flow's own file leaves scan_en free
$(VIEWS_DIR)/jarvis_glrt.sdc: $(LAYOUT_RESULTS)/6_final.odb scripts/write_sdc.tcl $(SYNTH_SDC) $(GRADE_DIR)/grade.tcl
	@mkdir -p $(@D)
	VIEW_LIBERTY="$(LIBERTY_slow)" VIEW_NETLIST=$(LAYOUT_RESULTS)/6_final.v VIEW_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	  VIEW_SDC=$(SYNTH_SDC) VIEW_OUT=$@ sta -no_splash -exit scripts/write_sdc.tcl > $(VIEWS_DIR)/write_sdc.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/write_sdc.log; rm -f $@; exit 1; }

VIEW_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/jarvis_glrt_$(corner).lib)
VIEW_FILES := $(VIEWS_DIR)/jarvis_glrt.gds $(VIEWS_DIR)/jarvis_glrt.lef $(VIEW_LIBERTY) \
  $(VIEWS_DIR)/jarvis_glrt.v $(VIEWS_DIR)/jarvis_glrt.spef $(VIEWS_DIR)/jarvis_glrt.sdc

# Corner order of the timing views
$(VIEWS_DIR)/liberty_check.txt: $(VIEW_LIBERTY) scripts/check_views.py
	$(PYTHON) scripts/check_views.py --slow $(VIEWS_DIR)/jarvis_glrt_slow.lib \
	  --typical $(VIEWS_DIR)/jarvis_glrt_typ.lib --fast $(VIEWS_DIR)/jarvis_glrt_fast.lib --report $@ \
	  || { rm -f $@; exit 1; }

views: $(VIEW_FILES) $(VIEWS_DIR)/liberty_check.txt

.PHONY: views
