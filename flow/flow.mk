# Floorplan and placement of msr through the ORFS flow
# Include from the top Makefile after the tools' make include, which sets OPENROAD_EXE.

FLOW_MAKEFILE_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
MSR_ROOT ?= $(abspath $(FLOW_MAKEFILE_DIR)..)
FLOW_HOME ?= /opt/orfs/flow
PLACE_DIR ?= $(MSR_ROOT)/build/place
NUM_CORES ?= $(or $(THREADS),4)

PLACE_RESULTS = $(PLACE_DIR)/results/asap7/msr/base
PLACE_CONFIG = $(MSR_ROOT)/flow/config.mk
ROUTE_CONFIG = $(MSR_ROOT)/flow/route.mk
CTS_SCRIPTS = $(MSR_ROOT)/flow/clock_tree_setup.tcl $(MSR_ROOT)/flow/clock_tree_repair.tcl \
  $(MSR_ROOT)/flow/scan_restitch.tcl $(MSR_ROOT)/flow/clock_trunk.tcl
ECO_SCRIPTS = $(MSR_ROOT)/flow/eco_hold.tcl $(MSR_ROOT)/flow/eco_pad_hold.tcl $(MSR_ROOT)/flow/eco_report.tcl
FINAL_SCRIPTS = $(MSR_ROOT)/flow/final_setup.tcl
PLACE_SCRIPTS = $(addprefix $(MSR_ROOT)/flow/,floorplan.tcl scan_swap.tcl slices.tcl pins.tcl macros.tcl \
  regions.tcl station_regions.tcl pdn.tcl bus_nets.tcl bus_plan.csv scan_stitch.tcl spares.tcl spare_plan.tcl \
  spare_plan.csv spare_cells.csv) $(MSR_ROOT)/tools/bus_layers.tcl $(PLACE_CONFIG)
ROUTE_DIR ?= $(MSR_ROOT)/build/route

# The netlist and SDC are copied in by hand and marked old, or every call would redo every stage
ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PLACE_CONFIG) \
  WORK_HOME=$(PLACE_DIR) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
  -o $(PLACE_RESULTS)/1_2_yosys.v -o $(PLACE_RESULTS)/1_2_yosys.sdc
