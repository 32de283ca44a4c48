# Project checks beside the sign-off command

-include tools/sim.mk

CHECKS := build/checks
CHECK_SLICE := build/atu_slice
CHECK_TOP ?= build/whelk_atu
CHECK_KIT := build/kit
# Netlists and DEFs are those of placement until routed databases exist.
CHECK_STAGE ?= 7_place
CLOCK_STAGE ?= 8_cts

.PHONY: checks checks-slice checks-top check-cases \
  check-scan-slice check-scan-top check-reset-slice check-reset-top check-cells check-clock-slice \
  check-clock-top check-ir check-slvt-levels check-scan-case check-scan-trace-case check-reset-case check-cells-case \
  check-clock-case check-ir-case risk-slack check-risk-slack-case check-spares check-spares-case spare-pictures vt-pictures clock-chain

checks: checks-slice checks-top
checks-slice: check-scan-slice check-reset-slice check-clock-slice
checks-top: check-scan-top check-reset-top check-clock-top check-cells check-ir check-slvt-levels check-spares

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
	$(call scan_shift,atu_slice,$(CHECKS)/scan_slice,$(CHECK_SLICE)/$(CHECK_STAGE).v:$(CHECK_SLICE)/scan_chains.txt,\
	  core_clk,$(CHECK_SLICE)/$(CHECK_STAGE).v model/fakeram_256x64.sv)

check-scan-top: $(CHECKS)/cells/cells_L.v
	$(call scan_shift,whelk_atu,$(CHECKS)/scan_top,$(CHECK_TOP)/$(CHECK_STAGE).v:$(CHECK_TOP)/scan_chains.txt \
	  $(CHECK_SLICE)/$(CHECK_STAGE).v:$(CHECK_SLICE)/scan_chains.txt,core_clk axi_clk,\
	  $(CHECK_TOP)/$(CHECK_STAGE).v $(CHECK_SLICE)/$(CHECK_STAGE).v model/fakeram_256x64.sv)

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

CHECK_RTL_FILES ?= $(RTL_FILES)
SLICE_CONTROLS := ing_ready egr_valid dir_req_valid cfg_done cfg_idle cfg_err_valid cfg_corrected
TOP_CONTROLS := ing*_ready egr*_valid s_axil_*ready s_axil_*valid irq err_*

check-reset-slice: $(CHECKS)/cells/cells_L.v
	$(call reset_known,atu_slice,$(CHECKS)/reset_slice_rtl,$(CHECK_SLICE)/1_synth.v,rtl,\
	  $(RTL_FILES) model/fakeram_256x64.sv,$(SLICE_CONTROLS))
	$(call reset_known,atu_slice,$(CHECKS)/reset_slice_netlist,$(CHECK_SLICE)/$(CHECK_STAGE).v,netlist,\
	  $(CHECK_SLICE)/$(CHECK_STAGE).v model/fakeram_256x64.sv,$(SLICE_CONTROLS))

check-reset-top: $(CHECKS)/cells/cells_L.v
	$(call reset_known,whelk_atu,$(CHECKS)/reset_top_rtl,$(CHECK_TOP)/1_synth.v,rtl,\
	  $(CHECK_RTL_FILES) model/fakeram_256x64.sv,$(TOP_CONTROLS),--divided axi_clk)
	$(call reset_known,whelk_atu,$(CHECKS)/reset_top_netlist,$(CHECK_TOP)/$(CHECK_STAGE).v,netlist,\
	  $(CHECK_TOP)/$(CHECK_STAGE).v $(CHECK_SLICE)/$(CHECK_STAGE).v model/fakeram_256x64.sv,$(TOP_CONTROLS),--divided axi_clk)

# Placed cells
# Counted at placement whatever the stage of the other checks, since the
# repairs of the later stages add hold and tree buffers. NUM_WINDOWS moves
# the block by 2,100 to 2,800 cells a step, so a count within about half a
# step of the plan is the nearest that the parameter can reach.
CELL_TARGET := 97000
CELL_TOLERANCE := 1100

