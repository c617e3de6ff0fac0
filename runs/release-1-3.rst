Release run of 1.3
==================

``make signoff SIGNOFF_BARS=--release`` from a clean checkout of commit 5377110, with ``build/`` an
empty folder, an empty ``HOME`` and eight threads, took 2 hours 4 minutes (sign-off of ``msr`` 54 minutes,
of ``msr_fast`` 58 minutes, since its three modes are each audited on one thread). It synthesized the RTL, built
the layout to GDS, ran sign-off of ``msr`` and of ``msr_fast`` with ``--release``, and then every own
check. It ended::

    SIGNOFF PASS msr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS msr_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    every own check passed

The checkout lay beside the working one, where sign-off's ``lock`` can read the locked set, and
``lock`` passed at both levels (3 of 3). The routed DEF (MD5 2c04dc31b22cac708d91efca6c474b4c) is
byte for byte the one of the first release run below and of the working runs at five and eight
threads (run record Egress queue regions at 1.1 GHz), from which the station tables and the layout
pictures were written. The own checks of this run include the Vt class check and the bench runs
with the parent buffer assertions bound, which the first release run did not have.
``.ci/run`` on a clean clone of commit 8cec26a (the files of 5377110 but for documents, run
records and the sign-off record) with an empty ``HOME`` passed in 52 minutes beside sign-off runs.

First release run
-----------------

``make signoff SIGNOFF_BARS=--release`` from a clean checkout of commit ead7d13, with ``build/`` an
empty folder, an empty ``HOME`` and eight threads, took 69 minutes 7 seconds. It synthesized the RTL, built the
layout to GDS, ran sign-off of ``msr`` with ``--release`` and of ``msr_fast`` with ``--record``
(its open items fail any release bar), and then every own check. It ended::

    SIGNOFF PASS msr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN msr_fast (not signed off): 25 passed; open: power, ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    every own check passed

``lock`` is not applicable in a clone outside the project's working folder, where the locked
set cannot be read; ``signoff lock`` in the working checkout compares it.

The routed DEF of this run (MD5 2c04dc31b22cac708d91efca6c474b4c) is byte for byte the one of the working
runs at five and eight threads (run record Egress queue regions at 1.1 GHz), from which the
station tables, the layout pictures and the sign-off record (``runs/signoff.csv``) were written.
``.ci/run`` on a clean clone of commit 63cfca6 (the files of ead7d13 but for documents and run
records) with an empty ``HOME`` passed in 28 minutes 2 seconds. ``msr_fast`` was then closed by
the workload mode (run record "Power workload of the speed grade"), and the release run above
replaces this one.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.2 (release run of 63810b4)
     - 1.3
   * - Setup, SS, functional mode
     - +44.8 ps at 1.0 GHz
     - +23.1 ps at 1.1 GHz, +114.1 ps at 1.0 GHz
   * - Setup, TT and FF, at 1.1 GHz
     - \-
     - +121.6 and +174.7 ps (+212.7 and +265.7 ps at 1.0 GHz)
   * - Hold, FF (func, shift), TT, SS (functional)
     - +12.8, +10.1, +16.1, +25.9 ps
     - +8.5, +8.5, +12.4, +17.1 ps
   * - Static IR drop, VDD and VSS
     - 1.63%, 1.06%
     - 1.63%, 1.06% at 1.0 GHz; 1.79%, 1.16% at 1.1 GHz (workload mode)
   * - Power
     - 128.5 mW
     - 128.5 mW at 1.0 GHz; 141.0 mW at 1.1 GHz (workload mode, ``hclk`` at 1.824 ns)
   * - Main clock insertion (SS, TT, FF), own check
     - 300.5, 230.9, 195.7 ps
     - 305.2, 232.7, 196.2 ps
   * - Main clock skew (SS, TT, FF), own check
     - 44.3, 34.0, 32.9 ps
     - 71.9, 52.4, 43.0 ps
   * - Port registers from the mean arrival (SS, TT, FF), sign-off
     - \-
     - 25.4, 21.6, 20.9 ps (limit 45.5 at 1.1 GHz, 50 at 1.0 GHz)
   * - Cells synthesized, placed and routed
     - 49,379, 60,767
     - 50,646, 61,454
   * - Hold buffers (``make hold_report``)
     - 4,117 (input ports 2,499, SRAM inputs 712, scan hops 671)
     - 3,342 (input ports 1,935, scan hops 804, SRAM inputs 238, register to register 161,
       output ports 122, crossings 77, reset removal 5)
   * - SLVT share, synthesized and routed
     - 0.9%, 5.3%
     - 1.0%, 6.1%
   * - Buses on their pair
     - 93.2% to 99.7%
     - 93.9% to 99.8%
   * - Stations in their planned parts
     - 119 of 119 (by slice and band)
     - 119 of 119 (egress queues by half band)
   * - Global routing overflow after the repairs
     - none
     - none
   * - Liberty views against the layout's timing, 31 figures a corner
     - all pass, within 0.62 ps
     - all pass, within 2 ps at SS, TT and FF
   * - Pins against 1.0's table
     - equal (1,359 pins, 1,930 shapes)
     - equal (1,359 pins, 1,930 shapes)
   * - Scan chains
     - 16 of 817 flops
     - 16 of 817 flops, 1,698 shift cycles, 14,096 checks, no error
   * - Mutants (first draw), coverage
     - 30 of 30, 20 of 20; 99.8%, 99.4%
     - 30 of 30, 19 of 20; 99.8%, 99.4%

