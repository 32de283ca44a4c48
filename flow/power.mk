# Power report of the routed levels on the workload of their sign-off runs

# Any build folder with routed levels and sign-off runs will do, so that a
# release's build can be set against the current one:
#   make power-report POWER_BUILD=RELEASE_BUILD POWER_OUT=build/power/r15
#   make power-compare POWER_BASE=build/power/r15 POWER_NEW=build/power/current
POWER_BUILD ?= build
POWER_OUT ?= build/power/current
POWER_KIT ?= $(POWER_BUILD)/kit
POWER_SLICE_VIEWS ?= $(POWER_BUILD)/atu_slice/views

# The top is the one that was signed off, the metal fix's where only that one was.
POWER_TOP_RUN ?= $(firstword $(foreach run,so_top so_eco,$(if $(wildcard $(POWER_BUILD)/$(run)/activity/activity.tcl),$(run))) so_top)
POWER_TOP ?= $(if $(filter so_eco,$(POWER_TOP_RUN)),whelk_atu_eco,whelk_atu)

# POWER_EXTRACT=1 extracts each level again with the kit's rules in place of
# reading its final.spef.
POWER_EXTRACT ?=

# Checks
# Sign-off asks activity on 95% of the pins. Each SRAM counts 2.5 mW on top
# of its model, as the plan budgets it and the limits' macro_mw adds it.
POWER_MIN_ANNOTATED := 95
POWER_MAX_UNMATCHED := 5
POWER_SRAM_MW := 2.5
POWER_SLICES := 4
POWER_SLICE_MACROS := 4
POWER_TOP_MACROS := 4

.PHONY: power-report power-compare check-power-report-case

power-report check-power-report-case: LAYOUT_THREADS := 4

# $(call power_run,LEVEL,OUT_DIR,LEVEL_DIR,ACTIVITY,BLOCK_LIBS)
power_run = mkdir -p $(2) && LEVEL=$(1) KIT_DIR=$(POWER_KIT) POWER_DIR=$(2) DB_FILE=$(3)/final.odb \
  SPEF_FILE=$(if $(POWER_EXTRACT),,$(3)/final.spef) SDC_FILE=constraints/$(1).sdc ACTIVITY_FILE=$(4) BLOCK_LIBS="$(5)" \
  $(call layout,scripts/power_report.tcl,$(2).log)

power_slice = $(call power_run,atu_slice,$(1)/atu_slice,$(POWER_BUILD)/atu_slice,$(2))
power_top = $(call power_run,whelk_atu,$(1)/whelk_atu,$(POWER_BUILD)/$(POWER_TOP),$(2),$(POWER_SLICE_VIEWS)/atu_slice_TT.lib)
power_tables = scripts/power_report.py report $(1)/atu_slice $(1)/whelk_atu --out $(1) \
  --slices $(POWER_SLICES) --slice-macros $(POWER_SLICE_MACROS) --top-macros $(POWER_TOP_MACROS) \
  --min-annotated $(POWER_MIN_ANNOTATED) --max-unmatched $(POWER_MAX_UNMATCHED) --sram-allowance $(POWER_SRAM_MW)

power-report:
	$(call power_slice,$(POWER_OUT),$(POWER_BUILD)/so_slice/activity/activity.tcl)
	$(call power_top,$(POWER_OUT),$(POWER_BUILD)/$(POWER_TOP_RUN)/activity/activity.tcl)
	$(call power_tables,$(POWER_OUT))

POWER_BASE ?=
POWER_NEW ?= $(POWER_OUT)

power-compare:
	@test -n "$(POWER_BASE)" || { echo "power-compare: FAIL give POWER_BASE, a report folder"; exit 1; }
	scripts/power_report.py compare $(POWER_BASE) $(POWER_NEW)

# Bad cases
# The slice with activity written for another level must be refused for its
# annotation, and an activity file cut in the middle of a line must stop the
# layout tool's run.
POWER_CASE := $(POWER_OUT)/case

check-power-report-case:
	@rm -rf $(POWER_CASE)
	$(call power_top,$(POWER_CASE),$(POWER_BUILD)/$(POWER_TOP_RUN)/activity/activity.tcl)
	$(call power_slice,$(POWER_CASE),tests/cases/power_activity_foreign.tcl)
	! $(call power_tables,$(POWER_CASE)) > $(POWER_CASE)/report.log
	grep '^power-report: FAIL .*atu_slice: activity annotated on' $(POWER_CASE)/report.log
	! ( $(call power_slice,$(POWER_CASE)/cut,tests/cases/power_activity_cut.tcl) )
	grep 'power-report: .*line 7 is cut or unreadable' $(POWER_CASE)/cut/atu_slice.log
