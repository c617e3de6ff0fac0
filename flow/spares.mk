# Spare cells held to the spare plan
# Include from the top Makefile after flow/flow.mk, whose layout and LEF variables it reads.

SPARES_DEF ?= $(ROUTE_DIR)/msr_final.def
SPARES_DIR ?= $(MSR_ROOT)/build/spares
SPARES_CHECK = MSR_LEFS="$(PLACE_LEFS)" $(OPEN_ROAD) $(MSR_ROOT)/scripts/check_spares.tcl

.PHONY: check_spares check_spares_negative

# The check has no prerequisite, so that it never starts the flow: a missing layout fails it.
check_spares:
	mkdir -p $(SPARES_DIR)
	MSR_DEF=$(SPARES_DEF) $(SPARES_CHECK) > $(SPARES_DIR)/check.log; \
	  status=$$?; grep -E '^(pass|FAIL)  |^Cells: |passed, ' $(SPARES_DIR)/check.log; exit $$status

# The check must fail with the spares of lane 2 lost, with a spare output connected, and without
# a layout
check_spares_negative:
	mkdir -p $(SPARES_DIR)
	sed -f $(MSR_ROOT)/tests/cases/spares_lane2_lost.sed $(SPARES_DEF) > $(SPARES_DIR)/lost.def
	! MSR_DEF=$(SPARES_DIR)/lost.def $(SPARES_CHECK) > $(SPARES_DIR)/lost.log
	grep '^FAIL  slice 2, middle: 0 spare cells, planned 65 ' $(SPARES_DIR)/lost.log
	grep '^FAIL  lane2_arbiter: 0 spare cells in slice 2, middle, missing ' $(SPARES_DIR)/lost.log
	sed -f $(MSR_ROOT)/tests/cases/spare_output_connected.sed $(SPARES_DEF) > $(SPARES_DIR)/connected.def
	! MSR_DEF=$(SPARES_DIR)/connected.def $(SPARES_CHECK) > $(SPARES_DIR)/connected.log
	grep '^FAIL  spare_egress5_nand2_0 Y drives net spare_egress5_low, which must stay open$$' $(SPARES_DIR)/connected.log
	! MSR_DEF=$(SPARES_DIR)/no_such_layout.def $(SPARES_CHECK) > $(SPARES_DIR)/missing.log
	grep '^FAIL  cannot check: cannot read' $(SPARES_DIR)/missing.log
	@echo "check_spares failed on the lost spares, the connected output and the missing layout, as it must"

# Picture of the spares over the die and macro outlines (gates blue, flops red)
.PHONY: spares_picture
spares_picture: $(MSR_ROOT)/doc/spares.png

$(MSR_ROOT)/doc/spares.png: $(ROUTE_DIR)/msr_final.def $(MSR_ROOT)/scripts/spares_picture.py
	$(PYTHON_EXE) $(MSR_ROOT)/scripts/spares_picture.py $< $@ 900 $(call orfs_value,ADDITIONAL_LEFS)
