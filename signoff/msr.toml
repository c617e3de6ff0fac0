# Cormorant-MSR, flat block: implementation side of the sign-off configuration
include = "signoff/msr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/msr.v"
def = "build/route/msr_final.def"
gds = "build/route/msr_final.gds"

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
