# Team tools, as the Makefile calls them

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

# $(call synthesize,TOP,OUT_DIR,SDC,LIB_LIST,RTL_FILES,LOG)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(SYNTH_THREADS) $(5) > $(6) 2>&1

# Settings of the layout tool's own, which a stage sources by name when present
LAYOUT_HOOKS := tools/hooks

# $(call layout,SCRIPT,LOG)
layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null && tools/check_layout_log.sh $(2)

# $(call equivalence,TOP,LEVEL_DIR,NETLIST,LIB_LIST,RTL_FILES)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)
