# Release 1.3: the per-port drop counters as a functional ECO on the released top

# Patched sources
# The released rtl/, tb/ and model/ stay as they are; each patch in eco/
# applies to a copy of them here, in name order.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv))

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

# Resynthesized netlist
# Equivalence proves the ECO's netlist against it, and the new registers'
# cones are copied from it.
ECO := build/whelk_atu_eco
ECO_START := $(TOP)/final.odb
eco_env = LEVEL=whelk_atu KIT_DIR=$(KIT) OUT_DIR=$(ECO) SDC_FILE=constraints/whelk_atu.sdc

.PHONY: synth-eco eco-logic eco-repair finish-eco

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

# New registers and their cones, as Tcl data for the logic stage
$(ECO)/cones.tcl: $(ECO)/1_synth.v $(TOP)/final.odb flow/whelk_atu/eco_cones.py scripts/netlist.py
	python3 flow/whelk_atu/eco_cones.py $(ECO)/1_synth.v $(TOP)/final.v whelk_atu $@ --liberty $$(cat $(KIT)/lib_SS.list)

# Logic stage: the new logic placed, clocked, scanned and routed
eco_inputs = $(wildcard flow/whelk_atu/eco/*.tcl) $(call backend_inputs,whelk_atu)

$(ECO)/12_eco_logic.inputs: $(ECO_START) $(ECO)/cones.tcl FORCE
	@scripts/stamp.sh $@ $(ECO_START) $(ECO)/cones.tcl $(TOP)/scan_chains.txt $(eco_inputs)

$(ECO)/12_eco_logic.odb: $(ECO)/12_eco_logic.inputs
	mkdir -p $(ECO)
	ln -sfn ../whelk_atu/slice_views $(ECO)/slice_views
	$(eco_env) ECO_START=$(ECO_START) ECO_CONES=$(ECO)/cones.tcl START_CHAINS=$(TOP)/scan_chains.txt \
	  $(call layout,flow/whelk_atu/eco/logic.tcl,$(ECO)/12_eco_logic.log)

eco-logic: $(ECO)/12_eco_logic.odb

# Repair on extracted wires, functional mode and then scan shift
$(ECO)/13_eco.inputs: $(ECO)/12_eco_logic.odb FORCE
	@scripts/stamp.sh $@ $< $(eco_inputs)

$(ECO)/13_eco_shift.odb: $(ECO)/13_eco.inputs
	$(eco_env) ECO_FROM=12_eco_logic SIGNOFF_MODE=func $(call layout,flow/whelk_atu/eco/repair.tcl,$(ECO)/13_eco_func.log)
	$(eco_env) ECO_FROM=13_eco_func SIGNOFF_MODE=shift $(call layout,flow/whelk_atu/eco/repair.tcl,$(ECO)/13_eco_shift.log)

eco-repair: $(ECO)/13_eco_shift.odb

# Final database, views and picture
$(ECO)/final.inputs: $(ECO)/13_eco_shift.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/finish.tcl $(call backend_inputs,whelk_atu)

$(ECO)/final.odb $(ECO)/final.def &: $(ECO)/final.inputs
	$(eco_env) FINAL_FROM=13_eco_shift $(call layout,flow/common/finish.tcl,$(ECO)/final.log)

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
.PHONY: eco-flat-timing

# The ECO configuration's function checks run on the patched sources.
signoff-quick-whelk_atu_eco: $(ECO_SRC)/applied

# Sign-off of the ECO top
signoff-eco: $(ECO)/final.odb $(ECO)/final.gds $(TOP)/final.def
	signoff run signoff/whelk_atu_eco.toml -j 4 $(SIGNOFF_FLAGS) $(SIGNOFF_TOP_FLAGS) --out build/so_eco > $(ECO)/signoff.log 2>&1 || true
	tail -n 40 $(ECO)/signoff.log
	grep -q '^SIGNOFF PASS' $(ECO)/signoff.log

# Project checks on the ECO top
# The cell count takes the released top's placement and the logic cells that
# the ECO added. Reset-known reads the patched RTL.
checks-eco:
	$(MAKE) checks-slice CHECK_STAGE=final CLOCK_STAGE=final
	$(MAKE) checks-top CHECK_TOP=$(ECO) CHECK_STAGE=final CLOCK_STAGE=final \
	  CHECK_RTL_FILES="$(ECO_SRC)/rtl/atu_pkg.sv $$(ls $(ECO_SRC)/rtl/*.sv | grep -v '/atu_pkg.sv$$' | sort | tr '\n' ' ')" \
	  IR_REPORTS="build/so_slice/report.json build/so_eco/report.json" \
	  CELL_PLACED="build/atu_slice/7_place.def:4 $(TOP)/7_place.def:1" CELL_ADDED=$(ECO)/added_cells.txt

risk-slack-eco:
	$(MAKE) risk-slack RISK_TOP_NETLIST=$(ECO)/final.v

.PHONY: signoff-eco checks-eco risk-slack-eco
