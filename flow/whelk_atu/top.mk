# whelk_atu targets

# Slice views
# The top reads its own copy of the slice's abstract and timing models, one
# corner a file. They come from the routed slice, or from the placed one with
# SLICE_VIEW_SOURCE=build/atu_slice/views_placed for an early start.
SLICE_VIEW_SOURCE ?= build/atu_slice/views
SLICE_VIEWS := $(TOP)/slice_views
SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEWS)/,atu_slice.lef $(foreach corner,SS TT FF,atu_slice_$(corner).lib atu_slice_$(corner).insertion))

.PHONY: slice-views place-top cts-top route-top eco-top finish-top flat-timing check-flat-timing-case \
  signoff-top clean-top

slice-views: $(SLICE_VIEW_FILES)

# Every stage of the top reads the slice's views, so each is redone when they
# change, not only the floorplan.
block_views_whelk_atu = $(SLICE_VIEW_FILES)

$(SLICE_VIEWS)/atu_slice%: $(SLICE_VIEW_SOURCE)/atu_slice%
	mkdir -p $(@D)
	cp $< $@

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

# Clock trees
# The top has its own tree stage, which repairs hold in scan shift too. The
# later stages are the shared ones.
$(TOP)/8_cts.inputs: $(TOP)/7_place.odb FORCE
	@scripts/stamp.sh $@ $< $(call backend_inputs,whelk_atu) $(wildcard $(LAYOUT_HOOKS)/whelk_atu_*.tcl)

$(TOP)/8_cts.odb: $(TOP)/8_cts.inputs
	$(call layout_env,whelk_atu) $(call layout,flow/whelk_atu/backend/cts.tcl,$(TOP)/8_cts.log)
	$(call layout_env,whelk_atu) $(call layout,flow/whelk_atu/backend/shift_hold.tcl,$(TOP)/8_cts_shift.log)

cts-top: $(TOP)/8_cts.odb
route-top: $(TOP)/10_route.odb

# ECO
# The top's final database always comes from its ECO stage, which trims the
# axi tree and repairs timing on extracted wires, in both modes.
$(TOP)/11_eco.inputs: $(TOP)/10_route.odb FORCE
	@scripts/stamp.sh $@ $< $(call backend_inputs,whelk_atu)

$(TOP)/11_eco.odb: $(TOP)/11_eco.inputs
	$(call layout_env,whelk_atu) ECO_FROM=10_route $(call layout,flow/whelk_atu/backend/eco.tcl,$(TOP)/11_eco.log)
	$(call layout_env,whelk_atu) ECO_FROM=11_eco SIGNOFF_MODE=shift \
	  $(call layout,flow/whelk_atu/backend/eco.tcl,$(TOP)/11_eco_shift.log)

# Threshold recovery on the repaired top
$(TOP)/12_vt.inputs: $(TOP)/11_eco.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/vt_recovery.tcl flow/whelk_atu/vt/settings.tcl $(call backend_inputs,whelk_atu)

$(TOP)/12_vt.odb: $(TOP)/12_vt.inputs
	$(call layout_env,whelk_atu) VT_FROM=11_eco VT_STAGE=12_vt $(call layout,flow/common/vt_recovery.tcl,$(TOP)/12_vt.log)
	$(call layout_env,whelk_atu) VT_FROM=11_eco VT_STAGE=12_vt SIGNOFF_MODE=shift \
	  $(call layout,flow/common/vt_recovery.tcl,$(TOP)/12_vt_shift.log)

$(TOP)/final.inputs: $(TOP)/12_vt.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/finish.tcl $(call backend_inputs,whelk_atu)

$(TOP)/final.odb $(TOP)/final.def &: $(TOP)/final.inputs
	$(call layout_env,whelk_atu) FINAL_FROM=12_vt $(call layout,flow/common/finish.tcl,$(TOP)/final.log)

eco-top: $(TOP)/11_eco.odb

# GDS
# The top is streamed with each slice as an empty cell, and the slice's own
# GDS is then read over it.
SLICE_GDS ?= build/atu_slice/final.gds

