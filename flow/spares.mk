# Spare cells held to the spare plan
# Include from the top Makefile after flow/flow.mk, whose layout and LEF variables it reads.

SPARES_DEF ?= $(ROUTE_DIR)/msr_final.def
SPARES_DIR ?= $(MSR_ROOT)/build/spares
SPARES_CHECK = MSR_LEFS="$(PLACE_LEFS)" $(OPEN_ROAD) $(MSR_ROOT)/scripts/check_spares.tcl

# Spares taken: flow/spares_used.csv lists those of releases 1.5 and 1.6, and the base layout takes none,
# which an empty list of the same form states.
SPARES_USED ?= $(MSR_ROOT)/flow/spares_used.csv
SPARES_NONE = $(MSR_ROOT)/build/spares_none.csv

$(SPARES_NONE): $(MSR_ROOT)/flow/spares_used.csv
	mkdir -p $(@D)
	grep -m 2 '^#\|^instance,' $< > $@

.PHONY: check_spares check_spares_negative

# The check has no prerequisite, so that it never starts the flow: a missing layout fails it.
check_spares: $(SPARES_NONE)
	mkdir -p $(SPARES_DIR)
	MSR_SPARES_USED=$(SPARES_USED) MSR_DEF=$(SPARES_DEF) $(SPARES_CHECK) > $(SPARES_DIR)/check.log; \
	  status=$$?; grep -E '^(pass|FAIL)  |^Cells: |passed, ' $(SPARES_DIR)/check.log; exit $$status

# The check must fail with the spares of lane 2 lost, with a spare output connected, and without
# a layout. A change that joins two listed spares must pass. A list of used spares must fail when
# a listed output is on its tie net, and when it names a spare that the layout leaves out or
# leaves unused.
check_spares_negative: $(SPARES_NONE)
	mkdir -p $(SPARES_DIR)
	sed -f $(MSR_ROOT)/tests/cases/spares_lane2_lost.sed $(SPARES_DEF) > $(SPARES_DIR)/lost.def
	! MSR_SPARES_USED=$(SPARES_NONE) MSR_DEF=$(SPARES_DIR)/lost.def $(SPARES_CHECK) > $(SPARES_DIR)/lost.log
	grep '^FAIL  slice 2, middle: 0 spare cells, planned 65 ' $(SPARES_DIR)/lost.log
	grep '^FAIL  lane2_arbiter: 0 spare cells in slice 2, middle, missing ' $(SPARES_DIR)/lost.log
	! MSR_SPARES_USED=$(MSR_ROOT)/tests/cases/spares_used_lane2.csv MSR_DEF=$(SPARES_DIR)/lost.def $(SPARES_CHECK) > $(SPARES_DIR)/used_lost.log
	grep '^FAIL  spare_lane2_arbiter_nor2_1 is listed as used but is not in the layout$$' $(SPARES_DIR)/used_lost.log
	sed -f $(MSR_ROOT)/tests/cases/spare_output_connected.sed $(SPARES_DEF) > $(SPARES_DIR)/connected.def
	! MSR_SPARES_USED=$(SPARES_NONE) MSR_DEF=$(SPARES_DIR)/connected.def $(SPARES_CHECK) > $(SPARES_DIR)/connected.log
	grep '^FAIL  spare_egress5_nand2_0 Y drives net spare_egress5_low, which must stay open$$' $(SPARES_DIR)/connected.log
	! MSR_SPARES_USED=$(MSR_ROOT)/tests/cases/spares_used_egress5.csv MSR_DEF=$(SPARES_DIR)/connected.def $(SPARES_CHECK) > $(SPARES_DIR)/short.log
	grep '^FAIL  spare_egress5_nand2_0 Y shorts the tie net spare_egress5_low$$' $(SPARES_DIR)/short.log
	sed -f $(MSR_ROOT)/tests/cases/spares_used_egress5.sed $(SPARES_DEF) > $(SPARES_DIR)/used.def
	MSR_SPARES_USED=$(MSR_ROOT)/tests/cases/spares_used_egress5.csv MSR_DEF=$(SPARES_DIR)/used.def $(SPARES_CHECK) > $(SPARES_DIR)/used.log
	grep '^pass  spare_egress5_nand2_0 is used (NAND2 of the AND2 in the egress queue 5 case)$$' $(SPARES_DIR)/used.log
	grep '^pass  spare_egress5_inv_0 is used (inverter of that AND2 on net eco_egress5_and)$$' $(SPARES_DIR)/used.log
	grep '^pass  egress5: 11 spare cells and 2 used in slice 2, north$$' $(SPARES_DIR)/used.log
	grep '^Cells: [0-9]* without the spares, 607 spare cells (2 used), 96 tie cells ' $(SPARES_DIR)/used.log
	! MSR_SPARES_USED=$(MSR_ROOT)/tests/cases/spares_used_lane2.csv MSR_DEF=$(SPARES_DEF) $(SPARES_CHECK) > $(SPARES_DIR)/stale.log
	grep '^FAIL  spare_lane2_arbiter_nor2_1 is listed as used but every input is tied and its output open, so the list is stale$$' \
	  $(SPARES_DIR)/stale.log
	! MSR_SPARES_USED=$(SPARES_NONE) MSR_DEF=$(SPARES_DIR)/no_such_layout.def $(SPARES_CHECK) > $(SPARES_DIR)/missing.log
	grep '^FAIL  cannot check: cannot read' $(SPARES_DIR)/missing.log
	@echo "check_spares failed on the lost spares, the connected output, the used output on its tie net, the stale list and the missing layout, and passed the change with two used spares, as it must"

# Picture of the spares over the die and macro outlines (gates blue, flops red)
.PHONY: spares_picture
spares_picture: $(MSR_ROOT)/doc/spares.png

$(MSR_ROOT)/doc/spares.png: $(ROUTE_DIR)/msr_final.def $(MSR_ROOT)/scripts/spares_picture.py
	$(PYTHON_EXE) $(MSR_ROOT)/scripts/spares_picture.py $< $@ 900 $(call orfs_value,ADDITIONAL_LEFS)
