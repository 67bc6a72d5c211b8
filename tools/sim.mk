# Simulator commands of the test scripts

SIM_SEED ?= 1

# Run testbench $(2) from command file $(1) in four states, every register starting at X. A
# netlist's cells run without their specify blocks.
sim_rtl     = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(THREADS) --timescale 1ns/1ps
sim_netlist = $(call sim_rtl,$(1),$(2)) -nospecify
