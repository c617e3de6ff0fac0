# Cormorant-MSR release 1.1, the parity ECO on the routed database of 1.0
include = "signoff/msr.limits.toml"
design = "build/parity/source/design.json"
patience = 3

[files]
synth = "build/parity/synth/msr.v"
def = "build/parity/route/msr_final.def"
gds = "build/parity/route/msr_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msr_shift.sdc"]

# our own model, from the LEF's pins; the kit's has other ports
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"

# scan is stitched in layout; in capture the enable is low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched by placement"

# hresetn is the AHB-Lite bus reset, released by the master after a rising hclk edge, so its
# release has the specification's AHB-Lite input budget
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]

# First in order, so that it takes this one path of hresetn before the general reset entry.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_fabric_reset.early_port_enable"]
reason = "the first flop of the fabric reset synchronizer also holds ahb_hreadyout high and ahb_hresp OKAY while hresetn is low; the AHB-Lite master releases hresetn after a rising hclk edge, and the functional constraints time that release against hclk with the AHB input budget (recovery and removal at this flop), so the hold ends at the first edge after the release, where an access can already be captured"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "outside reset pins, asserted asynchronously and released through the reset synchronizers"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where scan chain 15 passes from clk flops to hclk flops"

[[allow]]
what = "unread_input"
names = ["ahb_hprot", "ahb_hburst", "ahb_hmastlock", "ahb_htrans"]
reason = "AHB-Lite inputs that this slave does not need: protection, burst kind, lock, and htrans[0], which only tells SEQ from NONSEQ"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.read_acknowledge", "u_ahb_slave.read_request", "u_ahb_slave.write_acknowledge", "u_ahb_slave.write_request"]
reason = "request and acknowledge of the table write and counter read handshakes, each through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_fabric_reset.reset", "u_main_reset.reset"]
reason = "each domain's synchronous reset, taken into the other domain through two flops to clear its end of the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_entry", "u_ahb_slave.held_index"]
to = ["u_parent_rx.write_entry", "u_parent_rx.write_tag", "u_ahb_slave.counter_select", "u_ahb_slave.slice_select_q"]
reason = "entry and index held stable by the hclk side from request to acknowledge; the clk side loads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.collector_data"]
to = ["u_ahb_slave.read_data_q"]
reason = "counter value held by the clk side from acknowledge until the request falls; the hclk side loads it only after its synchronized acknowledge"

# directed run of the parity drop, beside the twelve runs of design.json
[[extra_bench]]
top = "msr_tb"
files = ["build/parity/source/tb/msr_model.sv", "build/parity/source/tb/msr_tb.sv"]
plusargs = ["+test=parity_drop"]

# Targets of the ECO, derived in the document of release 1.1, section Targets
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 168

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 64

[[goal]]
figure = "nets_rerouted"
max = 1640

