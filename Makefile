# WHELK-ATU build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk
-include flow/backend.mk
-include scripts/checks.mk

KIT := build/kit
RTL_FILES := rtl/atu_pkg.sv $(filter-out rtl/atu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
LAYOUT_STAGES := 2_floorplan 3_pdn 4_scan_swap 4_1_spares 5_global_place 6_scan_stitch 7_place
SLICE := build/atu_slice
TOP := build/whelk_atu

.PHONY: all kit synth-slice synth-top place-slice equivalence-slice check-floorplan \
  check-slvt check-slvt-case check-log-case signoff-early signoff-early-slice signoff-early-top ci clean-slice FORCE

all: place-slice

# Kit
kit: build/kit.stamp

build/kit.inputs: FORCE
	@scripts/stamp.sh $@ scripts/kit_setup.sh

build/kit.stamp: build/kit.inputs
	scripts/kit_setup.sh $(KIT)
	cp $< $@

# Synthesis
synth-slice: $(SLICE)/1_synth.v
synth-top: $(TOP)/1_synth.v

build/%/synth/inputs: build/kit.stamp FORCE
	@scripts/stamp.sh $@ $(RTL_FILES) tools/synth.tcl constraints/$*.sdc $(KIT)/lib_SS.list build/kit.stamp

# Synthesis reads a copy of the RTL, which equivalence takes as its reference
# later, so that both see the same text.
synth_rtl = $(addprefix build/$(1)/synth/rtl/,$(notdir $(RTL_FILES)))

build/%/1_synth.v: build/%/synth/inputs
	rm -rf build/$*/synth/rtl
	mkdir -p build/$*/synth/rtl
	cp $(RTL_FILES) build/$*/synth/rtl/
	$(call synthesize,$*,build/$*/synth,constraints/$*.sdc,$(KIT)/lib_SS.list,$(call synth_rtl,$*),build/$*/synth/synth.log)
	cp build/$*/synth/$*.v $@
	tail -n 12 build/$*/synth/synth.log

# Layout stages, each from the database of the one before
# A stage is redone when the content of its scripts, settings, constraints or
# input database changes.
layout_env = LEVEL=$(1) KIT_DIR=$(KIT) OUT_DIR=build/$(1) SDC_FILE=constraints/$(1).sdc

stage_inputs = flow/common/setup.tcl $(wildcard flow/$(1)/*.tcl) constraints/$(1).sdc build/kit.stamp $(block_views_$(1)) \
  $(wildcard $(LAYOUT_HOOKS)/repair.tcl $(LAYOUT_HOOKS)/clock_tree.tcl)

build/%/2_floorplan.inputs: build/%/1_synth.v FORCE
	@scripts/stamp.sh $@ $< flow/common/floorplan.tcl $(call stage_inputs,$*)
build/%/3_pdn.inputs: build/%/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/pdn.tcl $(call stage_inputs,$*)
build/%/4_scan_swap.inputs: build/%/3_pdn.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/scan_swap.tcl $(call stage_inputs,$*)
build/%/4_1_spares.inputs: build/%/4_scan_swap.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/spares.tcl $(call stage_inputs,$*)
build/%/5_global_place.inputs: build/%/4_1_spares.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/global_place.tcl $(call stage_inputs,$*)
build/%/6_scan_stitch.inputs: build/%/5_global_place.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/scan_stitch.tcl $(call stage_inputs,$*)
build/%/7_place.inputs: build/%/6_scan_stitch.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/place.tcl $(call stage_inputs,$*)

build/%/2_floorplan.odb: build/%/2_floorplan.inputs
	$(call layout_env,$*) $(call layout,flow/common/floorplan.tcl,build/$*/2_floorplan.log)
build/%/3_pdn.odb: build/%/3_pdn.inputs
	$(call layout_env,$*) $(call layout,flow/common/pdn.tcl,build/$*/3_pdn.log)
build/%/4_scan_swap.odb: build/%/4_scan_swap.inputs
	$(call layout_env,$*) $(call layout,flow/common/scan_swap.tcl,build/$*/4_scan_swap.log)
build/%/4_1_spares.odb: build/%/4_1_spares.inputs
	$(call layout_env,$*) $(call layout,flow/common/spares.tcl,build/$*/4_1_spares.log)
build/%/5_global_place.odb: build/%/5_global_place.inputs
	$(call layout_env,$*) $(call layout,flow/common/global_place.tcl,build/$*/5_global_place.log)
build/%/6_scan_stitch.odb: build/%/6_scan_stitch.inputs
	$(call layout_env,$*) $(call layout,flow/common/scan_stitch.tcl,build/$*/6_scan_stitch.log)
build/%/7_place.odb: build/%/7_place.inputs
	$(call layout_env,$*) $(call layout,flow/common/place.tcl,build/$*/7_place.log)

# Picture of a placed level
build/%/7_place.png: build/%/7_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=$* KIT_DIR=$(KIT) DEF_FILE=build/$*/7_place.def IMAGE_FILE=$(abspath $@) \
	  openroad -no_splash -gui -exit flow/common/picture.tcl > build/$*/picture.log 2>&1

place-slice: $(SLICE)/7_place.odb $(SLICE)/7_place.png

# Checks
check-floorplan: $(SLICE)/7_place.odb
	scripts/check_floorplan.py flow/atu_slice/settings.tcl $(SLICE)/7_place.def signoff/atu_slice.limits.toml \
	  $(KIT)/lef/cells_R.lef $(KIT)/lef/cells_L.lef $(KIT)/lef/fakeram_256x64.lef

check-slvt: $(SLICE)/1_synth.v $(SLICE)/7_place.odb
	scripts/check_slvt.py $(SLICE)/1_synth.v $(SLICE)/7_place.v $(SLICE)/7_place.def $(SLICE)/7_place.odb

# Each check must refuse its bad case.
check-slvt-case:
	! scripts/check_slvt.py tests/cases/slvt_netlist.v

check-log-case:
	! tools/check_layout_log.sh tools/log_excerpts/unmatched_constraint.log

equivalence-slice: $(SLICE)/7_place.odb
	$(call equivalence,atu_slice,$(SLICE),$(SLICE)/7_place.v,$(KIT)/lib_SS.list,$(call synth_rtl,atu_slice))

signoff-early: signoff-early-slice signoff-early-top

signoff-early-slice: $(SLICE)/7_place.odb
	signoff run signoff/atu_slice.toml --early $(SLICE)/7_place.def

signoff-early-top: $(TOP)/1_synth.v
	signoff run signoff/whelk_atu.toml --early $(TOP)/1_synth.v

signoff-quick-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_$*

# Continuous integration
# Every check runs, each prints one line, and any failure fails the run.
CI_CHECKS := signoff-quick-atu_slice signoff-quick-whelk_atu check-slvt-case check-log-case place-slice check-spares-case \
  check-floorplan check-slvt equivalence-slice signoff-early-slice signoff-early-top staging-reset staging-reset-base \
  round-robin round-robin-base

ci:
	@mkdir -p build/ci
	@failed=0; \
	for check in $(CI_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > build/ci/$$check.log 2>&1; then \
	    echo "ci: pass $$check"; \
	  else \
	    echo "ci: FAIL $$check (build/ci/$$check.log)"; \
	    tail -n 15 build/ci/$$check.log | sed 's/^/    /'; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

clean-slice:
	rm -rf $(SLICE)

# Top level
include flow/whelk_atu/top.mk
include flow/whelk_atu/saturation.mk
include flow/whelk_atu/staging_reset.mk
include flow/whelk_atu/round_robin.mk
include flow/handoff.mk
include flow/power.mk

# Every level to GDS, the sign-off runs of both levels, then the project's
# own checks on them, the saturation, staging reset and round robin runs and
# the power report among them.
# Each sign-off target fails unless its run ends in SIGNOFF PASS. Releases 1.3
# and 1.5, the fixes on the tops of releases 1.2 and 1.4, are built from their
# own commits (README, Releases).
signoff:
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) flat-timing checks CHECK_STAGE=final CLOCK_STAGE=final
	$(MAKE) drop-saturation drop-saturation-base drop-saturation-gates staging-reset staging-reset-base staging-reset-gates
	$(MAKE) round-robin round-robin-base round-robin-gates
	$(MAKE) risk-slack
	$(MAKE) power-report check-power-report-case
.PHONY: signoff
