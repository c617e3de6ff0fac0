# Releases 1.5 and 1.6 as one metal-only ECO on the routed layout of the base
# In 1.5 word reads of the table and of counter words 56 to 63 end with OKAY and zero, and in 1.6
# the request of a table write or counter read rises two hclk edges after its data are held. The
# patched copy of the design, its checks, and the ECO. Include from the top Makefile after
# tools/tools.mk and flow/flow.mk.

ZERO_DIR := $(BUILD)/read_zero
ZERO_SOURCE := $(ZERO_DIR)/source
ZERO_PATCHES := eco/rtl.patch eco/bench.patch eco/launch_rtl.patch eco/launch_bench.patch eco/egress_ring_bench.patch
ZERO_DESIGN := $(ZERO_SOURCE)/design.json
ZERO_RTL = $(addprefix $(ZERO_SOURCE)/,$(RTL))

.PHONY: read_zero_source read_zero_lint read_zero_bench read_zero_bench_negative read_zero_synth

# Patched copy
# rtl/, tb/ and both design files are copied and patched under the build folder, and the copies
# of design.json and design_fast.json name the copied files by their paths from the project's
# root.
read_zero_source: $(ZERO_DESIGN)

$(ZERO_DIR)/source.sha256: FORCE
	$(call stamp,$(RTL) $(wildcard tb/*.sv tb/models/*.v) design.json design_fast.json $(ZERO_PATCHES) eco/read_zero.mk,)

$(ZERO_DESIGN): $(ZERO_DIR)/source.sha256
	rm -rf $(ZERO_SOURCE)
	mkdir -p $(ZERO_SOURCE)
	cp -r rtl tb design.json design_fast.json $(ZERO_SOURCE)/
	for patch in $(ZERO_PATCHES); do patch -p1 -s -d $(ZERO_SOURCE) < $$patch || exit 1; done
	python3 -c 'import json,sys; p=sys.argv[1]; \
	  at=lambda f: "build/read_zero/source/"+f if f.startswith(("rtl/","tb/")) else f; \
	  exec("for name in (\"design.json\",\"design_fast.json\"):\n d=json.load(open(p+\"/\"+name))\n d[\"files\"]=[at(f) for f in d[\"files\"]]\n d[\"bench\"][\"files\"]=[at(f) for f in d[\"bench\"][\"files\"]]\n d[\"model\"]=at(d[\"model\"])\n json.dump(d,open(p+\"/\"+name,\"w\"),indent=2)"); \
	  d=json.load(open(p+"/design.json")); d["bench"]["plusargs"]=["+test=parity_drop"]; \
	  json.dump(d,open(p+"/parity_drop.json","w"),indent=2)' $(ZERO_SOURCE)

# Lint of the patched RTL
read_zero_lint: $(ZERO_DESIGN)
	$(LINT) -G EGRESS_DEPTH=$(EGRESS_DEPTH) $(ZERO_RTL)

# Testbench of the patched copy: the twelve runs of the design and the directed parity drop
read_zero_bench: $(ZERO_DESIGN)
	$(BENCH) --design $(ZERO_DESIGN) $(ZERO_DIR)/bench
	$(BENCH) --design $(ZERO_SOURCE)/parity_drop.json $(ZERO_DIR)/bench_drop

# The patched testbench must fail on the base RTL, in the runs that hold the new reads, and on
# the base netlist in its run of the illegal accesses. Its run of the fabric reset, which holds the
# sweep of a table write caught by hresetn, must fail on the RTL of 1.5.
ZERO_NEGATIVE_DIR := $(ZERO_DIR)/bench_negative
ZERO_NEGATIVE_RUNS := errors counters

read_zero_bench_negative: $(ZERO_DESIGN) $(CELL_MODELS)
	@test -f $(ECO_RESULTS)/6_final.v || { echo "read_zero_bench_negative: $(ECO_RESULTS)/6_final.v is missing"; exit 1; }
	mkdir -p $(ZERO_NEGATIVE_DIR)
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); d["files"]=[f.replace("build/read_zero/source/","") for f in d["files"]]; \
	  json.dump(d,open(sys.argv[2],"w"),indent=2)' $(ZERO_DESIGN) $(ZERO_NEGATIVE_DIR)/base_rtl.json
	@for run in $(ZERO_NEGATIVE_RUNS); do \
	  ! $(BENCH) --design $(ZERO_NEGATIVE_DIR)/base_rtl.json --only "+test=$$run" $(ZERO_NEGATIVE_DIR)/rtl_$$run \
	    > $(ZERO_NEGATIVE_DIR)/rtl_$$run.log 2>&1 || { echo "the patched bench passed run $$run on the base RTL"; exit 1; }; \
	  grep -h -m 3 'read as zero\|zero read' $(ZERO_NEGATIVE_DIR)/rtl_$$run/*.log \
	    || { echo "run $$run failed on the base RTL, but not on a zero read"; exit 1; }; \
	done
	! $(BENCH) --design $(ZERO_DESIGN) --netlist $(ECO_RESULTS)/6_final.v --only "+test=errors" $(ZERO_NEGATIVE_DIR)/netlist_errors \
	  > $(ZERO_NEGATIVE_DIR)/netlist_errors.log 2>&1 || { echo "the patched bench passed run errors on the base netlist"; exit 1; }
	grep -h -m 3 'read as zero\|zero read' $(ZERO_NEGATIVE_DIR)/netlist_errors/*.log \
	  || { echo "run errors failed on the base netlist, but not on a zero read"; exit 1; }
	rm -rf $(ZERO_NEGATIVE_DIR)/release_1_5
	mkdir -p $(ZERO_NEGATIVE_DIR)/release_1_5
	cp -r rtl $(ZERO_NEGATIVE_DIR)/release_1_5/
	patch -p1 -s -d $(ZERO_NEGATIVE_DIR)/release_1_5 < eco/rtl.patch
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); \
	  d["files"]=[f.replace("build/read_zero/source/",sys.argv[3]+"/") for f in d["files"]]; \
	  json.dump(d,open(sys.argv[2],"w"),indent=2)' $(ZERO_DESIGN) $(ZERO_NEGATIVE_DIR)/release_1_5.json \
	  $(ZERO_NEGATIVE_DIR)/release_1_5
	! $(BENCH) --design $(ZERO_NEGATIVE_DIR)/release_1_5.json --only "+test=fabric_reset" $(ZERO_NEGATIVE_DIR)/release_1_5_fabric_reset \
	  > $(ZERO_NEGATIVE_DIR)/release_1_5_fabric_reset.log 2>&1 || { echo "the patched bench passed run fabric_reset on the RTL of 1.5"; exit 1; }
	grep -h -m 3 'MISMATCH.*hresetn fell' $(ZERO_NEGATIVE_DIR)/release_1_5_fabric_reset/*.log \
	  || { echo "run fabric_reset failed on the RTL of 1.5, but not on a write caught by hresetn"; exit 1; }
	@echo "the patched testbench failed on the base RTL, on the base netlist and on the RTL of 1.5, as it must"

# Synthesis of the patched RTL
# Its netlist is the reference of the sign-off's logic checks of the ECO levels. The layout comes
# from the routed database of the base.
ZERO_SYNTH_DIR := $(ZERO_DIR)/synth
ZERO_SYNTHESIZED_NETLIST := $(ZERO_SYNTH_DIR)/msr.v

read_zero_synth: $(ZERO_SYNTHESIZED_NETLIST)

$(ZERO_SYNTH_DIR)/inputs.sha256: $(ZERO_DESIGN) FORCE
	$(call stamp,$(ZERO_RTL) tools/synth.tcl tools/tools.mk constraints/msr_func.sdc /opt/signoff/sdc.tcl,EGRESS_DEPTH=$(EGRESS_DEPTH) $(SYNTHESIS_VERSION))

$(ZERO_SYNTHESIZED_NETLIST): $(ZERO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ZERO_SYNTH_DIR)/stages
	$(SYNTHESIZE) $(EGRESS_DEPTH) $(ZERO_SYNTH_DIR) $(ZERO_RTL) > $(ZERO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ZERO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ZERO_SYNTH_DIR)/msr.summary.txt

# Layout ECO
# The stage starts from the base's final database, takes the spares that flow/spares_used.csv
# lists, and writes its layout as the fill result of a flow variant of its own, from which the
# final report and the GDS are made as for the base.
ZERO_RESULTS = $(PLACE_DIR)/results/asap7/msr/read_zero
ZERO_ROUTE = $(ZERO_DIR)/route
ORFS_ZERO = $(ORFS) FLOW_VARIANT=read_zero

.PHONY: read_zero_eco read_zero_gds

read_zero_eco: $(ZERO_RESULTS)/6_1_fill.odb

ZERO_SCRIPTS = $(addprefix $(MSR_ROOT)/flow/,eco_read_zero.tcl eco_reset_launch.tcl eco_wires.py eco_route_changed.tcl eco_finish.tcl spares_used.csv)

$(ZERO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.gds $(ZERO_SCRIPTS)
	rm -rf $(ZERO_RESULTS)
	mkdir -p $(ZERO_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ZERO_RESULTS)/eco_input.odb
	cp $(ECO_RESULTS)/6_final.sdc $(ZERO_RESULTS)/eco_input.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ZERO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/5_route.sdc $(ZERO_RESULTS)/5_route.sdc
	$(ORFS_ZERO) run RUN_SCRIPT=$(MSR_ROOT)/flow/eco_read_zero.tcl RUN_LOG_NAME_STEM=6_0_read_zero
	@grep -h '^ECO: ' $(PLACE_DIR)/logs/asap7/msr/read_zero/6_0_read_zero.log
	python3 $(MSR_ROOT)/flow/eco_wires.py hold $(ZERO_RESULTS)/eco_changed.def $(ZERO_RESULTS)/eco_changed_nets.txt \
	  $(call orfs_value,TECH_LEF) $(ZERO_RESULTS)/eco_scratch.def
	$(ORFS_ZERO) run RUN_SCRIPT=$(MSR_ROOT)/flow/eco_route_changed.tcl RUN_LOG_NAME_STEM=6_0_read_zero_route
	python3 $(MSR_ROOT)/flow/eco_wires.py splice $(ZERO_RESULTS)/eco_changed.def $(ZERO_RESULTS)/eco_scratch_routed.def \
	  $(ZERO_RESULTS)/eco_changed_nets.txt $(ZERO_RESULTS)/eco_routed.def
	$(ORFS_ZERO) run RUN_SCRIPT=$(MSR_ROOT)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=6_0_read_zero_finish

read_zero_gds: $(ZERO_ROUTE)/msr_final.def $(ZERO_ROUTE)/msr_final.gds

$(ZERO_RESULTS)/6_final.gds: $(ZERO_RESULTS)/6_1_fill.odb $(FINAL_SCRIPTS)
	$(ORFS_ZERO) do-6_final.sdc do-6_report do-gds

$(ZERO_ROUTE)/msr_final.def $(ZERO_ROUTE)/msr_final.gds &: $(ZERO_RESULTS)/6_final.gds
	mkdir -p $(ZERO_ROUTE)
	cp $(ZERO_RESULTS)/6_final.def $(ZERO_ROUTE)/msr_final.def
	cp $(ZERO_RESULTS)/6_final.gds $(ZERO_ROUTE)/msr_final.gds
	cp $(ZERO_RESULTS)/6_final.spef $(ZERO_ROUTE)/msr_final.spef
	cp $(ZERO_RESULTS)/6_final.v $(ZERO_ROUTE)/msr_final.v

# Equivalence of a netlist with the patched RTL
# By default the netlist of the layout ECO, with the stage hints of the patched synthesis.
ZERO_NETLIST ?= $(ZERO_RESULTS)/6_final.v
ZERO_EQUIVALENCE_DIR := $(ZERO_DIR)/equivalence

.PHONY: read_zero_equivalence read_zero_equivalence_negative

read_zero_equivalence: $(ZERO_EQUIVALENCE_DIR)/passed

$(ZERO_EQUIVALENCE_DIR)/inputs.sha256: $(ZERO_DESIGN) FORCE
	@test -f $(ZERO_NETLIST) || { echo "read_zero_equivalence: $(ZERO_NETLIST) is missing"; exit 1; }
	$(call stamp,$(ZERO_RTL) $(ZERO_NETLIST) $(ZERO_SYNTHESIZED_NETLIST) tools/equivalence_job.tcl tools/tools.mk,EGRESS_DEPTH=$(EGRESS_DEPTH) $(ZERO_NETLIST) $(SYNTHESIS_VERSION) $(EQUIVALENCE_VERSION))

$(ZERO_EQUIVALENCE_DIR)/passed: $(ZERO_SYNTHESIZED_NETLIST) $(ZERO_EQUIVALENCE_DIR)/inputs.sha256
	rm -rf $@ $(ZERO_EQUIVALENCE_DIR)/in
	mkdir -p $(ZERO_EQUIVALENCE_DIR)/in
	$(EQUIVALENCE_REFERENCE) -G EGRESS_DEPTH=$(EGRESS_DEPTH) --findings $(ZERO_EQUIVALENCE_DIR)/in/ref.findings \
	  -o $(ZERO_EQUIVALENCE_DIR)/in/ref.v $(ZERO_RTL) > $(ZERO_EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(ZERO_EQUIVALENCE_DIR)/reference.log; exit 1; }
	$(EQUIVALENCE_JOB) $(ZERO_NETLIST) $(ZERO_SYNTH_DIR)/stages $(ZERO_EQUIVALENCE_DIR) $(EQUIVALENCE_LIBERTY)
	cd $(ZERO_EQUIVALENCE_DIR) && $(EQUIVALENCE_RUN) > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep -h "Verdict" $(ZERO_EQUIVALENCE_DIR)/run.log
	echo "$(ZERO_NETLIST)" > $@

# The same check must fail on the base netlist. A run that stops before the proof does not count
# as a failure.
ZERO_EQUIVALENCE_NEGATIVE_DIR := $(ZERO_DIR)/equivalence_negative

read_zero_equivalence_negative:
	@test -f $(ECO_RESULTS)/6_final.v || { echo "read_zero_equivalence_negative: $(ECO_RESULTS)/6_final.v is missing"; exit 1; }
	rm -f $(ZERO_EQUIVALENCE_NEGATIVE_DIR)/run.log
	@! $(MAKE) --no-print-directory read_zero_equivalence ZERO_NETLIST=$(ECO_RESULTS)/6_final.v \
	  ZERO_EQUIVALENCE_DIR=$(ZERO_EQUIVALENCE_NEGATIVE_DIR) || { echo "read_zero_equivalence passed the base netlist"; exit 1; }
	@test -s $(ZERO_EQUIVALENCE_NEGATIVE_DIR)/run.log || { echo "read_zero_equivalence stopped before the proof"; exit 1; }
	@echo "read_zero_equivalence failed on the base netlist, as it must"

# Own checks of release 1.6, beside those of the base in the Makefile's sign-off
# The layout checks read the ECO's layout and write their results under the release's folder.
# The spare check takes the spares that flow/spares_used.csv lists, and the clock rule spacing
# check the nets that differ from the base's routed DEF.
ZERO_OWN_CHECKS := read_zero_bench read_zero_equivalence check_spares ndr_spacing scan_sim check_clock_tree check_bus_layers \
  check_views check_stations check_pins vt_classes slvt xcheck
ZERO_OWN_CHECK_VARS = $(ZERO_VIEW_VARS) \
  NDR_SPACING_DEF=$(ZERO_ROUTE)/msr_final.def NDR_SPACING_BASE_DEF=$(MSR_ROOT)/build/route/msr_final.def \
  NDR_SPACING_DIR=$(ZERO_DIR)/ndr_spacing \
  SPARES_DIR=$(ZERO_DIR)/spares SPARES_USED=$(MSR_ROOT)/flow/spares_used.csv \
  SCAN_NETLIST=$(ZERO_RESULTS)/6_final.v SCAN_DIR=$(ZERO_DIR)/scan BUS_LAYERS_DIR=$(ZERO_DIR)/bus_layers \
  STATIONS_DIR=$(ZERO_DIR)/stations VT_DIR=$(ZERO_DIR)/vt_classes \
  SLVT_INPUTS="$(ZERO_SYNTHESIZED_NETLIST) $(ZERO_ROUTE)/msr_final.def" \
  XCHECK_RTL="$(ZERO_RTL)" XCHECK_NETLIST=$(ZERO_SYNTHESIZED_NETLIST) XCHECK_DIR=$(ZERO_DIR)/xcheck

.PHONY: read_zero_own_checks

read_zero_own_checks:
	@rm -f $(ZERO_DIR)/own_checks.failed
	@for check in $(ZERO_OWN_CHECKS); do echo "== $$check of release 1.6"; \
	  $(MAKE) --no-print-directory $$check $(ZERO_OWN_CHECK_VARS) || echo $$check >> $(ZERO_DIR)/own_checks.failed; done
	@test ! -s $(ZERO_DIR)/own_checks.failed || { echo "failed: $$(cat $(ZERO_DIR)/own_checks.failed)"; exit 1; }

# Hand-off views of release 1.6
# make views writes those of the ECO's layout beside the base's, in the release's own folder,
# by the same rules.
ZERO_VIEW_VARS = ROUTE_DIR=$(ZERO_ROUTE) VIEWS_RESULTS=$(ZERO_RESULTS) VIEWS_DIR=$(ZERO_DIR)/views ZERO_VIEWS_INNER=1

.PHONY: read_zero_views

ifndef ZERO_VIEWS_INNER
views: read_zero_views
endif

read_zero_views: $(ZERO_ROUTE)/msr_final.gds
	$(MAKE) --no-print-directory views $(ZERO_VIEW_VARS)

# Picture of the change
# The rerouted nets over the cells around them, with the used spares in yellow and the cluster's
# free spares in grey, from the base's and the ECO's routed DEF.
.PHONY: read_zero_picture

read_zero_picture: $(MSR_ROOT)/doc/eco.png

$(MSR_ROOT)/doc/eco.png: $(ROUTE_DIR)/msr_final.def $(ZERO_ROUTE)/msr_final.def $(MSR_ROOT)/flow/spares_used.csv \
  $(MSR_ROOT)/scripts/eco_picture.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(MSR_ROOT)/scripts/eco_picture.py $(ROUTE_DIR)/msr_final.def \
	  $(ZERO_ROUTE)/msr_final.def $(MSR_ROOT)/flow/spares_used.csv $@ 900 $(PLACE_LEFS)
