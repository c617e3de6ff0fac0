# Slack at the enables of the macro clock gates on the routed layout
# Include from the top Makefile after flow/flow.mk. Setup is read at the slow corner and hold at
# the fast one, at each period of the main clock.

GATE_ENABLES_DB ?= $(ECO_RESULTS)/6_final.odb
GATE_ENABLES_SPEF ?= $(ROUTE_DIR)/msr_final.spef
GATE_ENABLES_SDC ?= $(MSR_ROOT)/constraints/msr_func.sdc
GATE_ENABLES_PERIODS ?= 1000 909
GATE_ENABLES_DIR ?= $(MSR_ROOT)/build/gate_enables
GATE_ENABLES_ROUTER = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)

# One gate for each table bank and for each port of the two parent buffers
GATE_ENABLES_COUNT = 20

# One period: $(1) period in ps, $(2) database, $(3) constraints, $(4) output stem
# The table is $(4).txt, with the slow session's setup table and both logs beside it.
define gate_enables_run
( mkdir -p $(dir $(4)) && rm -f $(4).txt $(4)_setup.txt $(4)_ss.log $(4)_ff.log && \
  export MSR_CLK_PERIOD=$(1) MSR_DB=$(2) MSR_SDC=$(3) MSR_SPEF=$(GATE_ENABLES_SPEF) MSR_GATES=$(GATE_ENABLES_COUNT) && \
  MSR_CORNER=ss MSR_LIBS="$(call orfs_value,SLOW_LIB_FILES)" MSR_TABLE=$(4)_setup.txt \
    $(GATE_ENABLES_ROUTER) $(MSR_ROOT)/scripts/gate_enables.tcl > $(4)_ss.log 2>&1 && \
  MSR_CORNER=ff MSR_LIBS="$(call orfs_value,FAST_LIB_FILES)" MSR_SETUP_TABLE=$(4)_setup.txt MSR_TABLE=$(4).txt \
    $(GATE_ENABLES_ROUTER) $(MSR_ROOT)/scripts/gate_enables.tcl > $(4)_ff.log 2>&1; \
  status=$$?; grep -hs '^gate_enables\|^worst\|^PASS\|^FAIL' $(4)_ss.log $(4)_ff.log; exit $$status )
endef

.PHONY: gate_enables gate_enables_negative

gate_enables:
	@failed=; for period in $(GATE_ENABLES_PERIODS); do \
	  $(call gate_enables_run,$$period,$(GATE_ENABLES_DB),$(GATE_ENABLES_SDC),$(GATE_ENABLES_DIR)/gates_$${period}) \
	    && cat $(GATE_ENABLES_DIR)/gates_$${period}.txt || failed="$$failed $$period"; \
	done; test -z "$$failed" || { echo "gate_enables failed at$$failed ps"; exit 1; }

# The listing must fail with no macro clock gate, with 19 of them, with an enable left
# unconstrained, with a negative setup slack and with a negative hold slack
GATE_ENABLES_NEGATIVE = $(GATE_ENABLES_DIR)/negative
GATE_ENABLES_CUT = MSR_DB=$(GATE_ENABLES_DB) $(GATE_ENABLES_ROUTER) $(MSR_ROOT)/tests/cases/macro_clocks_cut.tcl

gate_enables_negative:
	mkdir -p $(GATE_ENABLES_NEGATIVE)
	MSR_MACROS=all MSR_OUT=$(GATE_ENABLES_NEGATIVE)/no_gate.odb $(GATE_ENABLES_CUT) > $(GATE_ENABLES_NEGATIVE)/no_gate_edit.log 2>&1
	! $(call gate_enables_run,1000,$(GATE_ENABLES_NEGATIVE)/no_gate.odb,$(GATE_ENABLES_SDC),$(GATE_ENABLES_NEGATIVE)/no_gate) > /dev/null
	grep '^FAIL no macro clock gate found$$' $(GATE_ENABLES_NEGATIVE)/no_gate_ss.log
	MSR_MACROS='u_lane[2].u_bank[1].u_ram' MSR_OUT=$(GATE_ENABLES_NEGATIVE)/one_cut.odb $(GATE_ENABLES_CUT) \
	  > $(GATE_ENABLES_NEGATIVE)/one_cut_edit.log 2>&1
	! $(call gate_enables_run,1000,$(GATE_ENABLES_NEGATIVE)/one_cut.odb,$(GATE_ENABLES_SDC),$(GATE_ENABLES_NEGATIVE)/one_cut) > /dev/null
	grep '^FAIL found 19 macro clock gates, expected 20$$' $(GATE_ENABLES_NEGATIVE)/one_cut_ss.log
	! $(call gate_enables_run,1000,$(GATE_ENABLES_DB),$(MSR_ROOT)/tests/cases/gate_enable_false_path.sdc,$(GATE_ENABLES_NEGATIVE)/unconstrained) > /dev/null
	grep '^FAIL u_lane\[0\].u_bank\[0\].u_gate.u_icg/ENA has no constrained setup path$$' $(GATE_ENABLES_NEGATIVE)/unconstrained_ss.log
	! $(call gate_enables_run,700,$(GATE_ENABLES_DB),$(GATE_ENABLES_SDC),$(GATE_ENABLES_NEGATIVE)/short_period) > /dev/null
	grep -m3 '^FAIL .*/ENA setup slack -[0-9.]* ps is negative$$' $(GATE_ENABLES_NEGATIVE)/short_period_ss.log
	! $(call gate_enables_run,1000,$(GATE_ENABLES_DB),$(MSR_ROOT)/tests/cases/gate_enable_hold_uncertainty.sdc,$(GATE_ENABLES_NEGATIVE)/hold) > /dev/null
	grep '^PASS' $(GATE_ENABLES_NEGATIVE)/hold_ss.log
	grep -m3 '^FAIL .*/ENA hold slack -[0-9.]* ps is negative$$' $(GATE_ENABLES_NEGATIVE)/hold_ff.log
	@echo "gate_enables failed on all five bad inputs, as it must"
