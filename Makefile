# Cormorant-MSR build

SHELL := /bin/bash
.DEFAULT_GOAL := synth

# A fresh checkout has no build link, so build/ starts as a plain folder.
$(shell test -e build || mkdir -p build)
BUILD := $(realpath build)

include tools/tools.mk
include tools/xcheck.mk
include tools/scan.mk
include tools/clock_gates.mk
include flow/flow.mk
include flow/views.mk
include flow/pins.mk
include flow/bus_plan.mk
include flow/stations.mk
include flow/hold.mk
include flow/spares.mk
include flow/gate_enables.mk
include flow/ndr_spacing.mk

RTL := $(sort $(wildcard rtl/*.sv))
EGRESS_DEPTH ?= $(shell sed -n 's/^ *parameter int EGRESS_DEPTH *= *\([0-9]*\).*/\1/p' rtl/msr.sv)
ifeq ($(EGRESS_DEPTH),)
$(error EGRESS_DEPTH is neither given nor found as the parameter default in rtl/msr.sv)
endif

SYNTH_DIR := $(CURDIR)/build/synth
SYNTHESIZED_NETLIST := $(SYNTH_DIR)/msr.v
PLACED_NETLIST := $(PLACE_DIR)/msr_placed.v
PLACED_DEF ?= $(PLACE_DIR)/msr_global.def
EQUIVALENCE_DIR := $(BUILD)/equivalence
SIGNOFF = signoff run signoff/msr.toml -j $(THREADS)

.PHONY: lint bench synth equivalence early FORCE

# Content stamps
# A stamp holds the hash of a stage's inputs and settings. It is rewritten only when that hash
# changes, so a long stage runs again after a change of content, never of dates alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Lint
lint:
	$(LINT) -G EGRESS_DEPTH=$(EGRESS_DEPTH) $(RTL)

# Testbench
bench:
	$(BENCH) build/bench

# Synthesis
synth: $(SYNTHESIZED_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL) tools/synth.tcl tools/tools.mk constraints/msr_func.sdc /opt/signoff/sdc.tcl,EGRESS_DEPTH=$(EGRESS_DEPTH) $(SYNTHESIS_VERSION))

$(SYNTHESIZED_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTHESIZE) $(EGRESS_DEPTH) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "$(SYNTHESIS_SUMMARY)" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/msr.summary.txt

# Equivalence of the last netlist with the RTL
# That is the placed netlist with its scan flops once the flow has written it, else the
# synthesized one. The check runs in a real folder, with its inputs one folder below.
EQUIVALENCE_NETLIST = $(firstword $(wildcard $(PLACED_NETLIST)) $(SYNTHESIZED_NETLIST))

equivalence: $(EQUIVALENCE_DIR)/passed

$(EQUIVALENCE_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL) $(EQUIVALENCE_NETLIST) $(SYNTHESIZED_NETLIST) tools/equivalence_job.tcl tools/tools.mk,EGRESS_DEPTH=$(EGRESS_DEPTH) $(EQUIVALENCE_NETLIST) $(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION))

$(EQUIVALENCE_DIR)/passed: $(SYNTHESIZED_NETLIST) $(EQUIVALENCE_DIR)/inputs.sha256
	rm -rf $@ $(EQUIVALENCE_DIR)/in
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(EQUIVALENCE_REFERENCE) -G EGRESS_DEPTH=$(EGRESS_DEPTH) --findings $(EQUIVALENCE_DIR)/in/ref.findings \
	  -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL) > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	$(EQUIVALENCE_JOB) $(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR) $(EQUIVALENCE_LIBERTY)
	cd $(EQUIVALENCE_DIR) && $(EQUIVALENCE_RUN) > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -h "Verdict" $(EQUIVALENCE_DIR)/run.log
	echo "$(EQUIVALENCE_NETLIST)" > $@

# Constraints and taps on the placed layout
early:
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff_early
	signoff run signoff/msr_fast.toml -j $(THREADS) --early $(PLACED_DEF) --out build/signoff_early_fast

include tests/ci.mk

# Control outputs known after reset
# The testbench starts from X in four states, on the RTL and on the netlist with the kit's cell
# models, which exist for RVT only and are repeated for LVT and SLVT under build/.
XCHECK_DIR := $(BUILD)/xcheck
XCHECK_BENCH := tests/msr_xcheck_tb.sv
XCHECK_RTL ?= $(RTL)
XCHECK_NETLIST ?= $(SYNTHESIZED_NETLIST)
MACRO_MODELS := tb/models/fakeram7_256x32.v tb/models/fakeregfile_64x64.v
CELL_MODELS := $(XCHECK_DIR)/models/asap7_cells.v

