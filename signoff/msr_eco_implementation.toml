# Cormorant-MSR release 1.6: the implementation side that both ECO levels share, msr_eco at the
# specification's 1.0 GHz limits and msr_fast_eco at the speed grade's 1.1 GHz. The layout is the
# metal-only ECO of releases 1.5 and 1.6 on the routed database of the base, and the logic checks
# take the patched RTL.

[files]
synth = "build/read_zero/synth/msr.v"
def = "build/read_zero/route/msr_final.def"
gds = "build/read_zero/route/msr_final.gds"

# Metal-only: the base's cells stay in their places, with their fill, and so do the pins, the
# outline and the clock tree. Only spares are connected and their nets routed.
[frozen]
start = "build/route/msr_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]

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
files = ["build/read_zero/source/tb/msr_model.sv", "build/read_zero/source/tb/msr_tb.sv"]
plusargs = ["+test=parity_drop"]

# Targets of the ECO: no cell added, removed, resized or moved, and no net rerouted beyond the
# 48 whose pins the changes move: in 1.5 eight new nets, eleven decode and port nets that the
# spares tap and the cluster's TIELO, and in 1.6 fourteen new nets, thirteen more state, reset,
# decode and next-state nets of the slave that the spares tap, and the parent receiver cluster's
# TIELO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 48
