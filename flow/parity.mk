# Release 1.1 on the routed layout of release 1.0
# The ECO reads the release's final database and writes its layout as the fill result of a flow
# variant of its own, from which the final report and the GDS are made as for 1.0.

PARITY_RESULTS = $(PLACE_DIR)/results/asap7/msr/parity
PARITY_LOGS = $(PLACE_DIR)/logs/asap7/msr/parity
PARITY_ROUTE_DIR ?= $(MSR_ROOT)/build/parity/route
ORFS_PARITY = $(ORFS) FLOW_VARIANT=parity
PARITY_SCRIPTS = $(MSR_ROOT)/flow/eco_parity.tcl $(MSR_ROOT)/flow/eco_report.tcl $(ROUTE_CONFIG) \
  $(MSR_ROOT)/flow/parity.mk

.PHONY: parity_layout parity_gds parity_netlist

$(PARITY_RESULTS)/inputs.sha256: FORCE
	$(call stamp,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(PARITY_SCRIPTS),$(NUM_CORES))

parity_layout: $(PARITY_RESULTS)/6_1_fill.odb

$(PARITY_RESULTS)/6_1_fill.odb: $(PARITY_RESULTS)/inputs.sha256 $(ECO_RESULTS)/6_final.gds
	rm -rf $(PARITY_RESULTS)/*.odb $(PARITY_RESULTS)/*.sdc $(PARITY_RESULTS)/*.spef $(PARITY_LOGS)
	mkdir -p $(PARITY_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(PARITY_RESULTS)/parity_input.odb
	cp $(ECO_RESULTS)/6_final.sdc $(PARITY_RESULTS)/parity_input.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(PARITY_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/5_route.sdc $(PARITY_RESULTS)/5_route.sdc
	$(ORFS_PARITY) run RUN_SCRIPT=$(MSR_ROOT)/flow/eco_parity.tcl RUN_LOG_NAME_STEM=6_0_parity

# The changed netlist alone, written before any placement, for a quick equivalence check
parity_netlist: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(PARITY_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(PARITY_RESULTS)/parity_input.odb
	cp $(ECO_RESULTS)/6_final.sdc $(PARITY_RESULTS)/parity_input.sdc
	$(ORFS_PARITY) run MSR_ECO_NETLIST=$(PARITY_RESULTS)/parity_netlist.v \
	  RUN_SCRIPT=$(MSR_ROOT)/flow/eco_parity.tcl RUN_LOG_NAME_STEM=6_0_parity_netlist

# Final report with extraction, and the merged GDS
parity_gds: $(PARITY_ROUTE_DIR)/msr_final.def

$(PARITY_RESULTS)/6_final.gds: $(PARITY_RESULTS)/6_1_fill.odb $(FINAL_SCRIPTS)
	$(ORFS_PARITY) do-6_final.sdc do-6_report do-gds

$(PARITY_ROUTE_DIR)/msr_final.def $(PARITY_ROUTE_DIR)/msr_final.gds &: $(PARITY_RESULTS)/6_final.gds
	mkdir -p $(PARITY_ROUTE_DIR)
	cp $(PARITY_RESULTS)/6_final.def $(PARITY_ROUTE_DIR)/msr_final.def
	cp $(PARITY_RESULTS)/6_final.gds $(PARITY_ROUTE_DIR)/msr_final.gds
	cp $(PARITY_RESULTS)/6_final.spef $(PARITY_ROUTE_DIR)/msr_final.spef

# Insertion delay and skew of the main clock on the layout of 1.1, as for 1.0
.PHONY: parity_check_clock_tree

parity_check_clock_tree: $(PARITY_ROUTE_DIR)/msr_final.def
	MSR_DEF=$< MSR_SPEF=$(PARITY_ROUTE_DIR)/msr_final.spef $(CLOCK_TREE_CHECK)
