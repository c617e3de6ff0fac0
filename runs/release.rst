Release run
===========

``make signoff`` from a clean checkout of commit e1baab5, with ``build/`` an empty folder, an
empty ``HOME`` and eight threads. It synthesized, rebuilt the layout to GDS with the hold ECO
(the final DEF is byte for byte the one of route-tree), ran the whole sign-off with
``--record``, and then every own check. It took 43 minutes. The sign-off report ends::

    PASS  clocks       16 of 16 items passed, 1918 s
    PASS  sdc          21 of 21 items passed, 1920 s
    PASS  constrained  19 of 19 items passed, 1921 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the make target::

    SIGNOFF PASS and every own check passed

Figures
-------

================================ =====================================================
Figure                           Release run
================================ =====================================================
Setup, SS                        +37.1 ps (func), +4784 ps (shift)
Hold, FF                         +12.4 ps (both modes)
Hold, TT                         +22.8 ps (func), +23.8 ps (shift)
Hold, SS                         +30.8 ps (func), +40.0 ps (shift)
IR drop                          1.63% (VDD), 1.06% (VSS)
Clock latency and skew           321 ps and 41 ps (sign-off); 306.9 ps and 64.2 ps at SS
                                 with the SRAM clock pins (``make check_clock_tree``)
Cells                            49,617 synthesized, 59,349 placed and routed
Utilization                      50.3% of the core
Power (estimate)                 128 mW, 112 mW of it in the macros
Buses on their pair              87.9% (up) to 99.8% (parent dispatch)
SLVT share                       1.0% synthesized, 4.5% routed
Scan shift                       16 chains, 13,053 flops, 14,083 checks, 0 errors
Hold buffers                     2,914
================================ =====================================================

Worst paths
-----------

From sign-off's timing reports (``timing/MODE/CORNER``):

===== ====== ======= ========== ============================================================
Mode  Corner Check   Slack      Path
===== ====== ======= ========== ============================================================
func  SS     setup   +37.1 ps   ``parent_out_ready`` to ``u_parent_tx.read_pointer[6]``
func  FF     hold    +12.4 ps   ``u_lane[3].u_ingress[3].g_entry[1].stored[25]`` to
                                ``g_entry[2].stored[22]`` (scan hop)
func  TT     hold    +22.8 ps   ``child_in_data[155]`` to
                                ``u_lane[2].u_ingress[0].g_entry[1].stored[27]``
shift SS     setup   +4784 ps   lockup latch ``scan_lockup_15_0`` to ``u_ahb_slave.ready_q``
shift FF     hold    +12.4 ps   the same scan hop as in func
shift TT     hold    +23.8 ps   ``u_ahb_slave.access_index[0]`` to ``access_index[2]``
===== ====== ======= ========== ============================================================

Estimates and what was not run
------------------------------

Paths through the SRAMs rest on their typical views with twice the derate, and the macro power
on the specification's figures, so the timing at the SRAMs, the power and the IR drop are
estimates. Sign-off's DRC ran the deck on a sample of the die's windows (71 of 352).

Release bars
------------

On the same build, ``signoff run signoff/msr.toml --release -j 8`` took 28 minutes and ended::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS msr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with those that the release run wrote to
``runs/signoff.csv``, and all 21 agreed.
