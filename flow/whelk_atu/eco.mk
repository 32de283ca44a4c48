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
