# Masks that the release 1.5 ECO changes against the release 1.4 top

# Both GDS files are named on the command line and not as prerequisites,
# because the base's own rule would rebuild the top from its stage stamps.
MASK_BASE_GDS ?= build/whelk_atu/final.gds
MASK_ECO_GDS ?= build/whelk_atu_eco/final.gds
MASK_REPORT := build/whelk_atu_eco/mask_diff.txt
MASK_LAYERS := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
MASK_JOBS := 8
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(call mask_diff,BASE,ECO,REPORT)
# The SRAM macros stand in the top's GDS as references without a layout.
mask_diff = $(MASK_PYTHON) scripts/mask_diff.py $(1) $(2) --layers $(MASK_LAYERS) --empty 'fakeram_.*' \
  --jobs $(MASK_JOBS) --output $(3)

.PHONY: mask-report check-mask-report-case

mask-report:
	@mkdir -p $(dir $(MASK_REPORT))
	@rm -f $(MASK_REPORT)
	$(call mask_diff,$(MASK_BASE_GDS),$(MASK_ECO_GDS),$(MASK_REPORT))

# Bad case
# A copy of the base with one buffer of the top moved by three sites
# (0.054 um each) must differ on the layers of that cell and on no other,
# and a file in another database unit must be refused.
MASK_CASE := build/checks/mask_case
MASK_CASE_CELL := BUFx2_ASAP7_75t_R
MASK_CASE_SHIFT := 0.162

check-mask-report-case:
	@rm -rf $(MASK_CASE)
	$(MASK_PYTHON) tests/cases/mask_moved_cell.py $(MASK_BASE_GDS) $(MASK_CASE) --cell $(MASK_CASE_CELL) \
	  --shift $(MASK_CASE_SHIFT)
	$(call mask_diff,$(MASK_BASE_GDS),$(MASK_CASE)/moved.gds,$(MASK_CASE)/mask_diff.txt)
	awk '$$NF == "differs" {print $$1}' $(MASK_CASE)/mask_diff.txt | sort > $(MASK_CASE)/differs.txt
	sort $(MASK_CASE)/moved_layers.txt | diff - $(MASK_CASE)/differs.txt
	grep "^mask-diff: $$(wc -l < $(MASK_CASE)/moved_layers.txt) of [0-9]* layers differ: " $(MASK_CASE)/mask_diff.txt
	! $(call mask_diff,$(MASK_BASE_GDS),$(MASK_CASE)/other_units.gds,$(MASK_CASE)/other_units.txt) \
	  2> $(MASK_CASE)/other_units.log
	grep 'mask-diff: FAIL database units differ' $(MASK_CASE)/other_units.log
	test ! -e $(MASK_CASE)/other_units.txt
