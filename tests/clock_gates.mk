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

# The same check must fail on counters whose clock gates never close
clock_gates_negative:
	rm -rf $(CLOCK_GATE_DIR)/bad_rtl
	mkdir -p $(CLOCK_GATE_DIR)/bad_rtl
	cp -r rtl $(CLOCK_GATE_DIR)/bad_rtl/
	patch -d $(CLOCK_GATE_DIR)/bad_rtl -p1 < tests/cases/clock_gate_counter_always_on.patch
	@! $(MAKE) --no-print-directory clock_gates_rtl CLOCK_GATE_DIR=$(CLOCK_GATE_DIR)/bad_rtl \
	  CLOCK_GATE_RTL="$$(echo $(CLOCK_GATE_DIR)/bad_rtl/rtl/*.sv)" || { echo "clock_gates passed counters that are always clocked"; exit 1; }
	@grep -q '^CLOCK GATE idle: .*u_counters' $(CLOCK_GATE_DIR)/bad_rtl/rtl.log || { echo "clock_gates failed for another reason"; exit 1; }
	@echo "clock_gates failed on counters that are always clocked, as it must"
