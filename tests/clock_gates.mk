# Gated clocks of the counters, on the RTL and on the netlists
# Included by the top Makefile after tools/clock_gates.mk, CELL_MODELS and MACRO_MODELS. The
# bench counts the edges at every clock gate cell by its instance path, so one bench serves the
# RTL and a flat netlist, and a counter gate that it cannot find fails the check.

CLOCK_GATE_DIR ?= $(BUILD)/clock_gates
CLOCK_GATE_BENCH := tests/msr_clock_gate_tb.sv
CLOCK_GATE_RTL ?= $(RTL)
CLOCK_GATE_NETLISTS ?= $(SYNTHESIZED_NETLIST) $(wildcard $(ECO_RESULTS)/6_final.v)

.PHONY: clock_gates clock_gates_rtl clock_gates_netlist clock_gates_negative

clock_gates: clock_gates_rtl clock_gates_netlist

clock_gates_rtl:
	@mkdir -p $(CLOCK_GATE_DIR)
	$(CLOCK_GATE_SIMULATE) --cache $(CLOCK_GATE_DIR)/cache_rtl $(addprefix -v ,tb/models/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS)) \
	  $(CLOCK_GATE_RTL) $(CLOCK_GATE_BENCH) > $(CLOCK_GATE_DIR)/rtl.log 2>&1 || { tail -20 $(CLOCK_GATE_DIR)/rtl.log; exit 1; }
	@tail -2 $(CLOCK_GATE_DIR)/rtl.log
	@grep -qx 'CLOCK GATES PASS' $(CLOCK_GATE_DIR)/rtl.log || { echo "clock gate check failed, see $(CLOCK_GATE_DIR)/rtl.log"; exit 1; }

clock_gates_netlist: $(CELL_MODELS) $(CLOCK_GATE_NETLISTS)
	@mkdir -p $(CLOCK_GATE_DIR)
	@for netlist in $(CLOCK_GATE_NETLISTS); do \
	  name=$$(basename $$netlist .v); \
	  log=$(CLOCK_GATE_DIR)/$$name.log; \
	  echo "clock gates on $$netlist"; \
	  $(CLOCK_GATE_SIMULATE) $(CLOCK_GATE_NETLIST_OPTIONS) --cache $(CLOCK_GATE_DIR)/cache_$$name \
	    $(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS)) $$netlist $(CLOCK_GATE_BENCH) > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  tail -2 $$log; \
	  grep -qx 'CLOCK GATES PASS' $$log || { echo "clock gate check failed, see $$log"; exit 1; }; \
	done

# The same check must fail on counters and on table banks whose clock gates never close. Each bad
# case: patch in tests/cases, the gate that must show in the idle report.
CLOCK_GATE_NEGATIVE_CASES := clock_gate_counter_always_on:u_counters clock_gate_bank_always_on:u_bank

clock_gates_negative:
	@for item in $(CLOCK_GATE_NEGATIVE_CASES); do \
	  case_name=$${item%%:*}; gate=$${item#*:}; folder=$(CLOCK_GATE_DIR)/$$case_name; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
	  patch -s -d $$folder -p1 < tests/cases/$$case_name.patch || exit 1; \
	  ! $(MAKE) --no-print-directory clock_gates_rtl CLOCK_GATE_DIR=$$folder \
	    CLOCK_GATE_RTL="$$(echo $$folder/rtl/*.sv)" > $$folder/make.log 2>&1 || { echo "clock_gates passed $$case_name"; exit 1; }; \
	  grep -q "^CLOCK GATE idle: .*$$gate" $$folder/rtl.log || { echo "clock_gates failed $$case_name for another reason, see $$folder/rtl.log"; exit 1; }; \
	  echo "clock_gates failed on $$case_name, as it must: $$(grep -m1 "^CLOCK GATE idle: .*$$gate" $$folder/rtl.log)"; \
	done
