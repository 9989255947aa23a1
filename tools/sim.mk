# four-state simulation for the scan shift and unknown-output checks
SIM_THREADS ?= 4
SIM = poppy sim --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -DFUNCTIONAL

# $(call simulate,TOP,FILES,PLUSARGS) starts every register and memory at X
simulate = $(SIM) --top $(1) $(2) $(3)

# netlists leave out the cell models' specify blocks, whose delays and limits are all zero
simulate_netlist = $(SIM) -nospecify --top $(1) $(2) $(3)
