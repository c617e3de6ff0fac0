Release run of 1.6
==================

``make signoff SIGNOFF_BARS=--release THREADS=8 SIGNOFF_LEVEL_THREADS=4`` ran on a clean clone of
commit 8b6cc1a with an empty ``HOME``. It rebuilt the base layout (routed DEF MD5 63cb4d03) and
the ECO of releases 1.5 and 1.6 (routed DEF MD5 6831cd78), both the same byte for byte as the
builds of the working tree, ran sign-off of the four levels side by side, and then every own check
of both layouts. It took 1 hour 55 minutes (6,920 s, 06:19 to 08:15 UTC). The levels ended::

    SIGNOFF PASS msr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL msr_fast (not signed off): 28 passed; failed: record; ...
    SIGNOFF FAIL msr_eco (not signed off): 29 passed; failed: record; ...
    SIGNOFF FAIL msr_fast_eco (not signed off): 29 passed; failed: record; ...

Each failure was the record alone::

    msr_fast      fail max_delays_ns: 20.545, recorded as 17.727 (within 0.355)
    msr_eco       fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
                  bench_reset_write_new_points, bench_reset_write_old_points
    msr_fast_eco  both of the above

The first follows from the bound from ``hresetn`` to the AHB-Lite outputs, which in the grade's
workload mode is now one ``hclk`` period of 1.818 ns plus the input delay. The second comes from
the FIGURE lines of the new sweep in the run ``fabric_reset``. Every other check passed at every
level, and so did every own check of both layouts (17 of the base and 13 of release 1.6, among
them the patched bench, the equivalence checker on the ECO netlist, the spare check with the used
list, the clock rule spacing of the 48 nets, scan shift and the clock tree). The clock tree check
gives the same figures on both layouts, 263.3 to 324.5 ps of insertion and 61.2 ps of skew at SS.

We renewed the record with ``signoff run --record`` on the same layouts in the working tree:
``--only exceptions`` for ``msr_fast`` (20.545 ns), ``--only bench,power`` for ``msr_eco`` and
``--only exceptions,bench,power`` for ``msr_fast_eco``, power because the ECO levels' power had
moved by 1.9%, within the record's 2%. Each of these checks passed. Commits cfe412b (``msr_fast``,
``msr_eco``) and d73b31d (``msr_fast_eco``) hold the renewed rows. On the release run's
clone, moved to cfe412b with its build kept, ``signoff run --release`` then ran alone at two
levels, six threads each, each with its own ``--out``::

    SIGNOFF PASS msr_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS msr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

(3,410 s and 3,231 s).

Release run of commit 44988e7
-----------------------------

With the renewed record in the tree, the same command ran again on a clean clone of commit
44988e7 with an empty ``HOME`` and an empty build folder, on the same machine. The two layouts
were ready 9 minutes after the start (routed DEF MD5 63cb4d03 and 6831cd78, the same byte for
byte), and sign-off of the four levels ran side by side, four threads each, from 10:34 UTC,
followed by every own check of both layouts. The whole run took 2 hours 9 minutes (7,744 s, 10:25
to 12:34 UTC). It ended::

    SIGNOFF PASS msr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS msr_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS msr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS msr_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    every own check passed

=================== ==================================================== ==========
Level               Verdict                                              Sign-off
=================== ==================================================== ==========
``msr``             SIGNOFF PASS, 29 passed, record 21 of 21, goals 7    1 h 09 min
``msr_fast``        SIGNOFF PASS, 29 passed, record 21 of 21, goals 7    1 h 18 min
``msr_eco``         SIGNOFF PASS, 30 passed, record 23 of 23, goals 12   1 h 33 min
``msr_fast_eco``    SIGNOFF PASS, 30 passed, record 23 of 23, goals 12   1 h 50 min
=================== ==================================================== ==========

The frozen check passed 5 of 5 at both ECO levels (329 s and 350 s), and the spare check of the
ECO counts ``ahb_slave: 10 spare cells and 16 used`` and ``parent_rx: 20 spare cells and 6
used``. Every figure of the table below came out the same as in the run of 8b6cc1a, to the last
digit of the reports (setup 0.117321 and 0.026321 ns at the ECO levels, hold 0.008165 ns, power
86.02712 and 94.35465 mW). This run, not the one of 8b6cc1a, is the release run of 1.6.

