# SIMULATION
SIM_EXE ?= poppy
SIM_SEED ?= 1

# sim_command TOP FILE_LIST ARGUMENTS
# Compiles and runs at once in four states, and exits non-zero on an error or a failed assertion.
sim_command = $(SIM_EXE) sim -f $(2) --top $(1) --threads $(NUM_CORES) --seed $(SIM_SEED) $(3)

# Netlists run in zero delay, with the cell models' path delays and timing checks off.
SIM_NETLIST_OPTIONS = -nospecify
