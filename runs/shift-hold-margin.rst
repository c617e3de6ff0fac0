Shift-mode hold margin (shift-hold-40)
======================================

The first whole sign-off run (run record "First whole sign-off run") found three endpoints that
miss hold in mode shift, all behind the scan input ports, the worst by 8.4 ps at the fast
corner::

    fail hold/shift/FF: -0.008443 ns (at least 0), scan_in[14] to u_counters[1].u_core.g_counter[0].value[30]$_SDFF_PP0_/SI; 3 of 25125 endpoints miss

The flow repairs shift-mode hold once, after the clock tree and on placement estimates, with the
15 ps margin of the functional repair. We tried a margin of 40 ps for that repair alone, since
shift paths have 10 ns for setup. Every scan hop then asked for 40 ps and the repair could not
give it::

    0     |       0 |       0 |  ...  | -176.211 | -8150.950 | u_parent_rx.write_entry\[29\]$_DFF_P_/D
    final |       1 |   13374 |  ...  |   -9.550 |   -19.944 | u_parent_rx.write_tag\[1\]$_DFF_P_/D

======================== =========== ===============
Figure                   margin 15   margin 40
======================== =========== ===============
Shift hold buffers       628         13,374
Worst shift hold after   +15.0 ps    -9.6 ps
Cell area added          0.4%        6.3%
======================== =========== ===============

The margin went back to 15 ps. The three misses need hold buffers on the scan input paths alone,
which is work for an ECO stage on the routed database, and they stand as an open item.
