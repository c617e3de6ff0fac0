Third whole sign-off run (signoff-3, route-tree)
================================================

The layout route-tree, built by ``make gds`` at eight threads from the scripts of commit 4ef096d
(new power grid, bus pairs through inverters and again before global routing, the clock tree
hook with the delayed fabric clock, SRAM taps one level up and the chains along the tree, and the
hold ECO in shift), judged before the open items were taken out of ``signoff/pending``::

    signoff run signoff/msr.toml -j 12 --record --out build/signoff_tree

It took 27 minutes. Every check passed on the design. The two that failed did so only because
their rows in ``signoff/pending`` no longer had anything to hold open::

    FAIL  slack        42 of 44 items passed, 365 s
            fail pending/hold/shift/FF: nothing fails under the pending row msr:slack:hold/shift/FF: remove the row
            fail pending/hold/shift/TT: nothing fails under the pending row msr:slack:hold/shift/TT: remove the row
    FAIL  ir           2 of 4 items passed, 1086 s
            fail pending/drop/VDD: nothing fails under the pending row msr:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row msr:ir:drop/VSS: remove the row
    SIGNOFF FAIL msr (not signed off): 26 passed; failed: ir, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows were removed (commit e1baab5), and ``make signoff`` from a clean checkout followed
(run record "Release run").

============================== ================ ================
Figure                         signoff-2        signoff-3
============================== ================ ================
Setup, func, SS                +45.4 ps         +37.1 ps
Hold, func, FF                 +9.5 ps          +12.4 ps
Hold, shift, FF                -8.4 ps          +12.4 ps
Hold, shift, TT                -0.6 ps          +23.8 ps
IR drop, VDD / VSS             5.29% / 3.38%    1.63% / 1.06%
Clock latency (sign-off)       290 ps           321 ps
Clock skew (sign-off)          34 ps            41 ps
Cells placed and routed        64,732           59,349
Utilization                    52.0%            50.3%
Power (estimate)               128 mW           128 mW
============================== ================ ================

The project's own checks on the same layout all passed: scan shift on the ECO's netlist (16
chains, 14,083 checks), clock insertion 306.9 ps and skew 64.2 ps at SS, every bus at 87.9% to
99.8% on its pair, SLVT share, four states after reset, clock gates on the RTL and both
netlists, the views and their checks, and the hold report (2,914 hold buffers).
