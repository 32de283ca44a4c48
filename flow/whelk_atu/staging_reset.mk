# Staging registers through a core reset

# A testbench of its own, beside the locked bench files, that commits a leaf
# entry, a directory word and a window around core resets.
STAGING := build/staging_reset
STAGING_BENCH = +incdir+tb model/fakeram_256x64.sv model/atu_model_pkg.sv tb/staging_reset_tb.sv

.PHONY: staging-reset staging-reset-base staging-reset-gates

# $(call staging_run,DIR,SOURCES)
define staging_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	@rm -f $(1)/sim.log
	@$(call simulate_run,$(1)/files.f,staging_reset_tb,$(CHECK_CELLS),,$(1)/sim.log) || true
endef

# $(call staging_pass,DIR)
define staging_pass
	@if [ "$$(tail -n 1 $(1)/sim.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/sim.log; then \
	  echo "$@: PASS"; \
	else \
	  tail -n 3 $(1)/sim.log; echo "$@: FAIL ($(1)/sim.log)"; exit 1; \
	fi
endef

# RTL
staging-reset: $(CHECKS)/cells/cells_L.v
	$(call staging_run,$(STAGING)/rtl,$(RTL_FILES) $(STAGING_BENCH))
	$(call staging_pass,$(STAGING)/rtl)

# The RTL with release 1.6's register file, whose staging registers clear on
# a core reset. The test must refuse it, so the target passes only on the
# test's BENCH FAIL line, which it prints.
STAGING_CLEARED := tests/cases/atu_regfile_release_1_6.sv

staging-reset-base: $(CHECKS)/cells/cells_L.v
	$(call staging_run,$(STAGING)/base,$(filter-out rtl/atu_regfile.sv,$(RTL_FILES)) $(STAGING_CLEARED) $(STAGING_BENCH))
	@grep -h '^BENCH FAIL staging_reset' $(STAGING)/base/sim.log \
	  || { tail -n 3 $(STAGING)/base/sim.log; echo "$@: FAIL, release 1.6 was not refused"; exit 1; }
	@echo "$@: PASS, release 1.6 refused"

# The top's routed netlist with the slice's
STAGING_NETLIST ?= build/whelk_atu/final.v
STAGING_SLICE ?= build/atu_slice/final.v

staging-reset-gates: $(CHECKS)/cells/cells_L.v
	@test -s $(STAGING_NETLIST) && test -s $(STAGING_SLICE) \
	  || { echo "$@: FAIL, no routed netlist ($(STAGING_NETLIST), $(STAGING_SLICE))"; exit 1; }
	$(call staging_run,$(STAGING)/gates,$(STAGING_NETLIST) $(STAGING_SLICE) rtl/atu_pkg.sv $(STAGING_BENCH))
	$(call staging_pass,$(STAGING)/gates)
