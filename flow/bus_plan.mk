# Station tables and picture of the bus plan, from the routed layout
# Include from the top Makefile after flow/flow.mk, whose layout and LEF variables it reads.

PYTHON_EXE ?= python3
BUS_PLAN_DIR ?= $(MSR_ROOT)/build/bus_plan

.PHONY: bus_plan

bus_plan: $(BUS_DEF)
	mkdir -p $(BUS_PLAN_DIR)
	MSR_DEF=$< MSR_BUS_STATIONS_RST=$(MSR_ROOT)/doc/bus_stations.rst MSR_BUS_PIECES=$(BUS_PLAN_DIR)/pieces.txt \
	  MSR_LEFS="$(PLACE_LEFS)" $(OPEN_ROAD) $(MSR_ROOT)/scripts/bus_stations.tcl > $(BUS_PLAN_DIR)/stations.log \
	  || { grep -v '^\[INFO' $(BUS_PLAN_DIR)/stations.log | tail -20; exit 1; }
	grep '^bus_stations:' $(BUS_PLAN_DIR)/stations.log
	$(PYTHON_EXE) $(MSR_ROOT)/scripts/bus_picture.py $(BUS_PLAN_DIR)/pieces.txt $(BUS_PLAN) $(MSR_ROOT)/doc/buses.png 900
