# Release 1.1: the patched copy of the design, its checks and its layout ECO
# Include from the top Makefile after tools/tools.mk and flow/flow.mk.

PARITY_DIR := $(BUILD)/parity
PARITY_SOURCE := $(PARITY_DIR)/source
PARITY_PATCHES := eco/rtl.patch eco/bench.patch eco/xcheck.patch
PARITY_DESIGN := $(PARITY_SOURCE)/design.json
PARITY_RTL = $(addprefix $(PARITY_SOURCE)/,$(RTL))

.PHONY: parity_source parity_lint parity_synth parity_equivalence parity_equivalence_negative

# Patched copy
# rtl/, tb/, the four-state bench and design.json are copied and patched under the build
# folder, and the copy's design.json names the copied files by their paths from the project's
# root.
parity_source: $(PARITY_DESIGN)

$(PARITY_DIR)/source.sha256: FORCE
	$(call stamp,$(RTL) $(wildcard tb/*.sv tb/models/*.v) design.json tests/msr_xcheck_tb.sv $(PARITY_PATCHES) eco/parity.mk,)

$(PARITY_DESIGN): $(PARITY_DIR)/source.sha256
	rm -rf $(PARITY_SOURCE)
	mkdir -p $(PARITY_SOURCE)
	mkdir -p $(PARITY_SOURCE)/tests
	cp -r rtl tb design.json $(PARITY_SOURCE)/
	cp tests/msr_xcheck_tb.sv $(PARITY_SOURCE)/tests/
	for patch in $(PARITY_PATCHES); do patch -p1 -s -d $(PARITY_SOURCE) < $$patch || exit 1; done
	python3 -c 'import json,sys; p=sys.argv[1]; d=json.load(open(p+"/design.json")); \
	  at=lambda f: "build/parity/source/"+f if f.startswith(("rtl/","tb/")) else f; \
	  d["files"]=[at(f) for f in d["files"]]; d["bench"]["files"]=[at(f) for f in d["bench"]["files"]]; \
	  d["model"]=at(d["model"]); d["spec"]="doc/eco_parity.rst"; \
	  json.dump(d,open(p+"/design.json","w"),indent=2); \
	  d["bench"]["plusargs"]=["+test=parity_drop"]; json.dump(d,open(p+"/parity_drop.json","w"),indent=2)' $(PARITY_SOURCE)

# Testbench of the patched copy
# The design's twelve runs, which sign-off's bench check also runs, and the directed run of the
# drop, which sign-off takes only as an extra bench for coverage and mutants, since a design
# has twelve runs at most.
.PHONY: parity_bench parity_drop

parity_bench: $(PARITY_DESIGN) parity_drop
	$(BENCH) --design $(PARITY_DESIGN) build/parity/bench

# The testbench of release 1.0 on the netlist of 1.1
# Not a check: it shows which runs of 1.0 see the change at the ports, and is expected to fail.
.PHONY: parity_release_bench

parity_release_bench: $(CELL_MODELS)
	-$(BENCH) --netlist $(PARITY_RESULTS)/6_final.v build/parity/bench_release

parity_drop: $(PARITY_DESIGN)
	$(BENCH) --design $(PARITY_SOURCE)/parity_drop.json build/parity/bench_drop

# Lint of the patched RTL
parity_lint: $(PARITY_DESIGN)
	$(LINT) -G EGRESS_DEPTH=$(EGRESS_DEPTH) $(PARITY_RTL)

# Synthesis of the patched RTL
# Its netlist is only the reference of the sign-off's logic checks for 1.1. The layout of 1.1
# comes from the routed database of 1.0.
PARITY_SYNTH_DIR := $(PARITY_DIR)/synth
PARITY_SYNTHESIZED_NETLIST := $(PARITY_SYNTH_DIR)/msr.v

parity_synth: $(PARITY_SYNTHESIZED_NETLIST)

$(PARITY_SYNTH_DIR)/inputs.sha256: $(PARITY_DESIGN) FORCE
	$(call stamp,$(PARITY_RTL) tools/synth.tcl tools/tools.mk constraints/msr_func.sdc /opt/signoff/sdc.tcl,EGRESS_DEPTH=$(EGRESS_DEPTH) $(SYNTHESIS_VERSION))

$(PARITY_SYNTHESIZED_NETLIST): $(PARITY_SYNTH_DIR)/inputs.sha256
	rm -rf $(PARITY_SYNTH_DIR)/stages
	$(SYNTHESIZE) $(EGRESS_DEPTH) $(PARITY_SYNTH_DIR) $(PARITY_RTL) > $(PARITY_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(PARITY_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(PARITY_SYNTH_DIR)/msr.summary.txt

# Equivalence of a netlist with the patched RTL
# By default the netlist of the layout ECO, with the stage hints of the patched synthesis.
PARITY_NETLIST ?= $(PLACE_DIR)/results/asap7/msr/parity/6_final.v
PARITY_EQUIVALENCE_DIR := $(PARITY_DIR)/equivalence

parity_equivalence: $(PARITY_EQUIVALENCE_DIR)/passed

$(PARITY_EQUIVALENCE_DIR)/inputs.sha256: $(PARITY_DESIGN) FORCE
	@test -f $(PARITY_NETLIST) || { echo "parity_equivalence: $(PARITY_NETLIST) is missing"; exit 1; }
	$(call stamp,$(PARITY_RTL) $(PARITY_NETLIST) $(PARITY_SYNTHESIZED_NETLIST) tools/equivalence_job.tcl tools/tools.mk,EGRESS_DEPTH=$(EGRESS_DEPTH) $(PARITY_NETLIST) $(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION))

$(PARITY_EQUIVALENCE_DIR)/passed: $(PARITY_SYNTHESIZED_NETLIST) $(PARITY_EQUIVALENCE_DIR)/inputs.sha256
	rm -rf $@ $(PARITY_EQUIVALENCE_DIR)/in
	mkdir -p $(PARITY_EQUIVALENCE_DIR)/in
	$(EQUIVALENCE_REFERENCE) -G EGRESS_DEPTH=$(EGRESS_DEPTH) --findings $(PARITY_EQUIVALENCE_DIR)/in/ref.findings \
	  -o $(PARITY_EQUIVALENCE_DIR)/in/ref.v $(PARITY_RTL) > $(PARITY_EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(PARITY_EQUIVALENCE_DIR)/reference.log; exit 1; }
	$(EQUIVALENCE_JOB) $(PARITY_NETLIST) $(PARITY_SYNTH_DIR)/stages $(PARITY_EQUIVALENCE_DIR) $(EQUIVALENCE_LIBERTY)
	cd $(PARITY_EQUIVALENCE_DIR) && $(EQUIVALENCE_RUN) > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@tail -1 $(PARITY_EQUIVALENCE_DIR)/run.log
	echo "$(PARITY_NETLIST)" > $@

# The same check must fail on the netlist of 1.0
# A run that stops before the proof does not count as a failure.
PARITY_NEGATIVE_DIR := $(PARITY_DIR)/equivalence_negative

parity_equivalence_negative:
	@test -f $(ECO_RESULTS)/6_final.v || { echo "parity_equivalence_negative: $(ECO_RESULTS)/6_final.v is missing"; exit 1; }
	rm -f $(PARITY_NEGATIVE_DIR)/run.log
	@! $(MAKE) --no-print-directory parity_equivalence PARITY_NETLIST=$(ECO_RESULTS)/6_final.v \
	  PARITY_EQUIVALENCE_DIR=$(PARITY_NEGATIVE_DIR) || { echo "parity_equivalence passed the netlist of 1.0"; exit 1; }
	@test -s $(PARITY_NEGATIVE_DIR)/run.log || { echo "parity_equivalence stopped before the proof"; exit 1; }
	@echo "parity_equivalence failed on the netlist of 1.0, as it must"

# Sign-off of 1.1
PARITY_SIGNOFF = signoff run signoff/msr_parity.toml -j $(THREADS)
CI_PARITY_SIGNOFF_CHECKS ?= lock,design,bench
