# Clock tree, routing and finishing of msr, included by flow/config.mk

# Clock tree
# The tree step's own repair would time the ports against an ideal clock, so repair runs in
# the hook after the tree, once the SDC has been read again with the tree's arrivals.
export PRE_CTS_TCL = $(MSR_ROOT)/flow/clock_tree_setup.tcl
export POST_CTS_TCL = $(MSR_ROOT)/flow/clock_tree_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MSR_SDC = $(MSR_ROOT)/constraints/msr_func.sdc
export MSR_SHIFT_SDC = $(MSR_ROOT)/constraints/msr_shift.sdc
export MSR_CLOCK_LAYER = M5
# Structure of clk: the tree builder's own tree (builder), or the trunk of flow/clock_trunk.tcl
# with the builder below each slice tap (trunk). The builder's tree came out 23 to 33 ps shorter
# (run record "Clock structure of clk").
export MSR_CLOCK_STRUCTURE ?= builder

# Repair
# A hold margin of 15 ps covers the step from placement estimates to extracted wires, which cost
# up to 12 ps at the fast corner.
export HOLD_SLACK_MARGIN = 15
# A setup margin of 20 ps keeps repair going past the first positive slack. The parent ready
# register, behind the parity of the parent data pins, was left at +3.8 ps with none.
export SETUP_SLACK_MARGIN = 20

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(MSR_ROOT)/flow/global_route_setup.tcl

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the grid.
export PRE_FINAL_REPORT_TCL = $(MSR_ROOT)/flow/final_setup.tcl