define xcheck_verdict
	@tail -3 $(1)
	@grep -qx 'XCHECK PASS' $(1) && ! grep -q 'XCHECK FAIL' $(1) || { echo "xcheck failed, see $(1)"; exit 1; }
endef

.PHONY: xcheck xcheck_rtl xcheck_netlist slvt

xcheck: xcheck_rtl xcheck_netlist

xcheck_rtl:
	@mkdir -p $(XCHECK_DIR)
	$(XCHECK_SIMULATE) --cache $(XCHECK_DIR)/cache_rtl $(addprefix -v ,tb/models/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS)) \
	  $(XCHECK_RTL) $(XCHECK_BENCH) > $(XCHECK_DIR)/rtl.log 2>&1 || { tail -20 $(XCHECK_DIR)/rtl.log; exit 1; }
	$(call xcheck_verdict,$(XCHECK_DIR)/rtl.log)

xcheck_netlist: $(XCHECK_NETLIST) $(CELL_MODELS)
	$(XCHECK_SIMULATE) $(XCHECK_NETLIST_OPTIONS) --cache $(XCHECK_DIR)/cache_netlist $(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS)) \
	  $(XCHECK_NETLIST) $(XCHECK_BENCH) > $(XCHECK_DIR)/netlist.log 2>&1 || { tail -20 $(XCHECK_DIR)/netlist.log; exit 1; }
	$(call xcheck_verdict,$(XCHECK_DIR)/netlist.log)

$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# SLVT share of the netlist and of the newest placed DEF
newest_def = $(shell find build/ -mindepth 2 -maxdepth 7 -path '$(1)' -name '*.def' -printf '%T@ %p\n' 2>/dev/null | sort -n | tail -1 | cut -d' ' -f2)
SLVT_INPUTS ?= $(SYNTHESIZED_NETLIST) $(or $(call newest_def,build/place*),$(call newest_def,build/*))

slvt: $(filter $(SYNTHESIZED_NETLIST),$(SLVT_INPUTS))
	python3 scripts/slvt_share.py $(SLVT_INPUTS)

# Threshold of every cell against its class in the Vt plan
# The check has no prerequisite, so that it never starts the flow: a missing layout fails it.
VT_INPUT ?= $(ROUTE_DIR)/msr_final.def
VT_DIR := $(BUILD)/vt_classes
VT_NEGATIVE_DIR := $(BUILD)/vt_negative
VT_CHECK = python3 scripts/vt_classes.py

.PHONY: vt_classes vt_classes_negative

vt_classes:
	@mkdir -p $(VT_DIR)
	$(VT_CHECK) $(VT_INPUT) --report $(VT_DIR)/$(notdir $(basename $(VT_INPUT))).txt

# The check must fail on a copy of the routed layout with one SLVT hold buffer and one LVT clock
# gate, on exactly those two cells beyond what it lists for the layout itself, and on a copy cut
# in half. The layout can have cells off the plan of its own, so the two listings are compared.
vt_classes_negative:
	@mkdir -p $(VT_NEGATIVE_DIR)
	sed -f tests/cases/vt_classes_planted.sed $(VT_INPUT) > $(VT_NEGATIVE_DIR)/planted.def
	diff $(VT_INPUT) $(VT_NEGATIVE_DIR)/planted.def | sed -n 's/^> *- \([^ ]*\) .*/\1/p' | sort > $(VT_NEGATIVE_DIR)/planted_cells.txt
	test "$$(wc -l < $(VT_NEGATIVE_DIR)/planted_cells.txt)" = 2
	$(VT_CHECK) $(VT_INPUT) --report $(VT_NEGATIVE_DIR)/layout.txt > $(VT_NEGATIVE_DIR)/layout.log; \
	  tail -1 $(VT_NEGATIVE_DIR)/layout.log | grep -E '^(PASS|FAIL)  [0-9]'
	! $(VT_CHECK) $(VT_NEGATIVE_DIR)/planted.def --report $(VT_NEGATIVE_DIR)/planted.txt > $(VT_NEGATIVE_DIR)/planted.log
	tail -1 $(VT_NEGATIVE_DIR)/planted.log
	comm -13 <(sort $(VT_NEGATIVE_DIR)/layout.txt) <(sort $(VT_NEGATIVE_DIR)/planted.txt) | tee $(VT_NEGATIVE_DIR)/added.txt
	comm -23 <(sort $(VT_NEGATIVE_DIR)/layout.txt) <(sort $(VT_NEGATIVE_DIR)/planted.txt) > $(VT_NEGATIVE_DIR)/lost.txt
	test ! -s $(VT_NEGATIVE_DIR)/lost.txt
	test "$$(wc -l < $(VT_NEGATIVE_DIR)/added.txt)" = 2
	grep -q '^FAIL  hold buffers: hold[0-9]* BUFx2_ASAP7_75t_SL is SLVT, planned RVT or LVT$$' $(VT_NEGATIVE_DIR)/added.txt
	grep -q '^FAIL  clock gates: [^ ]* ICGx1_ASAP7_75t_L is LVT, planned RVT$$' $(VT_NEGATIVE_DIR)/added.txt
	sed 's/^FAIL  [^:]*: \([^ ]*\) .*/\1/' $(VT_NEGATIVE_DIR)/added.txt | sort | cmp - $(VT_NEGATIVE_DIR)/planted_cells.txt
	head -c $$(( $$(stat -c %s $(VT_INPUT)) / 2 )) $(VT_INPUT) > $(VT_NEGATIVE_DIR)/truncated.def
	! $(VT_CHECK) $(VT_NEGATIVE_DIR)/truncated.def > $(VT_NEGATIVE_DIR)/truncated.log
	grep '^FAIL  cannot read ' $(VT_NEGATIVE_DIR)/truncated.log
	@echo "vt_classes failed on the planted cells and on the truncated layout, as it must"

# Scan shift through every chain
# The placed netlist by default, or another one of the same layout as SCAN_NETLIST. The chain
# list is written by the stitching after global placement. The counts of scan flops and lockup
# latches in the netlist must match the list, so that no flop is left out of the chains.
SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(PLACE_RESULTS)/scan_chains.txt
SCAN_LOG = $(SCAN_DIR)/$(basename $(notdir $(SCAN_NETLIST))).log

.PHONY: scan_sim scan_sim_negative

scan_sim: $(CELL_MODELS)
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_NETLIST) && test -f $(SCAN_CHAINS) || { echo "scan_sim: $(SCAN_NETLIST) or $(SCAN_CHAINS) is missing"; exit 1; }
	$(SCAN_SIMULATE) --cache $(SCAN_DIR)/cache +scan_chains=$(SCAN_CHAINS) \
	  +scan_flops=$$(grep -c '^ *SDFH' $(SCAN_NETLIST)) +scan_lockups=$$(grep -c '^ *DLL' $(SCAN_NETLIST)) \
	  $(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS)) $(SCAN_NETLIST) tests/msr_scan_tb.sv > $(SCAN_LOG) 2>&1 || { tail -20 $(SCAN_LOG); exit 1; }
	@tail -3 $(SCAN_LOG)
	@grep -qx 'SCAN PASS' $(SCAN_LOG) || { echo "scan_sim failed, see $(SCAN_LOG)"; exit 1; }

