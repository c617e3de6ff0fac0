Speed grade baseline: the routed layout of 1.2 timed at 1.1 GHz
===============================================================

The routed layout of release 1.2 (DEF MD5 6f0e5959, built from commit 63810b4) was timed by
sign-off at the grade's limits, with the functional constraints at a 909 ps period::

    signoff run signoff/msr_fast.toml --only timing -j 8 -v --out build/baseline_fast

Nothing else was changed: same netlist, placement, tree, routing and parasitics as the 1.2
release.

Result
------

=============================== ============ ============ ============
Check                           SS           TT           FF
=============================== ============ ============ ============
Setup, functional, WNS          -46.2 ps     +62.4 ps     +114.9 ps
Setup, functional, TNS          -5.612 ns    0            0
Setup, endpoints that miss      348          0            0
Output setup (ports)            -4.7 ps      +103.3 ps    +166.3 ps
Hold, functional                +32.6 ps     +24.1 ps     +12.8 ps
Hold, shift                     \-           \-           +10.1 ps
=============================== ============ ============ ============

Only the slow corner fails, by 5% of the period. Hold does not depend on the period and passes as
in 1.2.

Failing endpoints by class
--------------------------

The 349 setup misses at SS (348 register ends and one output) fall into these classes, by start
and end point:

=============================================== ====== ========= ========== ==========================================================
Class                                           Ends   WNS, ps   TNS, ps    Worst path
=============================================== ====== ========= ========== ==========================================================
Child data and valid to the ingress occupancy   109    -46.2     -2,194.0   ``child_in_data[426]`` to ``u_lane[2].u_ingress[3].filled[3]``
Lane result register to the egress pointers     113    -43.1     -1,875.6   ``u_lane[2].result_mask[8]`` to ``u_egress[8].write_pointer[0]``
Parent data parity to the parent ready register 1      -42.2     -42.2      ``parent_in_data[4]`` to ``u_parent_rx.ready_q``
``parent_out_ready`` to the parent_tx read side 9      -40.6     -187.9     ``parent_out_ready`` to ``u_parent_tx.read_pointer[6]``
``child_out_ready`` to the egress pointers      99     -40.0     -1,127.1   ``child_out_ready[13]`` to ``u_egress[13].write_pointer[0]``
Counter read (select to read data)              13     -26.2     -151.1     ``u_counters[4].u_core.select_held[1]`` to ``read_data[30]``
Parent transmit merge count, receive pointer    4      -19.6     -34.3      ``u_parent_tx.station_valid[2]`` to ``merge_count[3]``
``rst_n`` through ``port_enable`` to a port     1      -4.7      -4.7       ``rst_n`` to ``parent_in_ready``
=============================================== ====== ========= ========== ==========================================================

Lane grant to the bank address passes with +1.3 ps (``u_lane[3].u_ingress[0].filled[0]`` to
``u_lane[3].u_bank[3].u_ram/addr_in[7]``), the nearest of the expected classes to the edge without
failing.

What the paths show
-------------------

* The port inputs count from the mean clock arrival, 300.8 ps at SS with the late derate, while
  their capture registers are clocked at about 255 ps with the early derate. The 5% derates on
  about 280 ps of insertion cost some 28 ps of every port path; the rest is skew.
* ``child_in_data[426]`` reaches the ingress occupancy through three hold buffers on the port net
  (110 ps), placed there for the short path to the entry registers, before the input buffer that
  the parity tree shares. The parity tree and the occupancy select take the rest.
* ``parent_in_data[4]`` reaches ``ready_q`` through a parity tree mapped into full adders (an XNOR2
  and two ``FAx1`` sum outputs, 181 ps), as synthesis mapped it for 1.0 ns.
* ``parent_out_ready`` reaches the read pointer through nine cells, one of them a hold buffer
  (45 ps) on the branch that the read pointer shares with the short paths.
* ``result_mask[8]`` of lane 2 drives egress queue 8, two slices away, through one inverter with
  39 fF and a slew of 213 ps, then a full adder count of the copies and the pointer select.

Worst endpoints, from sign-off's reports
----------------------------------------

