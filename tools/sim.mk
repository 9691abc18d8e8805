# Four-state simulation of the own checks
SIM_FOUR_STATE = $(SIM_TOOL) sim --threads 2 --build-threads 2

# Testbench runs for the power figures, with more tops beside the testbench
# (sim_bench THREADS, TOPS), and the switching activity of the design under
# test counted from a time on, as SAIF (sim_activity FILE, FROM IN PS)
sim_bench = $(SIM_TOOL) sim --threads $(1) --build-threads $(1) --timescale 1ns/1ps --top evs_tb $(foreach top,$(2),--top $(top))
sim_activity = --activity $(1) --activity-scope evs_tb.dut --activity-from $(2)