# A functional ECO adds its logic cells, listed by its logic stage, to the
# placement of the top it starts from.
# A metal-only fix puts spares to use, which then count with the function.
CELL_PLACED ?= $(CHECK_SLICE)/7_place.def:4 $(CHECK_TOP)/7_place.def:1
CELL_ADDED ?=
SPARES_USED ?=

check-cells:
	scripts/cell_count.py $(CELL_TARGET) $(CELL_TOLERANCE) $(CELL_PLACED) $(if $(CELL_ADDED),--added $(CELL_ADDED)) \
	  $(if $(SPARES_USED),--used $(SPARES_USED))

# Spare cells
# Each level's spares fixed, tied and open, every function present, with the
# list and the largest distance from a function cell to the nearest spare of
# each function. The case has a spare whose output drives logic.
SPARE_LEFS = $(CHECK_KIT)/lef/cells_R.lef $(CHECK_KIT)/lef/cells_L.lef

check-spares:
	@mkdir -p $(CHECKS)/spares
	@status=0; for level in $(CHECK_SLICE) $(CHECK_TOP); do \
	  name=$$(basename $$level); \
	  used=$$(if [ -n "$(SPARES_USED)" ] && [ $$level = $(CHECK_TOP) ]; then echo "--used $(SPARES_USED)"; fi); \
	  scripts/spare_report.py $$used $$level/$(CHECK_STAGE).def $(CHECKS)/spares/$${name}_spares.tsv $(SPARE_LEFS) \
	    > $(CHECKS)/spares/$$name.txt || status=1; \
	  cat $(CHECKS)/spares/$$name.txt; \
	done; exit $$status

# The top's axi_clk delay chain: cells, delay at SS, TT and FF, slew, and its
# clock power against every clock network of the flat block
clock-chain:
	@mkdir -p $(CHECKS)/clock_chain
	@for corner in SS FF TT; do \
	  KIT_DIR=$(CHECK_KIT) CORNER=$$corner TOP_NETLIST=$(CHECK_TOP)/final.v TOP_SPEF=$(CHECK_TOP)/final.spef \
	    BLOCK_NETLIST=$(CHECK_SLICE)/final.v BLOCK_SPEF=$(CHECK_SLICE)/final.spef SDC_FILE=constraints/whelk_atu.sdc \
	    sta -no_init -no_splash -threads $(RISK_THREADS) -exit scripts/clock_chain.tcl > $(CHECKS)/clock_chain/$$corner.log 2>&1 \
	    || { tail -n 3 $(CHECKS)/clock_chain/$$corner.log; echo "clock-chain: FAIL $$corner"; exit 1; }; \
	  grep '^clock-chain:' $(CHECKS)/clock_chain/$$corner.log; \
	done

# Picture of each level's spares, each function its own colour
spare-pictures: build/atu_slice/spares.png build/whelk_atu/spares.png

build/%/spares.png: build/%/final.odb scripts/spare_picture.py
	scripts/spare_picture.py build/$*/final.def build/$*/spares.svg $(SPARE_LEFS) $(CHECK_KIT)/lef/fakeram_256x64.lef \
	  $(wildcard build/$*/slice_views/atu_slice.lef)
	convert build/$*/spares.svg $@

# Picture of each level's cells, RVT and LVT in their own colours
vt-pictures: build/atu_slice/vt.png build/whelk_atu/vt.png

build/%/vt.png: build/%/final.odb scripts/vt_picture.py
	scripts/vt_picture.py build/$*/final.def build/$*/vt.svg $(SPARE_LEFS) $(CHECK_KIT)/lef/fakeram_256x64.lef \
	  $(wildcard build/$*/slice_views/atu_slice.lef)
	convert build/$*/vt.svg $@

check-spares-case:
	@mkdir -p $(CHECKS)/spares
	! scripts/spare_report.py tests/cases/spare_output_used.def $(CHECKS)/spares/case.tsv $(SPARE_LEFS)