**Setup, functional mode, SS: the 10 worst endpoints**

========== ========================================== =================================================
 Slack, ps Start point                                Endpoint
========== ========================================== =================================================
     -46.2 ``child_in_data[426]``                     ``u_lane[2].u_ingress[3].filled[3]$_SDFF_PP0_/D``
     -43.1 ``u_lane[2].result_mask[8]$_SDFF_PP0_/QN`` ``u_egress[8].write_pointer[0]$_SDFFE_PP1P_/D``
     -42.2 ``parent_in_data[4]``                      ``u_parent_rx.ready_q$_SDFF_PP0_/D``
     -40.7 ``child_in_data[390]``                     ``u_lane[2].u_ingress[2].filled[2]$_SDFF_PP0_/D``
     -40.6 ``parent_out_ready``                       ``u_parent_tx.read_pointer[6]$_SDFFE_PP0P_/D``
     -40.0 ``child_out_ready[13]``                    ``u_egress[13].write_pointer[0]$_SDFFE_PP1P_/D``
     -39.9 ``u_lane[0].result_mask[5]$_SDFF_PP0_/QN`` ``u_egress[5].write_pointer[0]$_SDFFE_PP1P_/D``
     -39.8 ``child_in_data[490]``                     ``u_lane[3].u_ingress[3].filled[3]$_SDFF_PP0_/D``
     -39.7 ``child_in_data[426]``                     ``u_lane[2].u_ingress[3].filled[1]$_SDFF_PP0_/D``
     -39.7 ``child_out_ready[4]``                     ``u_egress[4].u_out_gate.u_icg/ENA``
========== ========================================== =================================================

**Hold, functional mode, FF: the 5 worst endpoints**

========== =========================================================== ===========================================================
 Slack, ps Start point                                                 Endpoint
========== =========================================================== ===========================================================
      12.8 ``u_egress[13].child_out_data[22]$_DFF_P_/QN``              ``u_egress[14].write_pointer[0]$_SDFFE_PP1P_/SI``
      12.8 ``u_egress[0].g_entry[9].stored[16]$_DFF_P_/QN``            ``u_egress[1].filled[8]$_SDFF_PP0_/SI``
      12.8 ``u_lane[1].u_ingress[2].g_entry[3].stored[0]$_DFF_P_/QN``  ``u_lane[1].u_ingress[2].g_entry[0].stored[5]$_DFF_P_/SI``
      12.9 ``u_lane[0].u_ingress[3].g_entry[3].stored[0]$_DFF_P_/QN``  ``u_lane[0].u_ingress[2].g_entry[3].stored[13]$_DFF_P_/SI``
      13.0 ``u_lane[3].u_ingress[3].g_entry[2].stored[25]$_DFF_P_/QN`` ``u_lane[3].u_ingress[3].g_entry[3].stored[25]$_DFF_P_/SI``
========== =========================================================== ===========================================================

**Hold, shift mode, FF: the 5 worst endpoints**

========== ============================================= =============================================================
 Slack, ps Start point                                   Endpoint
========== ============================================= =============================================================
      10.1 ``scan_in[13]``                               ``u_counters[4].u_core.g_counter[2].value[31]$_SDFF_PP0_/SI``
      11.0 ``u_ahb_slave.collector_data[21]$_DFF_P_/QN`` ``u_ahb_slave.read_data_q[21]$_DFFE_PP_/D``
      11.4 ``u_ahb_slave.collector_data[17]$_DFF_P_/QN`` ``u_ahb_slave.read_data_q[17]$_DFFE_PP_/D``
      11.9 ``u_ahb_slave.collector_data[20]$_DFF_P_/QN`` ``u_ahb_slave.read_data_q[20]$_DFFE_PP_/D``
      12.0 ``u_ahb_slave.collector_data[19]$_DFF_P_/QN`` ``u_ahb_slave.read_data_q[19]$_DFFE_PP_/D``
========== ============================================= =============================================================

What followed
-------------

The netlist was synthesized and laid out anew at 909 ps before any change of RTL (run record
Speed grade: the 1.2 RTL laid out at 1.1 GHz).
