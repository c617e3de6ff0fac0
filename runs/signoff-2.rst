Second whole sign-off run
=========================

The same routed layout as the first whole run (``make gds`` again at commit 2b1b5ac gave the
same flow report, 39.89 ps of setup slack), judged after the crossings had been listed and the
two remaining misses had been entered as open items::

    signoff run signoff/msr.toml -j 8 --record

It took 25 minutes and wrote the same figures to ``runs/signoff.csv`` as the first::

    PASS  crossings    8 of 8 items passed
    OPEN  slack        37 of 39 items passed
            fail hold/shift/TT: -0.000586 ns (at least 0), scan_in[14] to u_counters[1].u_core.g_counter[0].value[30]$_SDFF_PP0_/SI
            fail hold/shift/FF: -0.008443 ns (at least 0), scan_in[14] to u_counters[1].u_core.g_counter[0].value[30]$_SDFF_PP0_/SI
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 5.2897 % (at most 2), 37 mV at u_parent_tx.u_buffer.u_ram (6.34, 39.84)
            fail drop/VSS: 3.3836 % (at most 2), 23.7 mV at u_parent_tx.u_buffer.u_ram (6.34, 39.84)
    SIGNOFF OPEN msr (not signed off): 26 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, drc, lvs, corners, parasitics,
clocks, electrical, sdc, constrained, exceptions and goals. The crossings check takes the path
from ``hresetn`` through the fabric reset synchronizer's first flop to the AHB outputs on its
written reason, without verifying it. The main figures are those of the first whole run.
