# Bus stations in their planned parts of the floorplan
# Include from the top Makefile after flow/flow.mk, whose layout and LEF variables it reads.

STATION_PARTS ?= $(MSR_ROOT)/flow/station_parts.csv
STATIONS_DEF ?= $(ROUTE_DIR)/msr_final.def
STATIONS_DIR ?= $(MSR_ROOT)/build/stations
STATIONS_CHECK = MSR_LEFS="$(PLACE_LEFS)" MSR_BUS_PLAN=$(BUS_PLAN) $(OPEN_ROAD) $(MSR_ROOT)/scripts/check_stations.tcl

.PHONY: check_stations check_stations_negative check_place_stations

check_stations:
	mkdir -p $(STATIONS_DIR)
	MSR_DEF=$(STATIONS_DEF) MSR_STATION_PARTS=$(STATION_PARTS) MSR_BUS_STATIONS=$(BUS_STATIONS) \
	  $(STATIONS_CHECK) > $(STATIONS_DIR)/check.log; \
	  status=$$?; grep -E '^(pass|FAIL)  |passed, ' $(STATIONS_DIR)/check.log; exit $$status

# Continuous integration stops at placement, so the stations are checked there by location
place: check_place_stations

check_place_stations: $(PLACE_DIR)/msr_global.def
	$(MAKE) --no-print-directory check_stations STATIONS_DEF=$< STATIONS_DIR=$(PLACE_DIR)/stations

# The check must fail with egress queue 1 planned in slice 3, with egress queue 5 planned in the
# west half of its band, with a station that matches nothing, and without a layout
check_stations_negative:
	mkdir -p $(STATIONS_DIR)
	sed -f $(MSR_ROOT)/tests/cases/station_parts_wrong_slice.sed $(STATION_PARTS) > $(STATIONS_DIR)/wrong_part.csv
	! MSR_DEF=$(STATIONS_DEF) MSR_STATION_PARTS=$(STATIONS_DIR)/wrong_part.csv \
	  MSR_BUS_STATIONS=$(BUS_STATIONS) $(STATIONS_CHECK) > $(STATIONS_DIR)/wrong_part.log
	grep '^FAIL  lane_result: egress queue 1, .* planned in slice 3, north, east half$$' $(STATIONS_DIR)/wrong_part.log
	sed -f $(MSR_ROOT)/tests/cases/station_parts_wrong_half.sed $(STATION_PARTS) > $(STATIONS_DIR)/wrong_half.csv
	! MSR_DEF=$(STATIONS_DEF) MSR_STATION_PARTS=$(STATIONS_DIR)/wrong_half.csv \
	  MSR_BUS_STATIONS=$(BUS_STATIONS) $(STATIONS_CHECK) > $(STATIONS_DIR)/wrong_half.log
	grep '^FAIL  lane_result: egress queue 5, .* in slice 2, north, east half, planned in slice 2, north, west half$$' \
	  $(STATIONS_DIR)/wrong_half.log
	! MSR_DEF=$(STATIONS_DEF) MSR_STATION_PARTS=$(STATION_PARTS) \
	  MSR_BUS_STATIONS=$(MSR_ROOT)/tests/cases/bus_stations_unmatched.csv $(STATIONS_CHECK) > $(STATIONS_DIR)/unmatched.log
	grep '^FAIL  counter_read: collector matches nothing' $(STATIONS_DIR)/unmatched.log
	! MSR_DEF=$(STATIONS_DIR)/no_such_layout.def MSR_STATION_PARTS=$(STATION_PARTS) \
	  MSR_BUS_STATIONS=$(BUS_STATIONS) $(STATIONS_CHECK) > $(STATIONS_DIR)/missing.log
	grep '^FAIL  cannot check: cannot read' $(STATIONS_DIR)/missing.log
