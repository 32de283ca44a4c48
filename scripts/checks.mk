# Project checks beside the sign-off command

-include tools/sim.mk

CHECKS := build/checks
CHECK_SLICE := build/atu_slice
CHECK_TOP := build/whelk_atu
CHECK_KIT := build/kit

.PHONY: checks checks-slice checks-top check-cases \
  check-scan-slice check-scan-top check-reset-slice check-reset-top \
  check-scan-case check-scan-trace-case check-reset-case

checks: checks-slice checks-top
checks-slice: check-scan-slice check-reset-slice
checks-top: check-scan-top check-reset-top

# Cell models
# The kit models RVT cells only. The LVT cells behave the same, so we
# simulate them from a renamed copy without the shared primitives. The
# platform's dff.v would redefine the kit's flops and is left out; empty.v
# gives the tap and fill cells.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v
CHECK_CELLS = $(CELL_MODELS) $(CHECKS)/cells/cells_L.v

$(CHECKS)/cells/cells_L.v:
	mkdir -p $(@D)
	cat $(CELL_MODELS) | sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

# Scan shift
# $(call scan_shift,TOP,DIR,NETLIST:CHAINS...,CLOCKS,SOURCES,EXPECT)
# EXPECT is ! for a bad case, which must fail.
define scan_shift
	@mkdir -p $(2)
	@scripts/scan_shift.py $(1) $(2)/bench.sv $(3) --clocks $(4)
	@printf '%s\n' $(5) $(2)/bench.sv > $(2)/files.f
	@rm -f $(2)/sim.log
	@$(call simulate,$(2)/files.f,scan_shift_bench,$(CHECK_CELLS),$(2)/sim.log) || true
	@$(6) scripts/verdict.sh scan-shift $(2)/sim.log
endef

check-scan-slice: $(CHECKS)/cells/cells_L.v
	$(call scan_shift,atu_slice,$(CHECKS)/scan_slice,$(CHECK_SLICE)/7_place.v:$(CHECK_SLICE)/scan_chains.txt,\
	  core_clk,$(CHECK_SLICE)/7_place.v model/fakeram_256x64.sv)

check-scan-top: $(CHECKS)/cells/cells_L.v
	$(call scan_shift,whelk_atu,$(CHECKS)/scan_top,$(CHECK_TOP)/7_place.v:$(CHECK_TOP)/scan_chains.txt \
	  $(CHECK_SLICE)/7_place.v:$(CHECK_SLICE)/scan_chains.txt,core_clk axi_clk,\
	  $(CHECK_TOP)/7_place.v $(CHECK_SLICE)/7_place.v model/fakeram_256x64.sv)

# Control outputs after reset
# $(call reset_known,TOP,DIR,PORTS,LABEL,SOURCES,OUTPUTS,OPTIONS,EXPECT)
define reset_known
	@mkdir -p $(2)
	@scripts/reset_known.py $(1) $(2)/bench.sv $(3) $(4) --outputs $(6) $(7)
	@printf '%s\n' $(5) $(2)/bench.sv > $(2)/files.f
	@rm -f $(2)/sim.log
	@$(call simulate,$(2)/files.f,reset_known_bench,$(CHECK_CELLS),$(2)/sim.log) || true
	@$(8) scripts/verdict.sh reset-known $(2)/sim.log
endef

SLICE_CONTROLS := ing_ready egr_valid dir_req_valid cfg_done cfg_idle cfg_err_valid cfg_corrected
TOP_CONTROLS := ing*_ready egr*_valid s_axil_*ready s_axil_*valid irq err_*

check-reset-slice: $(CHECKS)/cells/cells_L.v
	$(call reset_known,atu_slice,$(CHECKS)/reset_slice_rtl,$(CHECK_SLICE)/1_synth.v,rtl,\
	  $(RTL_FILES) model/fakeram_256x64.sv,$(SLICE_CONTROLS))
	$(call reset_known,atu_slice,$(CHECKS)/reset_slice_netlist,$(CHECK_SLICE)/7_place.v,netlist,\
	  $(CHECK_SLICE)/7_place.v model/fakeram_256x64.sv,$(SLICE_CONTROLS))

check-reset-top: $(CHECKS)/cells/cells_L.v
	$(call reset_known,whelk_atu,$(CHECKS)/reset_top_rtl,$(CHECK_TOP)/1_synth.v,rtl,\
	  $(RTL_FILES) model/fakeram_256x64.sv,$(TOP_CONTROLS),--divided axi_clk)
	$(call reset_known,whelk_atu,$(CHECKS)/reset_top_netlist,$(CHECK_TOP)/7_place.v,netlist,\
	  $(CHECK_TOP)/7_place.v $(CHECK_SLICE)/7_place.v model/fakeram_256x64.sv,$(TOP_CONTROLS),--divided axi_clk)

# Bad cases
# Each check must be seen to fail on its own bad input, so each target here
# passes only when the check fails.
check-cases: check-scan-case check-scan-trace-case check-reset-case

check-scan-case: $(CHECKS)/cells/cells_L.v
	$(call scan_shift,scan_case,$(CHECKS)/scan_case,tests/cases/scan_se_tied.v:tests/cases/scan_se_tied_chains.txt,\
	  core_clk,tests/cases/scan_se_tied.v,!)

check-scan-trace-case:
	@mkdir -p $(CHECKS)/scan_trace_case
	! scripts/scan_shift.py scan_case $(CHECKS)/scan_trace_case/bench.sv \
	  tests/cases/scan_se_tied.v:tests/cases/scan_short_chains.txt --clocks core_clk

check-reset-case: $(CHECKS)/cells/cells_L.v
	$(call reset_known,reset_case,$(CHECKS)/reset_case,tests/cases/reset_x_netlist.v,netlist,\
	  tests/cases/reset_x_netlist.v,ing_ready egr_valid,,!)
