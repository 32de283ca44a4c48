# Directory bank arbitration

# A testbench of its own on the pins of whelk_atu, beside the locked bench
# files, in which slices stream into one directory bank.
ROUND_ROBIN := build/round_robin
ROUND_ROBIN_BENCH = +incdir+tb model/fakeram_256x64.sv model/atu_model_pkg.sv tb/round_robin_tb.sv

.PHONY: round-robin round-robin-base round-robin-gates

# $(call round_robin_run,DIR,SOURCES)
define round_robin_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	@rm -f $(1)/sim.log
	@$(call simulate_run,$(1)/files.f,round_robin_tb,$(CHECK_CELLS),,$(1)/sim.log) || true
endef

# $(call round_robin_pass,DIR)
define round_robin_pass
	@if [ "$$(tail -n 1 $(1)/sim.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)/sim.log; then \
	  echo "$@: PASS"; \
	else \
	  tail -n 3 $(1)/sim.log; echo "$@: FAIL ($(1)/sim.log)"; exit 1; \
	fi
endef

# RTL
round-robin: $(CHECKS)/cells/cells_L.v
	$(call round_robin_run,$(ROUND_ROBIN)/rtl,$(RTL_FILES) $(ROUND_ROBIN_BENCH))
	$(call round_robin_pass,$(ROUND_ROBIN)/rtl)

# The RTL with one line of the arbiter inverted, so that the last grant is
# kept only in a cycle without requests and every bank grants the lowest
# slice first. The test must refuse it, so the target passes only on the
# test's BENCH FAIL line, which it prints.
ROUND_ROBIN_KEPT := end else if (request != '0) begin
ROUND_ROBIN_INVERTED := end else if (!(request != '0)) begin

$(ROUND_ROBIN)/base/rr_arbiter.sv: rtl/rr_arbiter.sv
	@mkdir -p $(@D)
	sed "s/$(ROUND_ROBIN_KEPT)/$(ROUND_ROBIN_INVERTED)/" $< > $@.tmp
	@test "$$(diff $< $@.tmp | grep -c '^>')" = 1 && grep -qF "$(ROUND_ROBIN_INVERTED)" $@.tmp \
	  || { rm -f $@.tmp; echo "$@: the arbiter's update line was not found once"; exit 1; }
	mv $@.tmp $@

round-robin-base: $(CHECKS)/cells/cells_L.v $(ROUND_ROBIN)/base/rr_arbiter.sv
	$(call round_robin_run,$(ROUND_ROBIN)/base,$(filter-out rtl/rr_arbiter.sv,$(RTL_FILES)) $(ROUND_ROBIN)/base/rr_arbiter.sv $(ROUND_ROBIN_BENCH))
	@grep -h '^BENCH FAIL round_robin' $(ROUND_ROBIN)/base/sim.log \
	  || { tail -n 3 $(ROUND_ROBIN)/base/sim.log; echo "$@: FAIL, the inverted arbiter was not refused"; exit 1; }
	@echo "$@: PASS, the inverted arbiter refused"

# The top's routed netlist with the slice's
ROUND_ROBIN_NETLIST ?= build/whelk_atu/final.v
ROUND_ROBIN_SLICE ?= build/atu_slice/final.v

round-robin-gates: $(CHECKS)/cells/cells_L.v
	@test -s $(ROUND_ROBIN_NETLIST) && test -s $(ROUND_ROBIN_SLICE) \
	  || { echo "$@: FAIL, no routed netlist ($(ROUND_ROBIN_NETLIST), $(ROUND_ROBIN_SLICE))"; exit 1; }
	$(call round_robin_run,$(ROUND_ROBIN)/gates,$(ROUND_ROBIN_NETLIST) $(ROUND_ROBIN_SLICE) rtl/atu_pkg.sv $(ROUND_ROBIN_BENCH))
	$(call round_robin_pass,$(ROUND_ROBIN)/gates)