Hold buffers
------------

The count fell by 775. Port nets that have their placement buffer are no longer padded by the
repairs, so a port's hold delay sits on the branch that needs it and no longer on the net that all
of the port's loads share: input ports took 1,935 buffers for 3,174 ends, against 2,499 in 1.2.
SRAM inputs took 238 against 712. Scan hops grew from 671 to 804, as the chains are ordered anew
along the new tree, and their hops from a register clocked early to one clocked late need delay.

The power workload
------------------

The first release run left ``msr_fast`` open on power and drop, because the locked testbench runs
``hclk`` at twice its ``clk`` period and sign-off's power check wants no clock faster than its
constraints. The ``workload`` mode of ``msr_fast`` times the layout with ``hclk`` at 1.818 ns, and
power and drop are judged there (run record "Power workload of the speed grade"). In this run it
met every slack at SS, TT and FF, and the power check's ``period/clk`` and ``period/hclk`` passed.

Worst endpoints at 1.1 GHz (``msr_fast``), from sign-off's reports
------------------------------------------------------------------

The tables below are from the first release run's reports. This run gave the same worst setup and
hold ends and slacks on the same layout (setup +23.1 ps, hold +8.5 ps; +114.1 ps at 1.0 GHz).

**Setup, functional mode, SS: the 10 worst endpoints**

========== ============================================================ ============================================================
 Slack, ps Start point                                                  Endpoint
========== ============================================================ ============================================================
      23.1 ``u_lane[0].result_mask[14]$_SDFF_PP0_/QN``                  ``u_egress[14].filled[4]$_SDFF_PP0_/D``
      26.3 ``parent_in_valid[0]``                                       ``u_parent_rx.input_valid[1]$_SDFF_PP0_/D``
      27.2 ``parent_in_data[9]``                                        ``u_parent_rx.ready_q$_SDFF_PP0_/D``
      27.6 ``parent_in_valid[0]``                                       ``u_parent_rx.input_valid[0]$_SDFF_PP0_/D``
      34.8 ``u_lane[0].result_mask[6]$_SDFF_PP0_/QN``                   ``u_egress[6].write_pointer[0]$_SDFFE_PP1P_/D``
      35.1 ``u_lane[0].result_mask[6]$_SDFF_PP0_/QN``                   ``u_egress[6].filled[4]$_SDFF_PP0_/D``
      41.2 ``u_counters[2].u_core.g_counter[3].pending$_SDFF_PP0_/QN``  ``u_counters[2].u_core.g_counter[3].value[31]$_SDFF_PP0_/D``
      41.7 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN``                  ``u_egress[15].filled[4]$_SDFF_PP0_/D``
      42.1 ``u_counters[4].u_core.select_held[0]$_SDFF_PP0_/QN``        ``u_counters[4].u_core.read_data[31]$_SDFF_PP0_/D``
      42.2 ``u_counters[0].u_core.g_counter[7].value[8]$_SDFF_PP0_/QN`` ``u_counters[0].u_core.g_counter[7].value[31]$_SDFF_PP0_/D``
========== ============================================================ ============================================================

**Hold, functional mode, FF: the 5 worst endpoints**

========== =========================================================== ===========================================================
 Slack, ps Start point                                                 Endpoint
========== =========================================================== ===========================================================
       8.5 ``u_lane[0].u_ingress[3].g_entry[1].stored[22]$_DFF_P_/QN`` ``u_lane[0].u_ingress[0].g_entry[3].stored[31]$_DFF_P_/SI``
       9.5 ``u_egress[8].g_entry[1].stored[5]$_DFF_P_/QN``             ``u_egress[8].g_entry[2].stored[11]$_DFF_P_/SI``
       9.9 ``u_lane[0].u_ingress[3].g_entry[1].stored[12]$_DFF_P_/QN`` ``u_lane[0].u_ingress[0].g_entry[3].stored[21]$_DFF_P_/SI``
      10.6 ``child_in_data[329]``                                      ``u_lane[1].u_ingress[2].g_entry[0].stored[9]$_DFF_P_/D``
      10.8 ``child_in_data[329]``                                      ``u_lane[1].u_ingress[2].g_entry[3].stored[9]$_DFF_P_/D``
========== =========================================================== ===========================================================

**Hold, shift mode, FF: the 5 worst endpoints**

========== =========================================================== ===========================================================
 Slack, ps Start point                                                 Endpoint
