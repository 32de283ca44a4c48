# Simulator calls of the project's own checks

SIM_THREADS ?= 4

# $(call simulate,FILE_LIST,TOP,CELL_MODELS,LOG)
# Four states from X, with the cell models as libraries and their timing off.
simulate = poppy sim $(addprefix -v ,$(3)) -f $(1) --top $(2) --seed 1 -nospecify --threads $(SIM_THREADS) > $(4) 2>&1
