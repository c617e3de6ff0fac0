First whole sign-off run
========================

The routed layout of commit 4c984a8 (``make gds``) was judged by the whole sign-off run::

    signoff run signoff/msr.toml -j 8 --record

It took 25 minutes. 25 checks passed, crossings, ir and slack failed, and six were not
applicable (frozen, antenna, rebuilt, levels, faults and record, the last because the run wrote
``runs/signoff.csv`` itself)::

    FAIL  crossings    1 of 3 items passed, 181 s
    FAIL  slack        37 of 39 items passed, 494 s
            fail hold/shift/TT: -0.000586 ns (at least 0), scan_in[14] to u_counters[1].u_core.g_counter[0].value[30]$_SDFF_PP0_/SI; 1 of 25125 endpoints miss
            fail hold/shift/FF: -0.008443 ns (at least 0), scan_in[14] to u_counters[1].u_core.g_counter[0].value[30]$_SDFF_PP0_/SI; 3 of 25125 endpoints miss
    FAIL  ir           0 of 2 items passed, 1316 s
            fail drop/VDD: 5.2897 % (at most 2), 37 mV at u_parent_tx.u_buffer.u_ram (6.34, 39.84)
            fail drop/VSS: 3.3836 % (at most 2), 23.7 mV at u_parent_tx.u_buffer.u_ram (6.34, 39.84)
    PASS  drc          3 of 3 items passed, 1185 s
    PASS  lvs          7 of 7 items passed, 209 s
    PASS  gatesim      24 of 24 items passed, 1164 s
    SIGNOFF FAIL msr (not signed off): 25 passed; failed: crossings, ir, slack

Main figures
------------

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Setup slack, func, SS           +45.4 ps
Hold slack, func, FF            +9.5 ps
Hold slack, shift, FF           -8.4 ps (3 endpoints behind ``scan_in``)
Clock latency, clk, SS          290.4 ps
Clock skew                      34.4 ps
Clock slew at registers, TT     38.2 ps
Router violations, DRC          0, 0 (33,284 markers of stock rules)
Static IR drop, VDD / VSS       5.29% / 3.38% (at the parent transmit buffer)
Cells placed, cell area         64,732, 10,404 um2
Utilization                     52.0% (core 309.96 x 103.14 um)
Power on the workload           128.1 mW (macros 112.2 mW, an estimate)
Mutants                         100% of 30, 100% of 20 in control logic
Coverage                        99.8% of lines, 99.4% of branches
=============================== ==========================================

Causes and what followed
------------------------

**crossings.** No [[crossing]] entry was listed yet, so the 107 crossings of the two handshakes,
their held data and the reset copies were unlisted. The first flop of the fabric reset
synchronizer also holds the AHB outputs during reset, which the reset scheme does not allow. That
flop must end the hold at the first edge after the release (case C2 of the design review), and
using the synchronizer's output instead made the first access after reset fail in the
fabric reset run (answered OKAY without a wait state), so the RTL stays and the path is listed
with its reason. With the entries in place, ``--only crossings`` passed 8 of 8 items on the same
layout.

**slack.** Shift-mode hold is repaired once, after the clock tree, on placement estimates. The
three misses are on the paths from ``scan_in`` to the chain heads. Raising that repair's margin
did not serve (run record "Shift-mode hold margin"), so the misses stand as an open item for an
ECO on the routed database.

**ir.** The drop peaks at the two parent buffers, 37 mV on VDD against 12.6 mV allowed, where
the table banks see about 10 mV. The grid reaches each SRAM's M4 supply stripes only through
one-column stacks where an M9 strap crosses them, and the parent buffers, shorter than the banks
and flush with the west edge, have the fewest crossings for the highest current (4 mW each, an
estimate). It stands as an open item for the grid.
