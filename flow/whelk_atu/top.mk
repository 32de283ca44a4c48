# whelk_atu targets

# The top places the slice as a block. Its abstract and a timing model for
# each corner come from the placed slice, one corner a session, under the
# slice constraints less set_driving_cell, which the model would otherwise
# count into every arc.
SLICE_VIEWS := $(TOP)/slice_views
SLICE_VIEW_FILES := $(SLICE_VIEWS)/atu_slice.lef $(SLICE_VIEWS)/atu_slice_SS.lib \
  $(SLICE_VIEWS)/atu_slice_TT.lib $(SLICE_VIEWS)/atu_slice_FF.lib
view_env = KIT_DIR=$(KIT) VIEW_DIR=$(SLICE_VIEWS) SLICE_DB=$(SLICE)/7_place.odb \
  VIEW_SDC=$(SLICE_VIEWS)/atu_slice.sdc CORNER=$(1)

.PHONY: slice-views place-top clean-top

slice-views: $(SLICE_VIEW_FILES)

$(SLICE_VIEWS)/atu_slice.sdc: constraints/atu_slice.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(SLICE_VIEWS)/atu_slice.lef $(SLICE_VIEWS)/atu_slice_SS.lib &: $(SLICE)/7_place.odb $(SLICE_VIEWS)/atu_slice.sdc \
  flow/whelk_atu/slice_views.tcl build/kit.stamp
	$(call view_env,SS) $(call layout,flow/whelk_atu/slice_views.tcl,$(SLICE_VIEWS)/views_SS.log)

$(SLICE_VIEWS)/atu_slice_TT.lib $(SLICE_VIEWS)/atu_slice_FF.lib: $(SLICE_VIEWS)/atu_slice_%.lib: \
  $(SLICE)/7_place.odb $(SLICE_VIEWS)/atu_slice.sdc flow/whelk_atu/slice_views.tcl build/kit.stamp
	$(call view_env,$*) $(call layout,flow/whelk_atu/slice_views.tcl,$(SLICE_VIEWS)/views_$*.log)

# The slice stays a box in the top's synthesis, and the top's floorplan is
# redone whenever the slice views change.
$(TOP)/1_synth.v: export SYNTH_BLACKBOXES := atu_slice

$(TOP)/2_floorplan.inputs: $(TOP)/1_synth.v $(SLICE_VIEW_FILES) FORCE
	@scripts/stamp.sh $@ $< flow/common/floorplan.tcl $(call stage_inputs,whelk_atu) $(SLICE_VIEW_FILES)

# Timing by path group, cell counts and picture of the placed top
$(TOP)/7_place.groups.rpt: $(TOP)/7_place.odb flow/whelk_atu/report.tcl
	$(call layout_env,whelk_atu) $(call layout,flow/whelk_atu/report.tcl,$(TOP)/report.log)

$(TOP)/7_place.png: $(TOP)/7_place.odb flow/whelk_atu/picture.tcl
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) SLICE_LEF=$(SLICE_VIEWS)/atu_slice.lef DEF_FILE=$(TOP)/7_place.def \
	  IMAGE_FILE=$(abspath $@) openroad -no_splash -gui -exit flow/whelk_atu/picture.tcl > $(TOP)/picture.log 2>&1

place-top: $(TOP)/7_place.odb $(TOP)/7_place.groups.rpt $(TOP)/7_place.png

clean-top:
	rm -rf $(TOP)
