# Tool commands and options, included by the top Makefile

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

# Lint of the RTL, with the models of the kit's cells and macros taken as given
LINT = gatesyn lint --rules chip --portable --top msr \
  --ours tb/models/ICGx1_ASAP7_75t_R.v --ours tb/models/fakeram7_256x32.v --ours tb/models/fakeregfile_64x64.v

# Testbench runs of design.json in the simulator
BENCH = python3 tools/bench.py --threads $(THREADS)

# The same runs with the assertion checker bound, for tests/assertions.mk
ASSERTION_SIMULATE = poppy sim --timescale 1ns/1ps --top msr_tb --threads $(THREADS) --build-threads $(THREADS) \
  --cache $(ASSERTION_CACHE) $(addprefix -v ,$(ASSERTION_MODELS))

# Router, for the floorplan and placement of flow/flow.mk
OPENROAD_EXE := $(shell command -v laypnr)

# Equivalence check: reference without the scan outputs, job file, run
# The Liberty is what tools/synth.tcl reads.
ASAP7_LIBERTY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBERTY = $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIBERTY_DIR)/fakeram7_256x32.lib $(ASAP7_LIBERTY_DIR)/fakeregfile_64x64.lib
EQUIVALENCE_REFERENCE = gatesyn ref --top msr --threads $(THREADS) --remove-port scan_out \
  $(addprefix --lib ,$(EQUIVALENCE_LIBERTY))
EQUIVALENCE_JOB = tclsh tools/equivalence_job.tcl
EQUIVALENCE_RUN = eqcheck --config job.yaml
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)

# Bus layers, set by the router's per-net command before global placement, and again before
# global routing (from flow/global_route_setup.tcl) for the buffers and inverters that repair
# added since
export PRE_GLOBAL_PLACE_TCL = $(CURDIR)/tools/bus_layers.tcl

# Clock tree options of the router
# Its own choice (RVT buffers, leaves at 37.5 ps) gave 9 levels and 438 ps of insertion at the
# slow corner. SLVT buffers and leaves at 55 ps gave 325 ps. The skew bound leaves 20 ps of the
# 80 ps limit to routing.
export CTS_ARGS = -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
  BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -max_skew 60 -max_slew 55

# Lines of the router's logs that carry no finding (file reads, its header and two notes), and
# the warning on Liberty groups that every timing run of the views prints
ROUTER_LOG_NOISE = ^read \|^generated-by\|ORD-0030\|LPN-0068
ROUTER_KNOWN_WARNINGS = STA-1122

# Synthesis log line with the cell count and the estimated slack
SYNTHESIS_SUMMARY = FLOW-040
