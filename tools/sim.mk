# SIMULATION
SIM_SEED ?= 1
SIM_TIMESCALE := 1ns/1ps

# sim_run TOP, FILE LISTS, SOURCES, PARAMETERS, PLUSARGS, LOG
# Compiles and runs a testbench in four states. An $error or a failed assertion ends the run
# with exit 1, and the whole output goes to LOG. PARAMETERS are NAME=VALUE of the top.
sim_run = $(SIM) sim --top $(1) $(foreach list,$(2),-f $(list)) $(3) \
	$(foreach parameter,$(4),-G$(parameter)) $(5) \
	--timescale $(SIM_TIMESCALE) --seed $(SIM_SEED) --threads $(THREADS) --build-threads $(THREADS) \
	> $(6) 2>&1

# The kit's cell models carry only zero delays and zero-width checks, so netlists run
# without their specify blocks.
gate_sim_run = $(call sim_run,$(1),$(2),-nospecify $(3),$(4),$(5),$(6))