Figures
-------

========================================= ================ ================
Figure                                    Base             Release 1.6
========================================= ================ ================
setup at 1.0 GHz (``msr``, ``msr_eco``)   +118.4 ps        +117.3 ps
setup at 1.1 GHz (grade)                  +27.4 ps         +26.3 ps
hold, both levels (FF)                    +8.8 ps          +8.2 ps
power at 1.0 GHz / 1.1 GHz                87.67 / 96.14 mW 86.03 / 94.35 mW
drop VDD at 1.0 GHz / 1.1 GHz             1.27% / 1.40%    1.24% / 1.36%
drop VSS at 1.0 GHz / 1.1 GHz             0.83% / 0.91%    0.80% / 0.88%
routed wire                               636,314 um       637,142 um
mutants, all / control                    100% / 95%       100% / 95%
coverage, lines / branches                99.8% / 99.4%    98.7% / 98.4%
frozen, at both ECO levels                none             5 of 5
nets rerouted                             none             48 (at most 48)
========================================= ================ ================

The worst setup and hold paths at both layouts run from ``parent_in_data`` to
``u_parent_rx.ready_q``. The six spares of the parent receiver's cluster and their nets lie near
that logic, and the paths lose 1.1 ps of setup and 0.7 ps of hold in the ECO. The draw of mutants at the ECO levels is the one
that had survivor 13 on b2b6fa5 (run record "Mutants of release 1.6"); with ``egress_ring`` at
the end of ``backpressure`` all 30 are caught.

Power of the ECO levels against the base
----------------------------------------

The ECO levels' power is 1.64 mW (1.0 GHz) and 1.79 mW (1.1 GHz) below the base's. Power is
the average over the whole workload run (``test=workload``), and at the ECO levels that run is
the patched testbench's on the patched RTL, whose 68 bus accesses of the run (12 table writes,
56 counter reads at the end) each take two more ``hclk`` cycles. The probe
``tests/cases/end_time_probe.sv`` prints the time at which a run ends::

    python3 tools/bench.py --threads 2 --add tests/cases/end_time_probe.sv \
        --only "+test=workload" build/run_length_base
    python3 tools/bench.py --threads 2 --add tests/cases/end_time_probe.sv \
        --design build/read_zero/source/design.json --only "+test=workload" build/run_length_eco

and, for the grade, the same with a copy of each design file whose main clock period is 0.909
ns. The ECO level's end times equal the last figure of sign-off's own activity run
(``SIGNOFF reset ... 4003.443`` and ``... 3643.867``).

.. list-table::
   :header-rows: 1

   * - Clock rate (power base / ECO)
     - Base run ends
     - ECO run ends
     - Base energy
     - ECO energy
     - Extra energy over extra time
   * - 1.0 GHz (87.67 / 86.03 mW)
     - 3,730.627 ns
     - 4,003.443 ns
     - 327.05 nJ
     - 344.40 nJ
     - 17.35 nJ / 272.8 ns = 63.6 mW
   * - 1.1 GHz (96.14 / 94.35 mW)
     - 3,395.803 ns
     - 3,643.867 ns
     - 326.49 nJ
     - 343.82 nJ
     - 17.33 nJ / 248.1 ns = 69.8 mW

The energy is power times run length, from the record's power figures. The runs carry the same
traffic; the ECO's run is longer by 68 times two ``hclk`` cycles (272 ns and 247 ns) and a
fraction of a cycle, spent in bus waits with no events. That stretch costs 63.6 mW and 69.8 mW
on average, in the ratio of the two clock rates (1.10), so the lower average is the longer run
and not a saving of the layout. The power of the block with no traffic was not measured on
its own.

Not run
-------

Sign-off's DRC ran on 71 of the die's 352 windows, in both release runs. The review's own
exhaustive checks of 1.5 are not kept. The power of the block with no traffic was not measured.
CI passed on a clean clone of 8b6cc1a in 966 s, beside the record runs (see Building in the
README); the commits after it change documents, run records, the sign-off record and the bench
runner's probe option.
