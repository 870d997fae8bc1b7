# ============================================================================
# sim.mk
# Simulator command lines of the project's own checks
# ============================================================================

SIM_THREADS ?= 4
SIM_TIMEOUT ?= 900

# Four-state from an unknown start: no option may set a start value.
# $(1) testbench top, $(2) sources
sim_command = timeout $(SIM_TIMEOUT) $(SIM_RUN) --threads $(SIM_THREADS) \
  --timescale 1ns/1ps --top $(1) $(2)

# Gate-level netlist with the kit's cell models, timing checks off
sim_netlist_command = $(call sim_command,$(1),-nospecify $(2))