ORFS = cd $(PLACE_DIR) && $(ORFS_MAKE)
ORFS_VARIABLES = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PLACE_CONFIG) WORK_HOME=$(PLACE_DIR)
orfs_value = $(shell $(ORFS_VARIABLES) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
SYNTH_NETLIST := $(call orfs_value,SYNTH_NETLIST_FILES)
FLOW_SDC := $(call orfs_value,SDC_FILE)
PLACE_LEFS = $(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)
PLACE_LIBS = $(call orfs_value,SLOW_LIB_FILES)
PLACE_HALO = $(call orfs_value,MACRO_ROWS_HALO_X)
PLACE_LAYERS = $(call orfs_value,MIN_ROUTING_LAYER) $(call orfs_value,MAX_ROUTING_LAYER)

WRITE_VIEWS = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(MSR_ROOT)/flow/write_views.tcl
OPEN_ROAD = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: floorplan place detail_place picture check_place check_detail_place
.PHONY: cts global_route route eco gds check_clock_tree check_clock_tree_negative layout_picture
.PHONY: check_global_route check_global_route_negative

$(PLACE_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(PLACE_RESULTS)
	cp $< $@

# The flow leaves scan_en free, so that its net gets a buffer tree and the scan paths are timed
$(PLACE_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(PLACE_RESULTS)
	printf 'set ::scan_enable_free 1\nsource %s\n' $< > $@

# Floorplan: outline, scan flops, pins, macros, lane regions, taps and power grid
floorplan: $(PLACE_DIR)/msr_floorplan.def

$(PLACE_RESULTS)/2_floorplan.odb: $(PLACE_RESULTS)/1_2_yosys.v $(PLACE_RESULTS)/1_2_yosys.sdc $(PLACE_SCRIPTS)
	$(ORFS) do-1_synth do-floorplan

$(PLACE_DIR)/msr_floorplan.def: $(PLACE_RESULTS)/2_floorplan.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(WRITE_VIEWS)

# Global placement, timing driven, with the repair of slew, capacitance and fanout
place: $(PLACE_DIR)/msr_global.def check_place

$(PLACE_RESULTS)/3_4_place_resized.odb: $(PLACE_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized

$(PLACE_DIR)/msr_global.def: $(PLACE_RESULTS)/3_4_place_resized.odb
	STAGE_ODB=$< STAGE_DEF=$@ STAGE_NETLIST=$(PLACE_DIR)/msr_placed.v $(WRITE_VIEWS)

CHECK_FLOORPLAN = MSR_SDC=$(FLOW_SDC) MSR_LEFS="$(PLACE_LEFS)" MSR_LIBS="$(PLACE_LIBS)" \
  MSR_HALO=$(PLACE_HALO) MSR_ROUTING_LAYERS="$(PLACE_LAYERS)" $(OPEN_ROAD) $(MSR_ROOT)/scripts/check_floorplan.tcl

check_place: $(PLACE_DIR)/msr_global.def
	MSR_DEF=$< MSR_STAGE=global $(CHECK_FLOORPLAN)

# Detailed placement
detail_place: $(PLACE_DIR)/msr_placed.def check_detail_place

$(PLACE_RESULTS)/3_place.odb: $(PLACE_RESULTS)/3_4_place_resized.odb
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc

$(PLACE_DIR)/msr_placed.def: $(PLACE_RESULTS)/3_place.odb
	STAGE_ODB=$< STAGE_DEF=$@ STAGE_NETLIST=$(PLACE_DIR)/msr_placed.v $(WRITE_VIEWS)

check_detail_place: $(PLACE_DIR)/msr_placed.def
	MSR_DEF=$< MSR_STAGE=detailed $(CHECK_FLOORPLAN)

# Picture of the placed block for the README
picture: $(MSR_ROOT)/doc/placement.png

$(MSR_ROOT)/doc/placement.png: $(PLACE_DIR)/msr_placed.def $(MSR_ROOT)/scripts/picture.tcl
	MSR_DEF=$< MSR_PICTURE=$@ MSR_LEFS="$(PLACE_LEFS)" QT_QPA_PLATFORM=offscreen $(OPEN_ROAD) $(MSR_ROOT)/scripts/picture.tcl

# Clock tree, with the repair of setup and hold behind it
cts: $(PLACE_DIR)/msr_cts.def

$(PLACE_RESULTS)/4_cts.odb: $(PLACE_RESULTS)/3_place.odb $(CTS_SCRIPTS) $(ROUTE_CONFIG)
	$(ORFS) do-4_1_cts do-4_cts

$(PLACE_DIR)/msr_cts.def: $(PLACE_RESULTS)/4_cts.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(WRITE_VIEWS)

# Global routing
# Detailed routing starts only from a global route without overflow.
global_route: $(PLACE_DIR)/msr_global_route.def

$(PLACE_RESULTS)/5_1_grt.odb: $(PLACE_RESULTS)/4_cts.odb $(ROUTE_CONFIG) $(MSR_ROOT)/tools/bus_layers.tcl \
  $(MSR_ROOT)/flow/bus_nets.tcl $(MSR_ROOT)/flow/bus_plan.csv $(MSR_ROOT)/flow/global_route_setup.tcl
	rm -f $(GLOBAL_ROUTE_REPORTS)
	$(ORFS) do-5_1_grt

# The whole route and each incremental route after a repair must end with no gcell edge over its
# derated capacity. The router writes a congestion report only where it finds congestion, so
# the old ones are deleted before the stage.
GLOBAL_ROUTE_REPORTS = $(addprefix $(PLACE_DIR)/reports/asap7/msr/base/congestion,.rpt -5.rpt \
  _post_repair_design.rpt _post_repair_timing.rpt _post_recover_power.rpt)
CHECK_GLOBAL_ROUTE = python3 $(MSR_ROOT)/scripts/check_global_route.py \
  --log $(PLACE_DIR)/logs/asap7/msr/base/5_1_grt.log $(filter-out %-5.rpt,$(GLOBAL_ROUTE_REPORTS))

check_global_route: $(PLACE_RESULTS)/5_1_grt.odb
	$(CHECK_GLOBAL_ROUTE)

# The same check must fail on a final table with congestion and on a report with an edge over
check_global_route_negative:
	! python3 $(MSR_ROOT)/scripts/check_global_route.py --log $(MSR_ROOT)/tests/cases/global_route_congested.txt
	! python3 $(MSR_ROOT)/scripts/check_global_route.py $(MSR_ROOT)/tests/cases/congestion_overflow.rpt

$(PLACE_DIR)/msr_global_route.def: $(PLACE_RESULTS)/5_1_grt.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(WRITE_VIEWS)

# Detailed routing, antenna repair and filler cells
route: $(PLACE_DIR)/msr_routed.def

$(PLACE_RESULTS)/5_route.odb: $(PLACE_RESULTS)/5_1_grt.odb
	$(CHECK_GLOBAL_ROUTE)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(PLACE_DIR)/msr_routed.def: $(PLACE_RESULTS)/5_route.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(WRITE_VIEWS)

# Density fill, then the hold ECO in shift mode on the routed layout
# The ECO writes its layout as the fill result of a flow variant of its own, from which the
# final report and the GDS are made.
ECO_RESULTS = $(PLACE_DIR)/results/asap7/msr/eco
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco

$(PLACE_RESULTS)/6_1_fill.odb: $(PLACE_RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc

eco: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(PLACE_RESULTS)/6_1_fill.odb $(ECO_SCRIPTS) $(ROUTE_CONFIG)
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(PLACE_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/eco_input.odb
	cp $(PLACE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/eco_input.sdc
	cp $(PLACE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(PLACE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(MSR_ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call eco_report,eco_input.odb,eco_before.spef,func,6_0_eco_before_func)
	$(call eco_report,eco_input.odb,eco_before.spef,shift,6_0_eco_before_shift)
	$(call eco_report,6_1_fill.odb,eco_after.spef,func,6_0_eco_after_func)
	$(call eco_report,6_1_fill.odb,eco_after.spef,shift,6_0_eco_after_shift)

# Timing of one mode, in a session of its own: database, parasitics, mode, log
define eco_report
	cd $(PLACE_DIR) && ECO_REPORT_DB=$(1) ECO_REPORT_SPEF=$(2) ECO_REPORT_MODE=$(3) \
	  $(ORFS_MAKE) FLOW_VARIANT=eco run RUN_SCRIPT=$(MSR_ROOT)/flow/eco_report.tcl RUN_LOG_NAME_STEM=$(4) > /dev/null
	@grep -h '^Mode\|^worst slack\|^tns' $(PLACE_DIR)/logs/asap7/msr/eco/$(4).log
endef

# Final report with extraction, and the merged GDS
gds: $(ROUTE_DIR)/msr_final.def $(ROUTE_DIR)/msr_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(FINAL_SCRIPTS)
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds

$(ROUTE_DIR)/msr_final.def $(ROUTE_DIR)/msr_final.gds &: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(ROUTE_DIR)
	cp $(ECO_RESULTS)/6_final.def $(ROUTE_DIR)/msr_final.def
	cp $(ECO_RESULTS)/6_final.gds $(ROUTE_DIR)/msr_final.gds
	cp $(ECO_RESULTS)/6_final.spef $(ROUTE_DIR)/msr_final.spef

# Insertion delay and skew of the main clock on the final layout, at three corners
CLOCK_TREE_CHECK = MSR_LEFS="$(PLACE_LEFS)" MSR_SDC=$(FLOW_SDC) MSR_RC=$(call orfs_value,SET_RC_TCL) \
  MSR_SLOW_LIBS="$(PLACE_LIBS)" MSR_FAST_LIBS="$(call orfs_value,FAST_LIB_FILES)" \
  MSR_TYPICAL_LIBS="$(call orfs_value,TC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)" \
  $(OPEN_ROAD) $(MSR_ROOT)/scripts/clock_tree.tcl

check_clock_tree: $(ROUTE_DIR)/msr_final.def
	MSR_DEF=$< MSR_SPEF=$(ROUTE_DIR)/msr_final.spef $(CLOCK_TREE_CHECK)

# The same check must fail with the tree buffers at the smallest size
check_clock_tree_negative: $(ROUTE_DIR)/msr_final.def
	sed -f $(MSR_ROOT)/tests/cases/clock_buffer_smallest.sed $< > $(ROUTE_DIR)/clock_negative.def
	! MSR_DEF=$(ROUTE_DIR)/clock_negative.def MSR_SPEF=$(ROUTE_DIR)/msr_final.spef $(CLOCK_TREE_CHECK)

# Picture of the routed block
layout_picture: $(MSR_ROOT)/doc/layout.png

$(MSR_ROOT)/doc/layout.png: $(ROUTE_DIR)/msr_final.def $(MSR_ROOT)/scripts/picture.tcl
	MSR_DEF=$< MSR_PICTURE=$@ MSR_PICTURE_WIRES=1 MSR_PICTURE_WIDTH=600 MSR_LEFS="$(PLACE_LEFS)" QT_QPA_PLATFORM=offscreen $(OPEN_ROAD) $(MSR_ROOT)/scripts/picture.tcl

# Routed length of each planned bus on its layer pair, at least 80%, station to station
BUS_PLAN ?= $(MSR_ROOT)/flow/bus_plan.csv
BUS_STATIONS ?= $(MSR_ROOT)/flow/bus_stations.csv
BUS_DEF ?= $(ROUTE_DIR)/msr_final.def
BUS_LAYERS_DIR ?= $(MSR_ROOT)/build/bus_layers
BUS_LAYERS_CHECK = MSR_LEFS="$(PLACE_LEFS)" $(OPEN_ROAD) $(MSR_ROOT)/scripts/bus_layers.tcl

.PHONY: check_bus_layers check_bus_layers_negative

check_bus_layers: $(BUS_DEF)
	mkdir -p $(BUS_LAYERS_DIR)
	MSR_DEF=$< MSR_BUS_PLAN=$(BUS_PLAN) MSR_BUS_STATIONS=$(BUS_STATIONS) $(BUS_LAYERS_CHECK) > $(BUS_LAYERS_DIR)/check.log; \
	  status=$$?; grep -v '^\[INFO' $(BUS_LAYERS_DIR)/check.log | sed -n '/^Bus plan/,$$p'; exit $$status

# The check must fail with a passing bus planned on the wrong pair, with a station that matches
# nothing, and without a layout
check_bus_layers_negative: $(BUS_DEF)
	mkdir -p $(BUS_LAYERS_DIR)
	! MSR_DEF=$< MSR_BUS_PLAN=$(MSR_ROOT)/tests/cases/bus_plan_wrong_pair.csv MSR_BUS_STATIONS=$(BUS_STATIONS) \
	  $(BUS_LAYERS_CHECK) > $(BUS_LAYERS_DIR)/wrong_pair.log
	grep -A7 '^result' $(BUS_LAYERS_DIR)/wrong_pair.log
	grep '^FAIL  counter_read: .* on M6/M7' $(BUS_LAYERS_DIR)/wrong_pair.log
	! MSR_DEF=$< MSR_BUS_PLAN=$(BUS_PLAN) MSR_BUS_STATIONS=$(MSR_ROOT)/tests/cases/bus_stations_unmatched.csv \
	  $(BUS_LAYERS_CHECK) > $(BUS_LAYERS_DIR)/unmatched.log
	grep '^FAIL  cannot measure: .* matches u_ahb_slave' $(BUS_LAYERS_DIR)/unmatched.log
	! MSR_DEF=$(BUS_LAYERS_DIR)/no_such_layout.def MSR_BUS_PLAN=$(BUS_PLAN) MSR_BUS_STATIONS=$(BUS_STATIONS) \
	  $(BUS_LAYERS_CHECK) > $(BUS_LAYERS_DIR)/missing.log
	grep '^FAIL  cannot measure: cannot read' $(BUS_LAYERS_DIR)/missing.log
