# Release 1.5: saturating per-port drop counters as a metal-only ECO on the
# release 1.4 top

# Patched sources
# rtl/, tb/ and model/ stay those of release 1.4, since make builds the base
# from them; each patch in eco/ applies to a copy of them here, in name order.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.rst model/*.sv))

.PHONY: eco-sources

$(ECO_SRC)/inputs: FORCE
	@scripts/stamp.sh $@ $(ECO_PATCHES) $(ECO_SOURCE_FILES)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch; done
	cp $< $@

eco-sources: $(ECO_SRC)/applied

# Resynthesized netlist of the patched RTL
# Equivalence proves the ECO's netlist against it.
ECO := build/whelk_atu_eco
ECO_RTL = $(ECO_SRC)/rtl/atu_pkg.sv $(filter-out %/atu_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))

.PHONY: synth-eco

$(ECO)/synth/inputs: $(ECO_SRC)/applied build/kit.stamp FORCE
	@scripts/stamp.sh $@ $(ECO_SRC)/applied tools/synth.tcl constraints/whelk_atu.sdc $(KIT)/lib_SS.list build/kit.stamp

$(ECO)/1_synth.v: export SYNTH_BLACKBOXES := atu_slice
$(ECO)/1_synth.v: $(ECO)/synth/inputs
	rm -rf $(ECO)/synth/rtl
	mkdir -p $(ECO)/synth/rtl
	cp $(ECO_SRC)/rtl/*.sv $(ECO)/synth/rtl/
	files="$(ECO)/synth/rtl/atu_pkg.sv $$(ls $(ECO)/synth/rtl/*.sv | grep -v '/atu_pkg.sv$$' | sort)"; \
	  $(call synthesize,whelk_atu,$(ECO)/synth,constraints/whelk_atu.sdc,$(KIT)/lib_SS.list,$$files,$(ECO)/synth/synth.log)
	cp $(ECO)/synth/whelk_atu.v $@
	tail -n 12 $(ECO)/synth/synth.log

synth-eco: $(ECO)/1_synth.v

# The ECO configuration's function checks run on the patched sources.
signoff-quick-whelk_atu_eco: $(ECO_SRC)/applied

# Metal-only fix on the release 1.4 top
# The stage starts from the routed top that make builds for release 1.4, which
# must be byte for byte the release's own (hashes in flow/whelk_atu/eco/base.sha256).
ECO_START := $(TOP)/final.odb
eco_env = LEVEL=whelk_atu KIT_DIR=$(KIT) OUT_DIR=$(ECO) SDC_FILE=constraints/whelk_atu.sdc

.PHONY: eco-base eco-plan check-eco-plan metal-eco finish-eco

eco-base: $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.gds
	sha256sum --check flow/whelk_atu/eco/base.sha256

# The plan: gates of each counter mapped onto the nearest spares of the base.
# The committed list of used spares must be the one the plan gives.
$(ECO)/plan.tcl $(ECO)/spares_used.tsv &: $(TOP)/final.v $(TOP)/final.def flow/whelk_atu/eco_plan.py scripts/netlist.py
	mkdir -p $(ECO)
	python3 flow/whelk_atu/eco_plan.py $(TOP)/final.v $(TOP)/final.def $(ECO)/plan.tcl $(ECO)/spares_used.tsv \
	  --liberty $$(cat $(KIT)/lib_SS.list) | tee $(ECO)/plan.log

eco-plan: $(ECO)/plan.tcl

check-eco-plan: $(ECO)/spares_used.tsv
	diff flow/whelk_atu/eco/spares_used.tsv $(ECO)/spares_used.tsv

eco_inputs = flow/whelk_atu/eco/metal.tcl flow/whelk_atu/eco/load.tcl flow/whelk_atu/eco_splice.py \
  $(call backend_inputs,whelk_atu)

$(ECO)/12_metal_eco.inputs: $(ECO_START) $(ECO)/plan.tcl FORCE
	@scripts/stamp.sh $@ $(ECO_START) $(ECO)/plan.tcl $(eco_inputs)

$(ECO)/12_metal_eco.odb: $(ECO)/12_metal_eco.inputs
	$(MAKE) eco-base check-eco-plan
	ln -sfn ../whelk_atu/slice_views $(ECO)/slice_views
	$(eco_env) ECO_START=$(ECO_START) ECO_PLAN=$(ECO)/plan.tcl \
	  $(call layout,flow/whelk_atu/eco/metal.tcl,$(ECO)/12_metal_eco.log)
	python3 flow/whelk_atu/eco_splice.py $(ECO)/12_metal_eco.edited.def $(ECO)/12_metal_eco.routed.def \
	  $(ECO)/changed_nets.txt $(ECO)/12_metal_eco.spliced.def
	$(eco_env) $(call layout,flow/whelk_atu/eco/load.tcl,$(ECO)/12_metal_eco_load.log)
	cp $(TOP)/scan_chains.txt $(ECO)/scan_chains.txt

metal-eco: $(ECO)/12_metal_eco.odb

# Final database, GDS and pictures
$(ECO)/final.inputs: $(ECO)/12_metal_eco.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/finish.tcl $(call backend_inputs,whelk_atu)

$(ECO)/final.odb $(ECO)/final.def &: $(ECO)/final.inputs
	$(eco_env) FINAL_FROM=12_metal_eco $(call layout,flow/common/finish.tcl,$(ECO)/final.log)

$(ECO)/final.gds: $(ECO)/final.odb $(SLICE_VIEWS)/atu_slice.lef $(SLICE_GDS) flow/common/stream.py \
  flow/whelk_atu/merge.py build/kit.stamp
	$(call top_gds,$(ECO))

$(ECO)/final.png: $(ECO)/final.odb flow/whelk_atu/picture.tcl
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(KIT) SLICE_LEF=$(SLICE_VIEWS)/atu_slice.lef DEF_FILE=$(ECO)/final.def ROUTED=1 \
	  IMAGE_FILE=$(abspath $@) openroad -no_splash -gui -exit flow/whelk_atu/picture.tcl > $(ECO)/final_picture.log 2>&1

finish-eco: $(ECO)/final.odb $(ECO)/final.gds $(ECO)/final.png

# Flat timing of the ECO top
eco-flat-timing: FLAT_LEVEL = $(ECO)
eco-flat-timing: $(ECO)/final.odb
	@status=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  $(call flat_timing,$${mode},$${corner},constraints/whelk_atu.sdc,$(ECO)/flat); \
	  scripts/verdict.sh flat-timing $(ECO)/flat/$${mode}_$$corner.log || status=1; \
	done; exit $$status

# The frozen check's exceptions on M1: the changed nets whose vias onto pins
# differ, from the routed result, which must be the committed list.
$(ECO)/frozen_except.toml: $(ECO)/final.def $(TOP)/final.def flow/whelk_atu/eco_frozen.py
	python3 flow/whelk_atu/eco_frozen.py $(TOP)/final.def $(ECO)/final.def $(ECO)/changed_nets.txt $@

check-eco-frozen: $(ECO)/frozen_except.toml
	diff signoff/whelk_atu_eco.frozen.toml $<

# Sign-off of the ECO top
signoff-eco: $(ECO)/final.odb $(ECO)/final.gds $(ECO)/1_synth.v $(TOP)/final.def check-eco-frozen
	signoff run signoff/whelk_atu_eco.toml -j 4 $(SIGNOFF_FLAGS) $(SIGNOFF_TOP_FLAGS) --out build/so_eco > $(ECO)/signoff.log 2>&1 || true
	tail -n 40 $(ECO)/signoff.log
	grep -q '^SIGNOFF PASS' $(ECO)/signoff.log

# Project checks on the ECO top
# The cell count takes the base's placement with the used spares counted as
# function cells; reset-known reads the patched RTL; the spare check holds the
# used spares to their list.
checks-eco:
	$(MAKE) checks-slice CHECK_STAGE=final CLOCK_STAGE=final
	$(MAKE) checks-top check-spares-used-case CHECK_TOP=$(ECO) CHECK_STAGE=final CLOCK_STAGE=final \
	  CHECK_RTL_FILES="$(ECO_RTL)" IR_REPORTS="build/so_slice/report.json build/so_eco/report.json" \
	  SPARES_USED=flow/whelk_atu/eco/spares_used.tsv CELL_PLACED="$(SLICE)/7_place.def:4 $(TOP)/7_place.def:1"
	$(MAKE) drop-saturation drop-saturation-base
	$(MAKE) drop-saturation-gates SATURATION_NETLIST=$(ECO)/final.v
	$(MAKE) mask-report

risk-slack-eco:
	$(MAKE) risk-slack RISK_TOP_NETLIST=$(ECO)/final.v CHECK_TOP=$(ECO)

.PHONY: eco-flat-timing signoff-eco checks-eco risk-slack-eco check-eco-frozen

# Picture of the fix: its routed nets, the spares it uses and the counters
eco-picture: $(ECO)/eco.png

$(ECO)/eco.png: $(ECO)/final.odb scripts/eco_picture.py flow/whelk_atu/eco/spares_used.tsv
	scripts/eco_picture.py $(ECO)/final.def flow/whelk_atu/eco/spares_used.tsv $(ECO)/changed_nets.txt u_drop_count. \
	  $(ECO)/eco.svg $(KIT)/lef/cells_R.lef $(KIT)/lef/cells_L.lef
	convert $(ECO)/eco.svg $@

.PHONY: eco-picture
