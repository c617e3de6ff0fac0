Release run of 1.0 and 1.1
==========================

``make signoff`` from a clean checkout of commit e263b70, with ``build/`` an empty folder, an empty
``HOME`` and eight threads, took 65 minutes. It synthesized and rebuilt release 1.0 to GDS, made
the ECO of release 1.1 on that routed database and its GDS, synthesized the patched copy as the
reference, and then ran both sign-off configurations with ``--record`` and every own check of
each. It ended::

    SIGNOFF PASS msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msr_parity: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS for releases 1.0 and 1.1, and every own check passed

The record of 1.0 came out equal to the committed one, line for line, so the layout of 1.0 is
the released one. ``signoff run signoff/msr_parity.toml --release`` on that build then gave
``SIGNOFF PASS msr_parity: 30 passed`` with ``record 21 of 21``, and ``signoff run
signoff/msr.toml --release`` gave ``SIGNOFF PASS msr: 29 passed``, also with ``record 21 of 21``.
CI (``.ci/run``) passed on a clean clone of e263b70 in 16 minutes 44 seconds, beside the release
run, and on one of 8c4839e in 15 minutes 54 seconds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.1
   * - Setup, SS, functional mode
     - +37.1 ps
     - +14.8 ps
   * - Hold, FF (both modes), TT, SS
     - +12.4, +22.8, +30.8 ps
     - +12.5, +23.8, +32.1 ps
   * - Static IR drop, VDD and VSS
     - 1.63%, 1.06%
     - 1.63%, 1.06%
   * - Main clock insertion (SS) and skew (SS, TT, FF), own check
     - 306.9 ps; 64.2, 49.0, 44.7 ps
     - 307.2 ps; 64.4, 49.1, 44.8 ps
   * - Cells synthesized, placed and routed
     - 49,617, 59,349
     - 49,545 (patched copy, reference only), 59,554
   * - Cells added, removed, moved, resized; nets rerouted
     -
     - 373, 168, 0, 23; 1,446
   * - Mutants (first draw), coverage of lines and branches
     - 30 of 30, 20 of 20; 99.8%, 99.4%
     - 30 of 30, 20 of 20; 99.8%, 99.4%
   * - Power at TT, estimate
     - 127.9 mW
     - 127.9 mW
   * - SLVT share, routed
     - 4.5%
     - 4.9%
   * - Buses on their pair
     - 87.9% to 99.8%
     - 87.9% to 99.8%
   * - DRC in the sampled windows, LVS
     - 0, pass
     - 0, pass

The own checks of 1.1 were the scan shift on the ECO netlist (16 chains, 13,053 flops, longest
816), clock insertion and skew, bus layers, SLVT, the four-state check on the patched RTL and
the ECO netlist, clock gates on the patched RTL and both netlists, the hold report (2,910 hold
buffers named as such, four of 1.0's having been swept with the logic they served), the
equivalence of the ECO netlist with the patched RTL (equivalent), the twelve runs and the
directed drop run of the patched bench, the views of 1.1 and their checks (abstract equal to the
DEF, Liberty within 2 ps of the database at 13 ports and three corners), and the comparison of
1.1's pins and abstract with 1.0's (1,359 of 1,359 pins equal, die and 1,694 rows equal,
abstract equal). 1.0 also had its routed netlist proved equal to its RTL.

Not run: the sign-off's DRC deck covers 71 of the die's 352 windows, as for 1.0.