# $(call top_gds,LEVEL_DIR)
define top_gds
	klayout -zz -r flow/common/stream.py -rd def_file=$(1)/final.def -rd gds_file=$(1)/unmerged.gds \
	  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lef_files="$(KIT)/lef/tech.lef $(KIT)/lef/cells_R.lef $(KIT)/lef/cells_L.lef $(KIT)/lef/fakeram_256x64.lef \
	    $(SLICE_VIEWS)/atu_slice.lef" \
	  -rd gds_files="$(KIT)/gds/cells_R.gds $(KIT)/gds/cells_L.gds" \
	  -rd allow_empty="fakeram_.*|atu_slice" > $(1)/stream.log 2>&1 || { tail -n 20 $(1)/stream.log; exit 1; }
	klayout -zz -r flow/whelk_atu/merge.py -rd top_gds=$(1)/unmerged.gds -rd block_gds=$(SLICE_GDS) \
	  -rd block=atu_slice -rd gds_file=$(1)/final.gds >> $(1)/stream.log 2>&1 || { tail -n 20 $(1)/stream.log; exit 1; }
	tail -n 2 $(1)/stream.log
endef

$(TOP)/final.gds: $(TOP)/final.odb $(SLICE_VIEWS)/atu_slice.lef $(SLICE_GDS) flow/common/stream.py \
  flow/whelk_atu/merge.py build/kit.stamp
	$(call top_gds,$(TOP))

$(TOP)/final.png: $(TOP)/final.odb flow/whelk_atu/picture.tcl
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) SLICE_LEF=$(SLICE_VIEWS)/atu_slice.lef DEF_FILE=$(TOP)/final.def ROUTED=1 \
	  IMAGE_FILE=$(abspath $@) openroad -no_splash -gui -exit flow/whelk_atu/picture.tcl > $(TOP)/final_picture.log 2>&1

finish-top: $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.png

# Flat timing
# The top's netlist and parasitics with each slice's own under its instance,
# one session a mode and corner.
SLICE_FINAL ?= build/atu_slice
FLAT_RUNS := func:SS func:FF shift:SS shift:FF
FLAT_LEVEL = $(TOP)
flat_env = KIT_DIR=$(KIT) TOP=whelk_atu BLOCK_MASTER=atu_slice BLOCK_SDC=constraints/atu_slice.sdc TOP_NETLIST=$(FLAT_LEVEL)/final.v \
  TOP_SPEF=$(FLAT_LEVEL)/final.spef BLOCK_NETLIST=$(SLICE_FINAL)/final.v BLOCK_SPEF=$(SLICE_FINAL)/final.spef

# $(call flat_timing,MODE,CORNER,SDC,OUT_DIR)
# A run whose log shows an unmatched constraint or an error fails too.
flat_timing = mkdir -p $(4) && log=$(4)/$(1)_$(2).log && \
  { $(flat_env) MODE=$(1) CORNER=$(2) SDC_FILE=$(3) REPORT=$(4)/$(1)_$(2).rpt \
    $(call layout,scripts/flat_timing.tcl,$$log) || echo "flat-timing: FAIL in the run" >> $$log; }

flat-timing: $(TOP)/final.odb
	@status=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  $(call flat_timing,$${mode},$${corner},constraints/whelk_atu.sdc,$(TOP)/flat); \
	  scripts/verdict.sh flat-timing $(TOP)/flat/$${mode}_$$corner.log || status=1; \
	done; exit $$status

# The check must fail on an egress budget that no layout meets.
check-flat-timing-case: $(TOP)/final.odb
	@$(call flat_timing,func,SS,tests/cases/flat_timing_late_egress.sdc,$(TOP)/flat_case); \
	! scripts/verdict.sh flat-timing $(TOP)/flat_case/func_SS.log

# Sign-off
# SIGNOFF_TOP_FLAGS can hold --only and its groups when memory is short.
SIGNOFF_TOP_FLAGS ?=

signoff-top: $(TOP)/final.odb $(TOP)/final.gds
	signoff run signoff/whelk_atu.toml -j 4 $(SIGNOFF_FLAGS) $(SIGNOFF_TOP_FLAGS) --out build/so_top > $(TOP)/signoff.log 2>&1 || true
	tail -n 40 $(TOP)/signoff.log
	grep -q '^SIGNOFF PASS' $(TOP)/signoff.log

clean-top:
	rm -rf $(TOP)