# The same check must fail on a netlist with one hop cut
scan_sim_negative:
	@mkdir -p $(SCAN_DIR)
	sed -f tests/cases/scan_cut_hop.sed $(SCAN_NETLIST) > $(SCAN_DIR)/cut_hop.v
	@! $(MAKE) --no-print-directory scan_sim SCAN_NETLIST=$(SCAN_DIR)/cut_hop.v SCAN_CHAINS=$(SCAN_CHAINS) || { echo "scan_sim passed a netlist with a cut hop"; exit 1; }
	@echo "scan_sim failed on the cut hop, as it must"

FORCE:

# Directed run of the parity drop
# Sign-off takes it only as an extra bench, for coverage and mutants, since a design has twelve
# runs at most, so the project runs it here.
.PHONY: parity_drop

PARITY_DROP_DESIGN := $(BUILD)/bench_drop.json

$(PARITY_DROP_DESIGN): design.json
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); d["bench"]["plusargs"]=["+test=parity_drop"]; \
	  json.dump(d,open(sys.argv[2],"w"),indent=2)' $< $@

parity_drop: $(PARITY_DROP_DESIGN)
	$(BENCH) --design $< build/bench_drop

# Clock gating of the counters, on the RTL and the netlists
include tests/clock_gates.mk

# Releases 1.5 and 1.6, the metal-only ECO on the routed layout of the base
include eco/read_zero.mk

# Assertions on the parent buffers, bound into the RTL
include tests/assertions.mk

# Whole sign-off, and the project's own checks beside it
# Every check runs, and the target fails at the end if any of them failed.
.PHONY: signoff own_checks

SIGNOFF_DIR := $(BUILD)/signoff
OWN_CHECKS := scan_sim check_clock_tree check_bus_layers slvt vt_classes xcheck clock_gates check_views hold_report \
  equivalence parity_drop assertions check_stations check_pins check_global_route check_spares gate_enables
