# Simulator command of the clock gate check, included by the top Makefile

CLOCK_GATE_SIMULATE = poppy sim --timescale 1ns/1ps --top msr_clock_gate_tb --threads $(THREADS)

# A netlist runs with the kit's cell models and without their timing paths and checks.
CLOCK_GATE_NETLIST_OPTIONS = -nospecify