[frozen]
start = "build/route/msr_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
# The gates that the ECO stage sweeps once their loads are gone: each ingress queue's old parity
# tree and the inputs of the parent receive counters, with the hold buffers on them. The stage's
# log lists them (ECO: removed).
except = [
  "u_lane[0].u_ingress[0]._090_", "u_lane[0].u_ingress[0]._091_", "u_lane[0].u_ingress[0]._092_",
  "u_lane[0].u_ingress[0]._093_", "u_lane[0].u_ingress[0]._094_", "u_lane[0].u_ingress[0]._095_",
  "u_lane[0].u_ingress[0]._096_", "u_lane[0].u_ingress[0]._097_", "u_lane[0].u_ingress[0]._098_",
  "u_lane[0].u_ingress[1]._093_", "u_lane[0].u_ingress[1]._094_", "u_lane[0].u_ingress[1]._095_",
  "u_lane[0].u_ingress[1]._096_", "u_lane[0].u_ingress[1]._097_", "u_lane[0].u_ingress[1]._098_",
  "u_lane[0].u_ingress[1]._099_", "u_lane[0].u_ingress[1]._100_", "u_lane[0].u_ingress[1]._101_",
  "u_lane[0].u_ingress[2]._085_", "u_lane[0].u_ingress[2]._086_", "u_lane[0].u_ingress[2]._087_",
  "u_lane[0].u_ingress[2]._088_", "u_lane[0].u_ingress[2]._089_", "u_lane[0].u_ingress[2]._090_",
  "u_lane[0].u_ingress[2]._091_", "u_lane[0].u_ingress[2]._092_", "u_lane[0].u_ingress[2]._093_",
  "u_lane[0].u_ingress[3]._085_", "u_lane[0].u_ingress[3]._086_", "u_lane[0].u_ingress[3]._087_",
  "u_lane[0].u_ingress[3]._088_", "u_lane[0].u_ingress[3]._089_", "u_lane[0].u_ingress[3]._090_",
  "u_lane[0].u_ingress[3]._091_", "u_lane[0].u_ingress[3]._092_", "u_lane[0].u_ingress[3]._093_",
  "u_lane[1].u_ingress[0]._087_", "u_lane[1].u_ingress[0]._088_", "u_lane[1].u_ingress[0]._089_",
  "u_lane[1].u_ingress[0]._090_", "u_lane[1].u_ingress[0]._091_", "u_lane[1].u_ingress[0]._092_",
  "u_lane[1].u_ingress[0]._093_", "u_lane[1].u_ingress[0]._094_", "u_lane[1].u_ingress[0]._095_",
  "u_lane[1].u_ingress[1]._091_", "u_lane[1].u_ingress[1]._092_", "u_lane[1].u_ingress[1]._093_",
  "u_lane[1].u_ingress[1]._094_", "u_lane[1].u_ingress[1]._095_", "u_lane[1].u_ingress[1]._096_",
  "u_lane[1].u_ingress[1]._097_", "u_lane[1].u_ingress[1]._098_", "u_lane[1].u_ingress[2]._085_",
  "u_lane[1].u_ingress[2]._086_", "u_lane[1].u_ingress[2]._087_", "u_lane[1].u_ingress[2]._088_",
  "u_lane[1].u_ingress[2]._089_", "u_lane[1].u_ingress[2]._090_", "u_lane[1].u_ingress[2]._091_",
  "u_lane[1].u_ingress[2]._092_", "u_lane[1].u_ingress[3]._087_", "u_lane[1].u_ingress[3]._088_",
  "u_lane[1].u_ingress[3]._089_", "u_lane[1].u_ingress[3]._090_", "u_lane[1].u_ingress[3]._091_",
  "u_lane[1].u_ingress[3]._092_", "u_lane[1].u_ingress[3]._093_", "u_lane[1].u_ingress[3]._094_",
  "u_lane[1].u_ingress[3]._095_", "u_lane[2].u_ingress[0]._087_", "u_lane[2].u_ingress[0]._088_",
  "u_lane[2].u_ingress[0]._089_", "u_lane[2].u_ingress[0]._090_", "u_lane[2].u_ingress[0]._091_",
  "u_lane[2].u_ingress[0]._092_", "u_lane[2].u_ingress[0]._093_", "u_lane[2].u_ingress[0]._094_",
  "u_lane[2].u_ingress[1]._091_", "u_lane[2].u_ingress[1]._092_", "u_lane[2].u_ingress[1]._093_",
  "u_lane[2].u_ingress[1]._094_", "u_lane[2].u_ingress[1]._095_", "u_lane[2].u_ingress[1]._096_",
  "u_lane[2].u_ingress[1]._097_", "u_lane[2].u_ingress[1]._098_", "u_lane[2].u_ingress[1]._099_",
  "u_lane[2].u_ingress[2]._085_", "u_lane[2].u_ingress[2]._086_", "u_lane[2].u_ingress[2]._087_",
  "u_lane[2].u_ingress[2]._088_", "u_lane[2].u_ingress[2]._089_", "u_lane[2].u_ingress[2]._090_",
  "u_lane[2].u_ingress[2]._091_", "u_lane[2].u_ingress[2]._092_", "u_lane[2].u_ingress[2]._093_",
  "u_lane[2].u_ingress[3]._086_", "u_lane[2].u_ingress[3]._087_", "u_lane[2].u_ingress[3]._088_",
  "u_lane[2].u_ingress[3]._089_", "u_lane[2].u_ingress[3]._090_", "u_lane[2].u_ingress[3]._091_",
  "u_lane[2].u_ingress[3]._092_", "u_lane[2].u_ingress[3]._093_", "u_lane[2].u_ingress[3]._094_",
  "u_lane[2].u_ingress[3]._095_", "u_lane[3].u_ingress[0]._090_", "u_lane[3].u_ingress[0]._091_",
  "u_lane[3].u_ingress[0]._092_", "u_lane[3].u_ingress[0]._093_", "u_lane[3].u_ingress[0]._094_",
  "u_lane[3].u_ingress[0]._095_", "u_lane[3].u_ingress[0]._096_", "u_lane[3].u_ingress[0]._097_",
  "u_lane[3].u_ingress[0]._098_", "u_lane[3].u_ingress[0]._099_", "u_lane[3].u_ingress[1]._091_",
  "u_lane[3].u_ingress[1]._092_", "u_lane[3].u_ingress[1]._093_", "u_lane[3].u_ingress[1]._094_",
  "u_lane[3].u_ingress[1]._095_", "u_lane[3].u_ingress[1]._096_", "u_lane[3].u_ingress[1]._097_",
  "u_lane[3].u_ingress[1]._098_", "u_lane[3].u_ingress[1]._099_", "u_lane[3].u_ingress[2]._082_",
  "u_lane[3].u_ingress[2]._083_", "u_lane[3].u_ingress[2]._084_", "u_lane[3].u_ingress[2]._085_",
  "u_lane[3].u_ingress[2]._086_", "u_lane[3].u_ingress[2]._087_", "u_lane[3].u_ingress[2]._088_",
  "u_lane[3].u_ingress[2]._089_", "u_lane[3].u_ingress[2]._090_", "u_lane[3].u_ingress[2]._091_",
  "u_lane[3].u_ingress[3]._056_", "u_lane[3].u_ingress[3]._057_", "u_lane[3].u_ingress[3]._058_",
  "u_lane[3].u_ingress[3]._059_", "u_lane[3].u_ingress[3]._060_", "u_lane[3].u_ingress[3]._061_",
  "u_lane[3].u_ingress[3]._062_", "u_lane[3].u_ingress[3]._063_", "u_lane[3].u_ingress[3]._095_",
  "u_parent_rx._0646_", "u_parent_rx._0648_", "u_parent_rx._0649_", "u_parent_rx._0650_",
  "u_parent_rx._0651_", "u_parent_rx._0652_", "u_parent_rx._0653_", "u_parent_rx._0654_",
  "u_parent_rx._0655_", "u_parent_rx._0656_", "u_parent_rx._0657_", "u_parent_rx._0658_",
  "u_parent_rx._0659_", "u_parent_rx._0660_", "u_parent_rx._0661_", "u_parent_rx._0662_",
  "u_parent_rx._0663_", "u_parent_rx._0664_", "u_parent_rx._0665_", "u_parent_rx._0666_",
  "hold10611", "hold8741", "hold8819", "hold8831"
]
reason = "release 1.1 is an ECO on the routed database of 1.0: new gates in free sites, the old parity inputs of the counter flops swept, and no released cell moved"