# Clock tree
# The slice's mean insertion at SS is held to 200 ps, as the plan derives it
# from the top's tree (Timing budgets, Clock insertion at the header ports).
clock_env = KIT_DIR=$(CHECK_KIT) LEVEL=$(1) DEF_FILE=$(2) SDC_FILE=$(3) RESULT_FILE=$(4) SPEF_FILE=$(5)
# A routed stage is read with its extracted parasitics
clock_spef = $(if $(filter final,$(CLOCK_STAGE)),$(1)/final.spef)
SLICE_INSERTION_BUDGET := 200

check-clock-slice check-clock-top check-clock-case: LAYOUT_THREADS := 4

check-clock-slice:
	@mkdir -p $(CHECKS)/clock_slice
	@$(call clock_env,atu_slice,$(CHECK_SLICE)/$(CLOCK_STAGE).def,constraints/atu_slice.sdc,$(CHECKS)/clock_slice/result.txt,$(call clock_spef,$(CHECK_SLICE))) \
	  INSERTION_BUDGET=$(SLICE_INSERTION_BUDGET) $(call layout,scripts/clock_tree.tcl,$(CHECKS)/clock_slice/run.log) || true
	@scripts/verdict.sh clock-tree $(CHECKS)/clock_slice/run.log

# The slice's registers count at the top as the arrival at each slice's clock
# pin plus the insertion that the slice's own run measured.
check-clock-top:
	@mkdir -p $(CHECKS)/clock_top
	@test -s $(CHECKS)/clock_slice/result.txt || { echo "clock-tree: FAIL whelk_atu needs check-clock-slice first"; exit 1; }
	@$(call clock_env,whelk_atu,$(CHECK_TOP)/$(CLOCK_STAGE).def,constraints/whelk_atu.sdc,$(CHECKS)/clock_top/result.txt,$(call clock_spef,$(CHECK_TOP))) \
	  BLOCK_LEFS=$(CHECK_TOP)/slice_views/atu_slice.lef BLOCK_LIBS=$(CHECK_TOP)/slice_views/atu_slice_SS.lib \
	  BLOCK_RESULTS=atu_slice=$(CHECKS)/clock_slice/result.txt \
	  $(call layout,scripts/clock_tree.tcl,$(CHECKS)/clock_top/run.log) || true
	@scripts/verdict.sh clock-tree $(CHECKS)/clock_top/run.log

# SLVT in every netlist, DEF and GDS of both levels
check-slvt-levels:
	scripts/check_slvt.py $(foreach level,$(CHECK_SLICE) $(CHECK_TOP),$(level)/1_synth.v $(level)/final.v \
	  $(level)/final.def $(level)/final.gds)

# IR drop of both levels
IR_LIMIT := 2
IR_REPORTS ?= build/so_slice/report.json build/so_top/report.json

check-ir:
	scripts/ir_split.py $(IR_LIMIT) $(IR_REPORTS)

# Slack of the known timing risks
# Setup at SS and hold at FF, one session a corner, on the routed levels. The
# top is read with the slices by their timing model and flat, and the flat
# figures are the ones that count across the slice boundary.
RISK_THREADS := 4
RISK_TOP_NETLIST ?= build/whelk_atu/final.v
RISK_DIR := $(CHECKS)/risk_slack
risk_env = KIT_DIR=$(CHECK_KIT) LEVEL=$(1) VIEW=$(2) CORNER=$(3) NETLIST=$(4) SPEF=$(dir $(4))final.spef \
  SDC_FILE=constraints/$(1).sdc \
  BLOCK_LIB=$(CHECK_TOP)/slice_views/atu_slice_$(3).lib BLOCK_MASTER=atu_slice \
  BLOCK_NETLIST=$(CHECK_SLICE)/final.v BLOCK_SPEF=$(CHECK_SLICE)/final.spef

# $(call risk_slack,LEVEL,VIEW,CORNER[,NETLIST,STEM])
risk_stem = $(or $(5),$(RISK_DIR)/$(1)_$(2)_$(3))
risk_slack = rm -f $(risk_stem).txt && \
  $(call risk_env,$(1),$(2),$(3),$(or $(4),build/$(1)/final.v)) REPORT=$(risk_stem).txt \
  sta -no_init -no_splash -threads $(RISK_THREADS) -exit scripts/risk_slack.tcl > $(risk_stem).log 2>&1 || \
  { tail -n 3 $(risk_stem).log; echo "risk-slack: FAIL $(1) $(2) $(3)"; exit 1; }

