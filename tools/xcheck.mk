# Simulator commands of the four-state check, included by the top Makefile

XCHECK_SIMULATE = poppy sim --timescale 1ns/1ps --top msr_xcheck_tb --threads $(THREADS)

# A netlist runs with the kit's cell models and without their timing paths and checks.
XCHECK_NETLIST_OPTIONS = -nospecify