========== =========================================================== ===========================================================
       8.5 ``u_lane[0].u_ingress[3].g_entry[1].stored[22]$_DFF_P_/QN`` ``u_lane[0].u_ingress[0].g_entry[3].stored[31]$_DFF_P_/SI``
       9.5 ``u_egress[8].g_entry[1].stored[5]$_DFF_P_/QN``             ``u_egress[8].g_entry[2].stored[11]$_DFF_P_/SI``
       9.9 ``u_lane[0].u_ingress[3].g_entry[1].stored[12]$_DFF_P_/QN`` ``u_lane[0].u_ingress[0].g_entry[3].stored[21]$_DFF_P_/SI``
      11.6 ``u_egress[15].g_entry[10].stored[10]$_DFF_P_/QN``          ``u_egress[15].g_entry[4].stored[4]$_DFF_P_/SI``
      11.6 ``u_egress[8].child_out_data[22]$_DFF_P_/QN``               ``u_egress[8].g_entry[2].stored[9]$_DFF_P_/SI``
========== =========================================================== ===========================================================

Worst endpoints at 1.0 GHz (``msr``), from sign-off's reports
-------------------------------------------------------------

**Setup, functional mode, SS: the 10 worst endpoints**

========== ============================================================ ============================================================
 Slack, ps Start point                                                  Endpoint
========== ============================================================ ============================================================
     114.1 ``u_lane[0].result_mask[14]$_SDFF_PP0_/QN``                  ``u_egress[14].filled[4]$_SDFF_PP0_/D``
     117.3 ``parent_in_valid[0]``                                       ``u_parent_rx.input_valid[1]$_SDFF_PP0_/D``
     118.2 ``parent_in_data[9]``                                        ``u_parent_rx.ready_q$_SDFF_PP0_/D``
     118.6 ``parent_in_valid[0]``                                       ``u_parent_rx.input_valid[0]$_SDFF_PP0_/D``
     125.8 ``u_lane[0].result_mask[6]$_SDFF_PP0_/QN``                   ``u_egress[6].write_pointer[0]$_SDFFE_PP1P_/D``
     126.1 ``u_lane[0].result_mask[6]$_SDFF_PP0_/QN``                   ``u_egress[6].filled[4]$_SDFF_PP0_/D``
     132.2 ``u_counters[2].u_core.g_counter[3].pending$_SDFF_PP0_/QN``  ``u_counters[2].u_core.g_counter[3].value[31]$_SDFF_PP0_/D``
     132.7 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN``                  ``u_egress[15].filled[4]$_SDFF_PP0_/D``
     133.1 ``u_counters[4].u_core.select_held[0]$_SDFF_PP0_/QN``        ``u_counters[4].u_core.read_data[31]$_SDFF_PP0_/D``
     133.2 ``u_counters[0].u_core.g_counter[7].value[8]$_SDFF_PP0_/QN`` ``u_counters[0].u_core.g_counter[7].value[31]$_SDFF_PP0_/D``
========== ============================================================ ============================================================

**Hold, functional mode, FF: the 5 worst endpoints**

========== =========================================================== ===========================================================
 Slack, ps Start point                                                 Endpoint
========== =========================================================== ===========================================================
       8.5 ``u_lane[0].u_ingress[3].g_entry[1].stored[22]$_DFF_P_/QN`` ``u_lane[0].u_ingress[0].g_entry[3].stored[31]$_DFF_P_/SI``
       9.5 ``u_egress[8].g_entry[1].stored[5]$_DFF_P_/QN``             ``u_egress[8].g_entry[2].stored[11]$_DFF_P_/SI``
       9.9 ``u_lane[0].u_ingress[3].g_entry[1].stored[12]$_DFF_P_/QN`` ``u_lane[0].u_ingress[0].g_entry[3].stored[21]$_DFF_P_/SI``
      10.6 ``child_in_data[329]``                                      ``u_lane[1].u_ingress[2].g_entry[0].stored[9]$_DFF_P_/D``
      10.8 ``child_in_data[329]``                                      ``u_lane[1].u_ingress[2].g_entry[3].stored[9]$_DFF_P_/D``
========== =========================================================== ===========================================================

**Hold, shift mode, FF: the 5 worst endpoints**

========== =========================================================== ===========================================================
 Slack, ps Start point                                                 Endpoint
========== =========================================================== ===========================================================
       8.5 ``u_lane[0].u_ingress[3].g_entry[1].stored[22]$_DFF_P_/QN`` ``u_lane[0].u_ingress[0].g_entry[3].stored[31]$_DFF_P_/SI``
       9.5 ``u_egress[8].g_entry[1].stored[5]$_DFF_P_/QN``             ``u_egress[8].g_entry[2].stored[11]$_DFF_P_/SI``
       9.9 ``u_lane[0].u_ingress[3].g_entry[1].stored[12]$_DFF_P_/QN`` ``u_lane[0].u_ingress[0].g_entry[3].stored[21]$_DFF_P_/SI``
      11.6 ``u_egress[15].g_entry[10].stored[10]$_DFF_P_/QN``          ``u_egress[15].g_entry[4].stored[4]$_DFF_P_/SI``
      11.6 ``u_egress[8].child_out_data[22]$_DFF_P_/QN``               ``u_egress[8].g_entry[2].stored[9]$_DFF_P_/SI``
========== =========================================================== ===========================================================