# Session tables, one after the other with a blank line between
join_tables = awk 'FNR == 1 && NR > 1 {print ""} {print}' $(addprefix $(RISK_DIR)/,$(addsuffix .txt,$(1))) > $(2)

risk-slack:
	@mkdir -p $(RISK_DIR)
	@rm -f $(CHECKS)/risk_slack_atu_slice.txt $(CHECKS)/risk_slack_whelk_atu.txt
	@$(call risk_slack,atu_slice,own,SS)
	@$(call risk_slack,atu_slice,own,FF)
	@$(call risk_slack,whelk_atu,flat,SS,$(RISK_TOP_NETLIST))
	@$(call risk_slack,whelk_atu,flat,FF,$(RISK_TOP_NETLIST))
	@$(call risk_slack,whelk_atu,model,SS,$(RISK_TOP_NETLIST))
	@$(call risk_slack,whelk_atu,model,FF,$(RISK_TOP_NETLIST))
	@$(call join_tables,atu_slice_own_SS atu_slice_own_FF,$(CHECKS)/risk_slack_atu_slice.txt)
	@$(call join_tables,whelk_atu_flat_SS whelk_atu_flat_FF whelk_atu_model_SS whelk_atu_model_FF,\
	  $(CHECKS)/risk_slack_whelk_atu.txt)
	@cat $(CHECKS)/risk_slack_atu_slice.txt $(CHECKS)/risk_slack_whelk_atu.txt

# A risk whose registers were renamed must stop the run rather than drop out
# of the table. The case renames the leaf syndrome register in a copy of the
# slice's netlist.
RISK_CASE := $(RISK_DIR)/case_renamed

check-risk-slack-case:
	@mkdir -p $(RISK_DIR)
	@sed 's/u_leaf\.stage9_syndrome/u_leaf.stage9_check/g' $(CHECK_SLICE)/final.v > $(RISK_CASE).v
	@! ( $(call risk_slack,atu_slice,own,SS,$(RISK_CASE).v,$(RISK_CASE)) )
	@grep 'no cells named u_leaf.stage9_syndrome' $(RISK_CASE).log
	@test ! -e $(RISK_CASE).txt

# Bad cases
# Each check must be seen to fail on its own bad input, so each target here
# passes only when the check fails.
check-cases: check-scan-case check-scan-trace-case check-reset-case check-cells-case check-clock-case check-ir-case \
  check-spares-case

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

check-cells-case:
	! scripts/cell_count.py $(CELL_TARGET) $(CELL_TOLERANCE) tests/cases/cell_count_small.def:4

check-clock-case:
	@mkdir -p $(CHECKS)/clock_case
	@$(call clock_env,clock_case,tests/cases/clock_open.def,tests/cases/clock_case.sdc,$(CHECKS)/clock_case/result.txt) \
	  INSERTION_BUDGET=$(SLICE_INSERTION_BUDGET) $(call layout,scripts/clock_tree.tcl,$(CHECKS)/clock_case/run.log) || true
	@! scripts/verdict.sh clock-tree $(CHECKS)/clock_case/run.log
	@$(call clock_env,clock_case,tests/cases/clock_open.def,tests/cases/clock_case.sdc,$(CHECKS)/clock_case/result.txt) \
	  INSERTION_BUDGET=20 $(call layout,scripts/clock_tree.tcl,$(CHECKS)/clock_case/budget.log) || true
	@grep -q 'over the 20 ps budget' $(CHECKS)/clock_case/budget.log
	@! scripts/verdict.sh clock-tree $(CHECKS)/clock_case/budget.log

check-ir-case:
	! scripts/ir_split.py $(IR_LIMIT) tests/cases/ir_slice_report.json tests/cases/ir_top_report.json
