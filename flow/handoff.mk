# Hand-off folders of both levels, from their signed-off databases

# The signed-off files are named by absolute path, so that make takes them as
# they stand. By their usual names they would bring in the stamps of every
# layout stage, and a changed script could rebuild the level.
SIGNED_OFF := $(CURDIR)/build
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_SCRIPTS := flow/common/handoff.tcl flow/common/views.tcl flow/common/pin_order.tcl scripts/handoff_manifest.py \
  scripts/spare_report.py

.PHONY: handoff

handoff: $(HANDOFF)/atu_slice/MANIFEST.tsv $(HANDOFF)/whelk_atu/MANIFEST.tsv

# Build folder of each level's signed-off layout
handoff_source_atu_slice := atu_slice
handoff_source_whelk_atu := whelk_atu

# Sign-off run of each level, and the slice's hand-off models, which time as
# those that the top was signed off with and carry the slice's leakage too
$(HANDOFF)/atu_slice/MANIFEST.tsv: $(SIGNED_OFF)/so_slice/report.json
$(HANDOFF)/whelk_atu/MANIFEST.tsv: $(SIGNED_OFF)/so_top/report.json $(HANDOFF)/atu_slice/MANIFEST.tsv

# $(call handoff_session,CORNER,MODE,SDC,LOG), in the recipe of a level
# A session without a mode writes the abstract and timing model of its corner.
handoff_session = LEVEL=$* KIT_DIR=$(KIT) VIEW_DB=$(SIGNED_OFF)/$(handoff_source_$*)/final.odb \
  VIEW_SPEF=$(SIGNED_OFF)/$(handoff_source_$*)/final.spef \
  VIEW_DIR=$(HANDOFF)/$* CORNER=$(1) MODE=$(2) VIEW_SDC=$(3) VIEW_LEAKAGE=1 \
  BLOCK_LIBS="$(if $(filter whelk_atu,$*),$(HANDOFF)/atu_slice/atu_slice_$(1).lib)" \
  $(call layout,flow/common/handoff.tcl,$(HANDOFF_WORK)/$*/$(4).log)

# Each folder is written afresh. Its GDS copy is checked against the hash
# that the sign-off run records under the usual name, build/LEVEL/final.gds.
.SECONDEXPANSION:
$(HANDOFF)/%/MANIFEST.tsv: $(addprefix $(SIGNED_OFF)/$$(handoff_source_$$*)/,final.odb final.spef final.gds scan_chains.txt) \
  constraints/%.sdc $(HANDOFF_SCRIPTS)
	rm -rf $(HANDOFF)/$* $(HANDOFF_WORK)/$*
	mkdir -p $(HANDOFF)/$* $(HANDOFF_WORK)/$*

	grep -v set_driving_cell constraints/$*.sdc > $(HANDOFF_WORK)/$*/views.sdc
	$(call handoff_session,SS,,$(HANDOFF_WORK)/$*/views.sdc,SS)
	$(call handoff_session,TT,,$(HANDOFF_WORK)/$*/views.sdc,TT)
	$(call handoff_session,FF,,$(HANDOFF_WORK)/$*/views.sdc,FF)
	$(call handoff_session,SS,func,constraints/$*.sdc,func)
	$(call handoff_session,SS,shift,constraints/$*.sdc,shift)
	VIEW_DB=$(SIGNED_OFF)/$(handoff_source_$*)/final.odb PIN_ORDER_FILE=$(HANDOFF)/$*/$*_pin_order.tsv \
	  $(call layout,flow/common/pin_order.tcl,$(HANDOFF_WORK)/$*/pin_order.log)
	cp $(SIGNED_OFF)/$(handoff_source_$*)/scan_chains.txt $(HANDOFF)/$*/$*_scan_chains.txt
	scripts/spare_report.py $(SIGNED_OFF)/$(handoff_source_$*)/final.def $(HANDOFF)/$*/$*_spares.tsv \
	  $(KIT)/lef/cells_R.lef $(KIT)/lef/cells_L.lef > $(HANDOFF_WORK)/$*/spares.log
	cp $(SIGNED_OFF)/$(handoff_source_$*)/final.gds $(HANDOFF)/$*/$*.gds
	cp $(SIGNED_OFF)/$(handoff_source_$*)/final.spef $(HANDOFF)/$*/$*.spef

	scripts/handoff_manifest.py $(HANDOFF)/$* $(SIGNED_OFF)/$(handoff_source_$*)/final.odb $(filter %/report.json,$^) \
	  build/$(handoff_source_$*)/final.gds
