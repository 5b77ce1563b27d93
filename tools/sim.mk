# four-state simulation for the project's own checks
# $(call simulate_rtl,TOP,FILELIST,LOG) and $(call simulate_netlist,TOP,FILELIST,LOG)
# return the simulator's exit status; the log holds the bench's own lines
SIM_THREADS ?= 4
SIM_SEED ?= 1

SIM = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
  --timescale 1ns/1ps

simulate_rtl = $(SIM) --top $(1) -f $(2) > $(3) 2>&1

# The kit's cell models carry zero-delay specify paths and timing checks
# with delayed signals, so they are simulated without them.
simulate_netlist = $(SIM) -nospecify --top $(1) -f $(2) > $(3) 2>&1
