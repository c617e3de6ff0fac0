Egress queue regions at 1.1 GHz
===============================

The station plan holds each egress queue in the half of its band under its child's pins (bus
plan, Station places). On the routed layout of 1.2 the check fails on queues 0, 7 and 15, whose
centres lay just across the slice's middle. Four layouts tried regions for the queues, each laid
out from synthesis and timed by sign-off at the grade's limits. Runs v1 to v3 share the RTL, the
flow and the ECO of release 1.3 and differ only in ``MSR_EGRESS_REGIONS``; x2 is the 1.2 RTL with
the flow of 1.2.

=== === ========= ================= ====================================== ========= ==========
Run RTL Regions   Setup, SS         Hold, FF (functional)                  Tree skew Stations
=== === ========= ================= ====================================== ========= ==========
x2  1.2 exclusive +16.0 ps          -50.1 ps, ``ready_q``                  \-        119 of 119
v2  1.3 exclusive -19.1 ps, 74 ends -6.7 ps, 11 ends, ingress ``accepted`` 76.6 ps   \-
v3  1.3 none      +25.4 ps          +5.5 ps                                \-        119 of 119
v1  1.3 inclusive +23.1 ps          +8.5 ps                                54.6 ps   119 of 119
=== === ========= ================= ====================================== ========= ==========

Tree skew is the tree builder's own figure after the tree. The station counts are ``make
check_stations`` on the routed DEF (x2 at placement). x2 also failed slew at one pin of the parent
transmit path (0.333 ns against 0.32 ns), and v2 none; v1 and v3 passed every electrical check.

* With exclusive boxes, the repeaters of the lane result bus, the hold buffers of the queues'
  inputs and the clock buffers of the queues' registers must stand in the 2.16 um strips around
  the boxes. At the global route stage of v2, the hold repair reported rows packed where 445 of its
  fixes wanted their cells, and the worst paths ran from lane 0 to the far east queue 15, whose box
  is the farthest from the lanes.
* Without regions (v3) the queues landed in their halves this time, but nothing holds them there;
  the 1.2 layout shows that they can drift across the middle.
* Inclusive boxes (v1) hold each queue in its half and let those cells into the box. v1 met setup
  and hold in both modes at 1.1 GHz, and is the flow of release 1.3 (``MSR_EGRESS_REGIONS =
  INCLUSIVE``). The same flow at five and at eight threads gave the same routed DEF (MD5 2c04dc31).

Worst endpoints, from sign-off's reports
----------------------------------------

**Run x2**

**Setup, functional mode, SS: the 10 worst endpoints**

========== ========================================= ================================================
 Slack, ps Start point                               Endpoint
========== ========================================= ================================================
      16.0 ``u_lane[0].result_event[24]$_DFF_P_/QN`` ``u_egress[15].g_entry[2].stored[24]$_DFF_P_/D``
      22.7 ``u_lane[0].result_event[24]$_DFF_P_/QN`` ``u_egress[15].g_entry[8].stored[24]$_DFF_P_/D``
      28.0 ``child_out_ready[6]``                    ``u_egress[6].g_entry[3].stored[2]$_DFF_P_/D``
      28.9 ``child_out_ready[6]``                    ``u_egress[6].g_entry[3].stored[18]$_DFF_P_/D``
      30.0 ``child_out_ready[6]``                    ``u_egress[6].g_entry[3].stored[11]$_DFF_P_/D``
      30.2 ``child_out_ready[6]``                    ``u_egress[6].g_entry[3].stored[9]$_DFF_P_/D``
      30.3 ``child_out_ready[6]``                    ``u_egress[6].g_entry[3].stored[21]$_DFF_P_/D``
      30.4 ``child_out_ready[6]``                    ``u_egress[6].g_entry[3].stored[3]$_DFF_P_/D``
      30.5 ``child_out_ready[6]``                    ``u_egress[6].g_entry[3].stored[1]$_DFF_P_/D``
      30.7 ``child_out_ready[6]``                    ``u_egress[6].g_entry[3].stored[13]$_DFF_P_/D``
========== ========================================= ================================================

**Hold, functional mode, FF: the 5 worst endpoints**

========== ====================== ==============================================
 Slack, ps Start point            Endpoint
