# Simulator command of the scan shift check, included by the top Makefile

# A netlist runs with the kit's cell models and without their timing paths and checks.
SCAN_SIMULATE = poppy sim --timescale 1ns/1ps --top msr_scan_tb --threads $(THREADS) -nospecify
