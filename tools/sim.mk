# Simulator calls of the project's own checks

SIM_THREADS ?= 4

# $(call simulate,FILE_LIST,TOP,CELL_MODELS,LOG)
# Four states from X, with the cell models as libraries and their timing off.
simulate = poppy sim $(addprefix -v ,$(3)) -f $(1) --top $(2) --seed 1 -nospecify --threads $(SIM_THREADS) > $(4) 2>&1

# $(call simulate_run,FILE_LIST,TOP,CELL_MODELS,PLUSARGS,LOG)
# As simulate, with plusargs for the testbench.
simulate_run = poppy sim $(addprefix -v ,$(3)) -f $(1) --top $(2) --seed 1 -nospecify --threads $(SIM_THREADS) $(4) > $(5) 2>&1
