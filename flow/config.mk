# Cormorant-MSR on ASAP7, flat, through detailed placement

export DESIGN_NAME = msr
export DESIGN_NICKNAME = msr
export PLATFORM = asap7

export MSR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(MSR_ROOT)/build/synth/msr.v
export SDC_FILE ?= $(MSR_ROOT)/constraints/msr_func.sdc

# Libraries
# Both corners carry the memories' views, which are typical only.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export PRE_FLOORPLAN_TCL = $(MSR_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(MSR_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(MSR_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(MSR_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(MSR_ROOT)/flow/regions.tcl
# Egress queue regions: INCLUSIVE holds each queue in its half band and lets other cells in;
# EXCLUSIVE kept the repair and hold cells out and missed setup by 19 ps; none left the halves
# to the placer (run records of release 1.3)
export MSR_EGRESS_REGIONS ?= INCLUSIVE
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(MSR_ROOT)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(MSR_ROOT)/flow/scan_stitch.tcl

# Clock tree, routing and finishing
include $(MSR_ROOT)/flow/route.mk
