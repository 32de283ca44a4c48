# Saturation runs of the per-port drop counters

# No run can drop 2^32 pieces, so the drop_saturation test deposits counts
# near 0xFFFFFFFF through a preloader that reaches inside the design. The
# runs of sign-off's bench may not do that, so these stand apart from it.
SATURATION := build/saturation
SATURATION_BENCH = model/fakeram_256x64.sv model/atu_model_pkg.sv tb/atu_bench_pkg.sv tb/whelk_atu_tb.sv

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

# RTL
drop-saturation: $(CHECKS)/cells/cells_L.v
	$(call saturation_run,$(SATURATION)/rtl,$(RTL_FILES) $(SATURATION_BENCH) tb/drop_preload.sv)
	$(call saturation_pass,$(SATURATION)/rtl)

# The RTL with release 1.4's counter, which wraps. The test must refuse it,
# so the target passes only on the test's BENCH FAIL line, which it prints.
SATURATION_WRAPPING := tests/cases/atu_drop_count_wrapping.sv

drop-saturation-base: $(CHECKS)/cells/cells_L.v
	$(call saturation_run,$(SATURATION)/base,$(filter-out rtl/atu_drop_count.sv,$(RTL_FILES)) $(SATURATION_WRAPPING) \
	  $(SATURATION_BENCH) tb/drop_preload.sv)
	@grep -h '^BENCH FAIL drop_saturation' $(SATURATION)/base/sim.log \
	  || { tail -n 3 $(SATURATION)/base/sim.log; echo "$@: FAIL, release 1.4 was not refused"; exit 1; }
	@echo "$@: PASS, release 1.4 refused"

# The top's routed netlist with the slice's
SATURATION_NETLIST ?= build/whelk_atu/final.v
SATURATION_SLICE ?= build/atu_slice/final.v

drop-saturation-gates: $(CHECKS)/cells/cells_L.v
	$(call saturation_run,$(SATURATION)/gates,$(SATURATION_NETLIST) $(SATURATION_SLICE) rtl/atu_pkg.sv \
	  $(SATURATION_BENCH) tb/drop_preload_gates.sv)
	$(call saturation_pass,$(SATURATION)/gates)