OWN_CHECK_VARS = SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SPARES_USED=$(SPARES_NONE) \
  SLVT_INPUTS="$(SYNTHESIZED_NETLIST) $(ROUTE_DIR)/msr_final.def" \
  HOLD_DB=$(ECO_RESULTS)/6_final.odb HOLD_SPEF=$(ROUTE_DIR)/msr_final.spef HOLD_SDC=constraints/msr_func.sdc \
  HOLD_LOGS="$(PLACE_DIR)/logs/asap7/msr/base/4_1_cts.log $(PLACE_DIR)/logs/asap7/msr/base/5_1_grt.log $(PLACE_DIR)/logs/asap7/msr/eco/6_0_eco.log" \
  EQUIVALENCE_NETLIST=$(ECO_RESULTS)/6_final.v EQUIVALENCE_DIR=$(BUILD)/equivalence_final

own_checks:
	@rm -f $(BUILD)/own_checks.failed
	@for check in $(OWN_CHECKS); do echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(OWN_CHECK_VARS) || echo $$check >> $(BUILD)/own_checks.failed; done
	@for check in $(ZERO_OWN_CHECKS); do echo "== $$check of release 1.6"; \
	  $(MAKE) --no-print-directory $$check $(ZERO_OWN_CHECK_VARS) || echo "$$check of release 1.6" >> $(BUILD)/own_checks.failed; done
	@test ! -s $(BUILD)/own_checks.failed || { echo "failed: $$(cat $(BUILD)/own_checks.failed)"; exit 1; }

# Two layouts, each signed off at two levels, all four side by side on a quarter of the threads
# each: the base at msr (the specification's 1.0 GHz) and msr_fast (the speed grade's 1.1 GHz),
# and release 1.6, the metal-only ECO of the changes of 1.5 and 1.6 on the base's routed
# database, at msr_eco and msr_fast_eco with the same limits. Much of each run is on one thread, so the four together take
# little longer than one. SIGNOFF_BARS is --record while working, and --release for a release,
# whose figures must then lie within the record. A level named in SIGNOFF_OPEN_LEVELS has items
# open in tb/pending: the release bars fail any open item, so it runs with --record, and its
# verdict may be OPEN. No level has an open item now.
SIGNOFF_LEVELS := msr msr_fast msr_eco msr_fast_eco
SIGNOFF_BARS ?= --record
SIGNOFF_OPEN_LEVELS ?=
SIGNOFF_LEVEL_THREADS ?= $(shell echo $$(( ($(THREADS) + 3) / 4 )))

signoff: gds read_zero_gds read_zero_synth
	rm -f $(SIGNOFF_DIR).failed $(SIGNOFF_DIR).verdicts
	mkdir -p $(BUILD)/signoff
	@for level in $(SIGNOFF_LEVELS); do \
	  out=$(BUILD)/signoff/$$level; bars="$(SIGNOFF_BARS)"; \
	  case " $(SIGNOFF_OPEN_LEVELS) " in *" $$level "*) bars=--record;; esac; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_LEVEL_THREADS) $$bars --out $$out > $$out.log 2>&1 & \
	done; wait
	@for level in $(SIGNOFF_LEVELS); do \
	  out=$(BUILD)/signoff/$$level; accepted='^SIGNOFF PASS'; \
	  case " $(SIGNOFF_OPEN_LEVELS) " in *" $$level "*) accepted='^SIGNOFF (PASS|OPEN)';; esac; \
	  echo "== sign-off of $$level"; cat $$out.log; \
	  tail -1 $$out.log >> $(SIGNOFF_DIR).verdicts; \
	  tail -1 $$out.log | grep -Eq "$$accepted" || echo "sign-off of $$level: $$(tail -1 $$out.log)" >> $(SIGNOFF_DIR).failed; \
	done
	@for check in $(OWN_CHECKS); do echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check $(OWN_CHECK_VARS) || echo "$$check" >> $(SIGNOFF_DIR).failed; done
	@for check in $(ZERO_OWN_CHECKS); do echo "== $$check of release 1.6"; \
	  $(MAKE) --no-print-directory $$check $(ZERO_OWN_CHECK_VARS) || echo "$$check of release 1.6" >> $(SIGNOFF_DIR).failed; done
	@cat $(SIGNOFF_DIR).verdicts
	@test ! -s $(SIGNOFF_DIR).failed || { echo "failed:"; cat $(SIGNOFF_DIR).failed; exit 1; }
	@echo "every own check passed"
