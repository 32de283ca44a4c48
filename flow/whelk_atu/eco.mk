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