========== ====================== ==============================================
     -50.1 ``parent_in_valid[1]`` ``u_parent_rx.ready_q$_SDFF_PP0_/D``
     -14.5 ``parent_out_ready``   ``u_parent_tx.u_buffer.u_ram/ren_in``
       0.9 ``parent_out_ready``   ``u_parent_tx.read_issued$_SDFF_PP0_/D``
       3.7 ``parent_out_ready``   ``u_parent_tx.read_pointer[1]$_SDFFE_PP0P_/D``
       4.0 ``parent_out_ready``   ``u_parent_tx.read_pointer[0]$_SDFFE_PP0P_/D``
========== ====================== ==============================================

**Hold, shift mode, FF: the 5 worst endpoints**

========== ============================================================= ================================================
 Slack, ps Start point                                                   Endpoint
========== ============================================================= ================================================
       8.4 ``u_counters[4].u_core.g_counter[0].value[14]$_SDFF_PP0_/QN`` ``u_egress[8].g_entry[0].stored[6]$_DFF_P_/SI``
       8.9 ``u_counters[0].u_core.g_counter[3].value[4]$_SDFF_PP0_/QN``  ``u_egress[8].g_entry[4].stored[2]$_DFF_P_/SI``
       9.0 ``u_egress[1].g_entry[9].stored[1]$_DFF_P_/QN``               ``u_egress[0].g_entry[0].stored[22]$_DFF_P_/SI``
      10.4 ``u_egress[2].g_entry[10].stored[11]$_DFF_P_/QN``             ``u_egress[2].g_entry[6].stored[0]$_DFF_P_/SI``
      11.1 ``u_egress[8].g_entry[2].stored[14]$_DFF_P_/QN``              ``u_egress[8].child_out_data[27]$_DFF_P_/SI``
========== ============================================================= ================================================

**Run v2**

**Setup, functional mode, SS: the 10 worst endpoints**

========== =========================================== ================================================
 Slack, ps Start point                                 Endpoint
========== =========================================== ================================================
     -19.1 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[20]$_DFF_P_/D``
     -18.2 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[26]$_DFF_P_/D``
     -16.0 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[1]$_DFF_P_/D``
     -15.4 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[4]$_DFF_P_/D``
     -15.3 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[25]$_DFF_P_/D``
     -14.2 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[17]$_DFF_P_/D``
     -12.8 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[4].stored[3]$_DFF_P_/D``
     -12.5 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[21]$_DFF_P_/D``
     -11.7 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[4].stored[23]$_DFF_P_/D``
     -11.5 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[8]$_DFF_P_/D``
========== =========================================== ================================================

**Hold, functional mode, FF: the 5 worst endpoints**

========== ====================== ==========================================================
 Slack, ps Start point            Endpoint
========== ====================== ==========================================================
      -6.7 ``child_in_valid[9]``  ``u_lane[0].u_ingress[3].accepted$_SDFF_PP0_/D``
      -5.7 ``child_in_data[323]`` ``u_lane[1].u_ingress[2].g_entry[0].stored[3]$_DFF_P_/D``
      -4.8 ``child_in_data[350]`` ``u_lane[1].u_ingress[2].g_entry[2].stored[30]$_DFF_P_/D``
      -3.8 ``child_in_data[323]`` ``u_lane[1].u_ingress[2].g_entry[2].stored[3]$_DFF_P_/D``
      -2.8 ``parent_in_data[38]`` ``u_parent_rx.ready_q$_SDFF_PP0_/D``
========== ====================== ==========================================================

**Hold, shift mode, FF: the 5 worst endpoints**

========== =========================================================== ===========================================================
 Slack, ps Start point                                                 Endpoint
========== =========================================================== ===========================================================
       2.0 ``u_lane[1].entry_event[2]$_DFF_P_/QN``                     ``u_lane[1].u_ingress[2].g_entry[2].stored[31]$_DFF_P_/SI``
       3.6 ``u_lane[1].u_ingress[3].g_entry[3].stored[19]$_DFF_P_/QN`` ``u_lane[1].grant_event[19]$_DFF_P_/D``
       3.7 ``u_egress[11].drop_count[2]$_SDFF_PP0_/QN``                ``u_lane[1].u_ingress[2].g_entry[3].stored[14]$_DFF_P_/SI``
       5.5 ``u_lane[1].u_ingress[3].g_entry[3].stored[18]$_DFF_P_/QN`` ``u_lane[1].grant_event[18]$_DFF_P_/D``
       5.7 ``u_lane[0].u_ingress[0].g_entry[0].stored[15]$_DFF_P_/QN`` ``u_lane[0].grant_event[15]$_DFF_P_/D``
