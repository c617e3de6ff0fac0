Release run of 1.4
==================

``make signoff SIGNOFF_BARS=--release`` from a clean checkout of commit 46a728c, with ``build/``
an empty folder, an empty ``HOME`` and eight threads, took 2 hours 32 minutes. It synthesized the RTL and
built the layout to GDS in 9 minutes 21 seconds, ran sign-off of ``msr`` and of ``msr_fast`` with
``--release`` side by side on four threads each (1 hour 44 minutes and 2 hours 12 minutes), and
then every own check. It ended::

    SIGNOFF PASS msr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS msr_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    every own check passed

The checkout lay beside the working one, so sign-off's ``lock`` could read the locked set, and it
passed at both levels (3 of 3). ``record`` passed at both levels (21 of 21), so every figure lies
within the record of ``runs/signoff.csv``, and both power goals (``goals``, 7 of 7) were met. The
routed DEF (MD5 b7c7e6b4a11c5cdad406c19c40033e62) is byte for byte the one of the record run (run
record "Sign-off of release 1.4"), from which the pictures, the station tables and the figures of
the README were written.

Figures
-------

======================================= ================ ================
Figure                                  ``msr``          ``msr_fast``
======================================= ================ ================
Power (goal), mW                        87.65 (115.6)    96.12 (126.9)
Static drop, VDD                        1.27%            1.40%
Setup at SS, ps                         +116.9           +25.9
Hold, worst mode and corner, ps         +2.1             +2.1
Timed endpoints                         55,980           83,972
Cell area, um2                          10,258           10,258
Wire length, um                         636,416          636,416
======================================= ================ ================

The own checks of the same run, from the end of its log:

==================================== =====================================================================
Check                                Result
==================================== =====================================================================
``scan_sim``                         16 chains, 13,072 flops, longest 817; 14,096 checks, 0 errors
``check_clock_tree``                 insertion 324.5 / 247.8 / 211.8 ps, skew 61.2 / 46.2 / 44.9 ps (SS, TT, FF)
``check_bus_layers``                 93.7% (up copies) to 99.7% on the layer pair
``slvt``, ``vt_classes``             SLVT 1.2% synthesized, 7.0% routed; 63,895 cells at their planned thresholds
``xcheck``, ``clock_gates``          pass on the RTL and the netlists
``check_views``                      Liberty against the layout's timing at every corner, pass
``hold_report``                      5,037 hold buffers, the same count as the repair logs
``equivalence``                      routed netlist equivalent to the RTL (``scan_en`` held at 0)
``parity_drop``, ``assertions``      pass
``check_stations``                   119 of 119 stations in their planned parts
``check_pins``                       outline, pins, layers, order and shapes equal to 1.0's table
``check_global_route``               no congestion on 7 layers
``check_spares``                     607 spare cells and 96 tie cells to the plan, 62 passed
==================================== =====================================================================

What was not run
----------------

The run ran no CI. Mutants and coverage ran inside sign-off at both levels with the first draw;
the second draw (``--seed 2``) was not run again, and stands as in the record run. Sign-off's
DRC ran the deck on its sample of windows, as at every release.
