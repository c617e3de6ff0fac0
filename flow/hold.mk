# Hold buffers of a saved stage by the endpoints that they serve
# Include after flow/flow.mk. The timing columns need HOLD_SDC, and HOLD_SPEF on a routed
# stage (else the placement estimate); the Liberty files are the fast corner's.

HOLD_DB ?= $(PLACE_RESULTS)/6_final.odb
HOLD_LOGS ?= $(addprefix $(PLACE_DIR)/logs/asap7/msr/base/,4_1_cts.log 5_1_grt.log)
HOLD_DIR ?= $(MSR_ROOT)/build/hold
HOLD_SDC ?=
HOLD_SPEF ?=
HOLD_LIBS = $(call orfs_value,FAST_LIB_FILES)

# Report of one database: database, logs of the stages that added hold buffers, report
# The repair's count is summed from the logs, with the ECO's padded buffers added and the hold
# buffers that it took off setup paths subtracted, so that the name test is held to it.
define hold_run
( mkdir -p $(dir $(3)) && for log in $(2); do test -f $$log || { echo "hold_report: $$log is missing"; exit 1; }; done && \
  MSR_DB=$(1) MSR_LIBS="$(HOLD_LIBS)" MSR_RC=$(call orfs_value,SET_RC_TCL) MSR_SDC=$(HOLD_SDC) MSR_SPEF=$(HOLD_SPEF) \
  MSR_HOLD_EXPECTED=$$(sed -n -e 's/.*RSZ-0032\] Inserted \([0-9]*\) hold buffers.*/\1/p' \
    -e 's/^pad_hold_ends: \([0-9]*\) buffers,.*/\1/p' -e 's/^unpad_setup_paths: \([0-9]*\) hold buffers.*/-\1/p' $(2) \
    | awk '{sum += $$1} END {print sum + 0}') \
  $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(MSR_ROOT)/scripts/hold_buffers.tcl > $(3) 2>&1; \
  status=$$?; grep -v '^\[\|^read \|generated-by' $(3); exit $$status )
endef

.PHONY: hold_report hold_report_negative

hold_report:
	@$(call hold_run,$(HOLD_DB),$(HOLD_LOGS),$(HOLD_DIR)/$(notdir $(basename $(HOLD_DB))).log)

# The report must fail on a damaged database, on a hold buffer that drives a clock pin, and
# when the logs count fewer hold buffers than the database holds.
HOLD_NEGATIVE = $(HOLD_DIR)/negative

hold_report_negative:
	@mkdir -p $(HOLD_NEGATIVE)
	head -c 1000000 $(HOLD_DB) > $(HOLD_NEGATIVE)/truncated.odb
	! $(call hold_run,$(HOLD_NEGATIVE)/truncated.odb,$(HOLD_LOGS),$(HOLD_NEGATIVE)/truncated.log) > /dev/null
	grep -q '^FAIL cannot read' $(HOLD_NEGATIVE)/truncated.log
	MSR_DB=$(HOLD_DB) MSR_OUT=$(HOLD_NEGATIVE)/clock_pin.odb \
	  $(OPENROAD_EXE) -exit -no_init $(MSR_ROOT)/tests/cases/hold_buffer_at_clock_pin.tcl > $(HOLD_NEGATIVE)/clock_pin_edit.log 2>&1
	! $(call hold_run,$(HOLD_NEGATIVE)/clock_pin.odb,$(HOLD_LOGS),$(HOLD_NEGATIVE)/clock_pin.log) > /dev/null
	grep '^unclassified: hold999999 reaches an endpoint of unknown kind: .* CLK (clock)' $(HOLD_NEGATIVE)/clock_pin.log
	! $(call hold_run,$(HOLD_DB),$(firstword $(HOLD_LOGS)),$(HOLD_NEGATIVE)/count.log) > /dev/null
	grep '^unclassified: the database holds' $(HOLD_NEGATIVE)/count.log
	@echo "hold_report failed on all three bad inputs, as it must"