========== =========================================================== ===========================================================

**Run v3**

**Setup, functional mode, SS: the 10 worst endpoints**

========== ========================================== ===========================================================
 Slack, ps Start point                                Endpoint
========== ========================================== ===========================================================
      25.4 ``u_lane[2].result_event[16]$_DFF_P_/QN``  ``u_egress[4].child_out_data[16]$_DFF_P_/D``
      29.5 ``parent_in_data[9]``                      ``u_parent_rx.ready_q$_SDFF_PP0_/D``
      30.6 ``u_lane[3].up_tag_held[5]$_DFF_P_/QN``    ``u_parent_tx.g_station[3].station_register[17]$_DFF_P_/D``
      31.1 ``u_lane[3].up_tag_held[8]$_DFF_P_/QN``    ``u_parent_tx.g_station[3].station_register[20]$_DFF_P_/D``
      33.3 ``u_lane[2].result_event[16]$_DFF_P_/QN``  ``u_egress[4].g_entry[2].stored[16]$_DFF_P_/D``
      35.2 ``u_lane[2].result_event[16]$_DFF_P_/QN``  ``u_egress[3].g_entry[5].stored[16]$_DFF_P_/D``
      35.6 ``u_lane[2].result_mask[8]$_SDFF_PP0_/QN`` ``u_egress[8].write_pointer[0]$_SDFFE_PP1P_/D``
      36.1 ``u_lane[2].result_event[16]$_DFF_P_/QN``  ``u_egress[4].g_entry[9].stored[16]$_DFF_P_/D``
      36.5 ``u_lane[3].up_tag_held[6]$_DFF_P_/QN``    ``u_parent_tx.g_station[3].station_register[18]$_DFF_P_/D``
      38.7 ``parent_in_valid[0]``                     ``u_parent_rx.input_valid[1]$_SDFF_PP0_/D``
========== ========================================== ===========================================================

**Hold, functional mode, FF: the 5 worst endpoints**

========== ============================================================= =============================================================
 Slack, ps Start point                                                   Endpoint
========== ============================================================= =============================================================
       5.5 ``u_lane[3].u_ingress[1].g_entry[1].stored[9]$_DFF_P_/QN``    ``u_lane[3].write_tag_held[0]$_DFF_P_/SI``
      11.4 ``u_lane[1].u_ingress[1].g_entry[1].stored[11]$_DFF_P_/QN``   ``u_lane[1].u_ingress[3].g_entry[2].stored[24]$_DFF_P_/SI``
      12.6 ``u_lane[3].u_ingress[3].g_entry[3].stored[21]$_DFF_P_/QN``   ``u_lane[3].u_ingress[3].g_entry[1].stored[27]$_DFF_P_/SI``
      13.0 ``u_counters[3].u_core.g_counter[4].value[14]$_SDFF_PP0_/QN`` ``u_counters[3].u_core.g_counter[8].value[15]$_SDFF_PP0_/SI``
      13.1 ``u_lane[0].u_ingress[2].g_entry[3].stored[8]$_DFF_P_/QN``    ``u_lane[0].u_ingress[2].g_entry[2].stored[31]$_DFF_P_/SI``
========== ============================================================= =============================================================

**Hold, shift mode, FF: the 5 worst endpoints**

========== ========================================================== ===========================================
 Slack, ps Start point                                                Endpoint
========== ========================================================== ===========================================
       5.5 ``u_lane[3].u_ingress[1].g_entry[1].stored[9]$_DFF_P_/QN`` ``u_lane[3].write_tag_held[0]$_DFF_P_/SI``
      10.4 ``u_ahb_slave.collector_data[21]$_DFF_P_/QN``              ``u_ahb_slave.read_data_q[21]$_DFFE_PP_/D``
      10.9 ``u_ahb_slave.collector_data[18]$_DFF_P_/QN``              ``u_ahb_slave.read_data_q[18]$_DFFE_PP_/D``
      11.0 ``u_ahb_slave.collector_data[28]$_DFF_P_/QN``              ``u_ahb_slave.read_data_q[28]$_DFFE_PP_/D``
      11.2 ``u_ahb_slave.collector_data[26]$_DFF_P_/QN``              ``u_ahb_slave.read_data_q[26]$_DFFE_PP_/D``
========== ========================================================== ===========================================

**Run v1**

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

