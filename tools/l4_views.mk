# Hand-off views of the four-lane top that laypnr writes from the routed
# databases: the top's timing model and abstract of each corner through the
# stock flow's generate_abstract step, and the final netlists of the top and
# of the lane. Included by the main Makefile, which builds and checks the
# rest of release 2.0's hand-off (make l4-views, make l4-view-checks).

L4_VIEWS_DIR := $(L4_DIR)/views
L4_VIEWS_WORK := $(L4_VIEWS_DIR)/work
L4_VIEW_RESULTS := $(L4_VIEWS_WORK)/results/ihp-sg13g2/jarvis_glrt_l4

# Content stamp of both levels' final files, written by the main Makefile
L4_VIEW_FINAL := $(L4_VIEWS_DIR)/final.sha256

# The top's constraints without the port driving cells, as for the block
$(L4_VIEWS_WORK)/views.sdc: $(SYNTH_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@.new
	@if grep -q 'set_driving_cell' $@.new; then echo "l4 views: $@ still sets a driving cell"; exit 1; fi
	mv $@.new $@

# Timing model and abstract of one corner
# Each corner runs in a session of its own, because with several corners
# loaded the fast view takes the slow corner's clock-to-output. The lanes
# inside are read through their own views of the same corner.
define l4_view_corner
$(L4_VIEW_RESULTS)/$(1)/jarvis_glrt_l4_$(1).lib: $(L4_VIEW_FINAL) $(L4_VIEWS_WORK)/views.sdc $(GRADE_DIR)/grade.tcl
	@mkdir -p $$(@D)
	rm -f $$@ $$(@D)/jarvis_glrt_l4.lef
	ln -sf $$(abspath $(L4_RESULTS)/6_final.odb) $$(@D)/6_final.odb
	ln -sf $$(abspath $(L4_RESULTS)/6_final.spef) $$(@D)/6_final.spef
	cp $(L4_VIEWS_WORK)/views.sdc $$(@D)/6_final.sdc
	SIGNOFF_MODE=func SIGNOFF_ROLE=$(VIEW_ROLE_$(1)) $$(L4_FLOW_MAKE) WORK_HOME=$(CURDIR)/$(L4_VIEWS_WORK) \
	  FLOW_VARIANT=$(1) CORNERS=$(1) ABSTRACT_SOURCE=6_final do-generate_abstract \
	  > $$(@D)/generate_abstract.log 2>&1 || { tail -20 $$(@D)/generate_abstract.log; exit 1; }
	@test -s $$@ || { echo "l4 views: no $$@"; exit 1; }
endef
$(foreach corner,slow typ fast,$(eval $(call l4_view_corner,$(corner))))

L4_VIEW_MODEL_slow := $(L4_VIEW_RESULTS)/slow/jarvis_glrt_l4_slow.lib
L4_VIEW_MODEL_typ := $(L4_VIEW_RESULTS)/typ/jarvis_glrt_l4_typ.lib
L4_VIEW_MODEL_fast := $(L4_VIEW_RESULTS)/fast/jarvis_glrt_l4_fast.lib
L4_VIEW_ABSTRACT := $(L4_VIEW_RESULTS)/slow/jarvis_glrt_l4.lef

# Final netlists of each level, without and with the physical-only cells
# $(1) level name, $(2) its results
define l4_view_netlists
$(L4_VIEWS_DIR)/$(1).v: $(L4_VIEW_FINAL) scripts/write_netlists.tcl | layout-tool
	@mkdir -p $$(@D)
	NETLIST_ODB=$(2)/6_final.odb NETLIST_LOGICAL=$$@.new NETLIST_PHYSICAL=$(L4_VIEWS_DIR)/$(1)_physical.v.new \
	  $(LAYOUT_EXE) -exit -threads $(LAYOUT_THREADS) scripts/write_netlists.tcl > $(L4_VIEWS_DIR)/write_netlists_$(1).log 2>&1 \
	  || { tail -5 $(L4_VIEWS_DIR)/write_netlists_$(1).log; exit 1; }
	mv $(L4_VIEWS_DIR)/$(1)_physical.v.new $(L4_VIEWS_DIR)/$(1)_physical.v
	mv $$@.new $$@

$(L4_VIEWS_DIR)/$(1)_physical.v: $(L4_VIEWS_DIR)/$(1).v ;
endef
$(eval $(call l4_view_netlists,jarvis_glrt_l4,$(L4_RESULTS)))
$(eval $(call l4_view_netlists,glrt_lane,$(LANE_RESULTS)))
