# Saturation runs of the per-port drop counters (release 1.5)

# No run can drop 2^32 pieces, so the drop_saturation test deposits counts
# near 0xFFFFFFFF through a preloader that reaches inside the design. The
# runs of sign-off's bench may not do that, so these stand apart from it.
SATURATION := build/saturation
SATURATION_BENCH = $(ECO_SRC)/model/fakeram_256x64.sv $(ECO_SRC)/model/atu_model_pkg.sv \
  $(ECO_SRC)/tb/atu_bench_pkg.sv $(ECO_SRC)/tb/whelk_atu_tb.sv

.PHONY: drop-saturation drop-saturation-base drop-saturation-gates

# $(call saturation_run,DIR,SOURCES)
define saturation_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	@rm -f $(1)/sim.log
	@$(call simulate_run,$(1)/files.f,whelk_atu_tb,$(CHECK_CELLS),+test=drop_saturation,$(1)/sim.log) || true
endef

# $(call saturation_pass,DIR)
define saturation_pass
	@if [ "$$(tail -n 1 $(1)/sim.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/sim.log; then \
	  echo "$@: PASS"; \
	else \
	  tail -n 3 $(1)/sim.log; echo "$@: FAIL ($(1)/sim.log)"; exit 1; \
	fi
endef

# Patched RTL
drop-saturation: $(ECO_SRC)/applied $(CHECKS)/cells/cells_L.v
	$(call saturation_run,$(SATURATION)/rtl,$(ECO_RTL) $(SATURATION_BENCH) $(ECO_SRC)/tb/drop_preload.sv)
	$(call saturation_pass,$(SATURATION)/rtl)

# Release 1.4's RTL, whose counters wrap. The test must refuse it, so the
# target passes only on the test's BENCH FAIL line, which it prints.
drop-saturation-base: $(ECO_SRC)/applied $(CHECKS)/cells/cells_L.v
	$(call saturation_run,$(SATURATION)/base,$(RTL_FILES) $(SATURATION_BENCH) $(ECO_SRC)/tb/drop_preload.sv)
	@grep -h '^BENCH FAIL drop_saturation' $(SATURATION)/base/sim.log \
	  || { tail -n 3 $(SATURATION)/base/sim.log; echo "$@: FAIL, release 1.4 was not refused"; exit 1; }
	@echo "$@: PASS, release 1.4 refused"

# A top netlist with the slice's routed netlist. The default top is the
# resynthesized patched RTL, and SATURATION_NETLIST can name another, such
# as the ECO's routed netlist.
SATURATION_NETLIST ?= $(ECO)/1_synth.v
SATURATION_SLICE ?= build/atu_slice/final.v

drop-saturation-gates: $(ECO_SRC)/applied $(CHECKS)/cells/cells_L.v
	$(call saturation_run,$(SATURATION)/gates,$(SATURATION_NETLIST) $(SATURATION_SLICE) $(ECO_SRC)/rtl/atu_pkg.sv \
	  $(SATURATION_BENCH) $(ECO_SRC)/tb/drop_preload_gates.sv)
	$(call saturation_pass,$(SATURATION)/gates)
