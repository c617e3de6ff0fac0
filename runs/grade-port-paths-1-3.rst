Speed grade: port paths and hold at 1.1 GHz
===========================================

The 1.2 RTL laid out at 909 ps met setup by +30.8 ps and missed hold on one port end (run record
Speed grade: the 1.2 RTL laid out at 1.1 GHz). Three layouts followed, each from synthesis, at
eight threads, each judged by sign-off's timing at the grade's limits
(``signoff run signoff/msr_fast.toml --only timing``). The egress regions of these runs were
exclusive (run record Egress queue regions at 1.1 GHz).

============ ================================================================ =================== ======================================
Run          Change against the row above                                     Setup, SS           Hold, FF
============ ================================================================ =================== ======================================
1.2 RTL      (resynthesis at 909 ps)                                          +30.8 ps            -20.1 ps, ``ready_q`` from ``parent_in_valid[1]``
e3           RTL: late port inputs select last; ECO: functional hold round    -0.5 ps, 1 end      -49.9 ps, 6 ends, ``parent_out_count``
e3b          ECO: setup margin 20 ps in hold repair, then one buffer at a     +11.7 ps            -9.2 ps, buffer read enable; -2.2 ps
             time before the pin with the most setup slack                                        ``ready_q``
e4           RTL: buffer read enable off ``parent_out_ready``; port nets      -67.0 ps, 346 ends  -5.2 ps, ``ready_q``; shift -78.6 ps
             dont_touch; ECO takes hold buffers off setup paths under 20 ps                       at ``scan_in``
============ ================================================================ =================== ======================================

e3
--

The RTL now builds every value that a late port input decides from registers, for both of its
values, and lets the input select at the end (``parent_out_ready`` in the parent transmit path,
the parity and valid bits in the parent ready rule, the parity and valid bit of a child event in
the ingress occupancy). Before the read enable change of e4 the synthesized netlist was proven
equivalent to the 1.2 RTL by the equivalence checker, registers free, so the change is one of
structure only. The ECO stage got a functional round with ``scan_en`` held low, as sign-off times
the mode. It made things worse: its hold repair took the port net of ``parent_out_ready``
(before its input buffer) and the D pin of ``ready_q``, where the parity path also passes, and
gave the setup slack of both away (ECO log: functional hold -79.1 before, -50.7 after; setup +15.0
before, +7.2 after). The setup repair of the global route stage took the input buffers off five
child data ports (``port_buffers``: ``child_in_data[352]`` and four more drive full adders
directly).

e3b
---

Hold repair in the ECO now keeps 20 ps of setup, and ``pad_hold_ends`` (``flow/eco_pad_hold.tcl``)
pads each end left over with one RVT ``BUFx2`` at a time, before the input pin of its hold path
with the most setup slack, last pin on a tie. It inserted 18 buffers (setup slack at the chosen
pins 49 to 190 ps) and refused two ends whose paths had no pin with 45 ps of setup slack:

* ``u_parent_tx.u_buffer.u_ram/ren_in`` from ``parent_out_ready``: the register file wants about
  50 ps of hold, and the path from the port had +13.4 ps of setup at SS against -9.2 ps of hold at
  FF. A window of 4 ps cannot take any buffer, whose delay at SS is about twice that at FF.
* ``ready_q`` from ``parent_in_data``: +11.7 ps of setup against -2.2 ps of hold, the parity path
  itself being the shortest path (its capture clock at FF was 74 ps after the reference, and a
  hold cell at its D pin from the clock tree stage delays the parity path too).

e4
--

* RTL: the parent buffer is read whenever a ready input would let the read be taken
  (``read_enable = read_if_ready``), so ``parent_out_ready`` reaches no pin of the macro. The read
  pointer and the read flags still move only on a read taken. The ``ren_in`` end left the hold
  report.
* Port nets are dont_touch from the clock tree stage on, so no repair removes a port's buffer or
  pads the port net. Functional hold after the clock tree stage's repair: +0.44 ps by the flow's
  estimate, against -16.1 ps in the run of the 1.2 RTL.
* The ECO takes the repair's hold buffers off setup paths under 20 ps (537 in this run) and
  repairs again.

Setup then failed at the far egress queue (-67.0 ps from lane 0 to egress queue 15, 346 ends, with
a clock tree skew of 76.6 ps reported by the tree builder against 54.6 ps in the next run), and
shift hold failed at 16 ``scan_in`` ports: the scan ports have no placement buffer, and keeping
their nets untouched left them with neither a buffer nor hold delay.

What followed
-------------

Only port nets that have their placement buffer are kept untouched (1,330 of them; the scan ports
stay free). With inclusive egress regions this layout met setup and hold in both modes (run record
Egress queue regions at 1.1 GHz, run v1). The RTL of e4 is the RTL of release 1.3.

Worst endpoints, from sign-off's reports
----------------------------------------

**Run e3**

**Setup, functional mode, SS: the 10 worst endpoints**

========== ======================= ==========================================================
 Slack, ps Start point             Endpoint
========== ======================= ==========================================================
      -0.5 ``parent_in_data[33]``  ``u_parent_rx.ready_q$_SDFF_PP0_/D``
      12.4 ``child_out_ready[0]``  ``u_egress[0].filled[1]$_SDFFE_PP0P_/D``
      12.7 ``child_in_data[69]``   ``u_lane[1].u_ingress[0].write_pointer[0]$_SDFFE_PP1P_/D``
      12.8 ``parent_out_ready``    ``u_parent_tx.u_buffer.u_ram/ren_in``
      13.5 ``child_out_ready[10]`` ``u_egress[10].g_entry[10].u_gate.u_icg/ENA``
      14.5 ``child_in_data[69]``   ``u_lane[1].u_ingress[0].filled[3]$_SDFF_PP0_/D``
      15.5 ``child_out_ready[0]``  ``u_egress[0].write_pointer[0]$_SDFFE_PP1P_/D``
      15.9 ``child_out_ready[10]`` ``u_egress[10].g_entry[7].u_gate.u_icg/ENA``
      16.7 ``child_in_data[330]``  ``u_lane[1].u_ingress[2].write_pointer[0]$_SDFFE_PP1P_/D``
      17.4 ``child_in_data[69]``   ``u_lane[1].u_ingress[0].ready$_SDFF_PP0_/D``
========== ======================= ==========================================================

**Hold, functional mode, FF: the 5 worst endpoints**

========== ===================== ================================================
 Slack, ps Start point           Endpoint
========== ===================== ================================================
     -49.9 ``parent_out_ready``  ``u_parent_tx.parent_out_count[0]$_SDFF_PP0_/D``
     -44.9 ``parent_out_ready``  ``u_parent_tx.parent_out_count[1]$_SDFF_PP0_/D``
     -10.4 ``parent_out_ready``  ``u_parent_tx.u_buffer.u_ram/ren_in``
      -7.3 ``parent_in_data[7]`` ``u_parent_rx.ready_q$_SDFF_PP0_/D``
      -1.2 ``parent_out_ready``  ``u_parent_tx.read_pointer[2]$_SDFFE_PP0P_/D``
========== ===================== ================================================

**Hold, shift mode, FF: the 5 worst endpoints**

========== ========================================= =========================================
 Slack, ps Start point                               Endpoint
========== ========================================= =========================================
       0.0 ``u_ahb_slave.held_entry[29]$_DFF_P_/QN`` ``u_parent_rx.write_entry[29]$_DFF_P_/D``
       0.1 ``u_ahb_slave.held_entry[14]$_DFF_P_/QN`` ``u_parent_rx.write_entry[14]$_DFF_P_/D``
       0.3 ``u_ahb_slave.held_entry[12]$_DFF_P_/QN`` ``u_parent_rx.write_entry[12]$_DFF_P_/D``
       0.9 ``u_ahb_slave.held_entry[19]$_DFF_P_/QN`` ``u_parent_rx.write_entry[19]$_DFF_P_/D``
       1.2 ``u_ahb_slave.held_entry[13]$_DFF_P_/QN`` ``u_parent_rx.write_entry[13]$_DFF_P_/D``
========== ========================================= =========================================

**Run e3b**

**Setup, functional mode, SS: the 10 worst endpoints**

========== ======================= ==========================================================
 Slack, ps Start point             Endpoint
========== ======================= ==========================================================
      11.7 ``parent_in_data[3]``   ``u_parent_rx.ready_q$_SDFF_PP0_/D``
      13.4 ``parent_out_ready``    ``u_parent_tx.u_buffer.u_ram/ren_in``
      15.5 ``child_out_ready[0]``  ``u_egress[0].write_pointer[0]$_SDFFE_PP1P_/D``
      16.7 ``child_in_data[330]``  ``u_lane[1].u_ingress[2].write_pointer[0]$_SDFFE_PP1P_/D``
      16.9 ``child_out_ready[0]``  ``u_egress[0].filled[1]$_SDFFE_PP0P_/D``
      17.8 ``child_out_ready[10]`` ``u_egress[10].write_pointer[2]$_SDFFE_PP0P_/D``
      18.3 ``child_out_ready[8]``  ``u_egress[8].write_pointer[4]$_SDFFE_PP0P_/D``
      18.7 ``child_in_data[259]``  ``u_lane[0].u_ingress[2].parity_error$_SDFF_PP0_/D``
      19.5 ``parent_out_ready``    ``u_parent_tx.skid_valid$_SDFF_PP0_/D``
      20.3 ``child_out_ready[0]``  ``u_egress[0].g_entry[7].u_gate.u_icg/ENA``
========== ======================= ==========================================================

**Hold, functional mode, FF: the 5 worst endpoints**

========== ========================================== ====================================================
 Slack, ps Start point                                Endpoint
========== ========================================== ====================================================
      -9.2 ``parent_out_ready``                       ``u_parent_tx.u_buffer.u_ram/ren_in``
      -2.2 ``parent_in_data[2]``                      ``u_parent_rx.ready_q$_SDFF_PP0_/D``
       5.8 ``u_lane[3].result_mask[5]$_SDFF_PP0_/QN`` ``u_lane[3].entry_fields[7]$_DFF_P_/SI``
       7.7 ``parent_out_ready``                       ``u_parent_tx.parent_out_count[0]$_SDFF_PP0_/D``
       8.2 ``child_in_data[43]``                      ``u_lane[0].u_ingress[1].parity_error$_SDFF_PP0_/D``
========== ========================================== ====================================================

**Hold, shift mode, FF: the 5 worst endpoints**

========== ========================================= =========================================
 Slack, ps Start point                               Endpoint
========== ========================================= =========================================
       0.1 ``u_ahb_slave.held_entry[29]$_DFF_P_/QN`` ``u_parent_rx.write_entry[29]$_DFF_P_/D``
       0.1 ``u_ahb_slave.held_entry[14]$_DFF_P_/QN`` ``u_parent_rx.write_entry[14]$_DFF_P_/D``
       0.3 ``u_ahb_slave.held_entry[12]$_DFF_P_/QN`` ``u_parent_rx.write_entry[12]$_DFF_P_/D``
       0.9 ``u_ahb_slave.held_entry[19]$_DFF_P_/QN`` ``u_parent_rx.write_entry[19]$_DFF_P_/D``
       1.2 ``u_ahb_slave.held_entry[13]$_DFF_P_/QN`` ``u_parent_rx.write_entry[13]$_DFF_P_/D``
========== ========================================= =========================================

**Run e4**

**Setup, functional mode, SS: the 10 worst endpoints**

========== =========================================== ================================================
 Slack, ps Start point                                 Endpoint
========== =========================================== ================================================
     -67.0 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[2]$_DFF_P_/D``
     -66.8 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[29]$_DFF_P_/D``
     -66.0 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[15]$_DFF_P_/D``
     -65.7 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[28]$_DFF_P_/D``
     -65.3 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[24]$_DFF_P_/D``
     -65.1 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[12]$_DFF_P_/D``
     -65.1 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[16]$_DFF_P_/D``
     -64.1 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[22]$_DFF_P_/D``
     -63.6 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[26]$_DFF_P_/D``
     -63.3 ``u_lane[0].result_mask[15]$_SDFF_PP0_/QN`` ``u_egress[15].g_entry[8].stored[3]$_DFF_P_/D``
========== =========================================== ================================================

**Hold, functional mode, FF: the 5 worst endpoints**

========== ====================== ==========================================================
 Slack, ps Start point            Endpoint
========== ====================== ==========================================================
      -5.2 ``parent_in_valid[1]`` ``u_parent_rx.ready_q$_SDFF_PP0_/D``
      -0.6 ``child_in_data[350]`` ``u_lane[1].u_ingress[2].g_entry[1].stored[30]$_DFF_P_/D``
      -0.3 ``child_in_data[323]`` ``u_lane[1].u_ingress[2].g_entry[0].stored[3]$_DFF_P_/D``
       0.6 ``child_in_data[350]`` ``u_lane[1].u_ingress[2].g_entry[2].stored[30]$_DFF_P_/D``
       1.1 ``child_in_data[323]`` ``u_lane[1].u_ingress[2].g_entry[2].stored[3]$_DFF_P_/D``
========== ====================== ==========================================================

**Hold, shift mode, FF: the 5 worst endpoints**

========== =============== =============================================================
 Slack, ps Start point     Endpoint
========== =============== =============================================================
     -78.6 ``scan_in[8]``  ``u_parent_rx.input_data[59]$_DFF_P_/SI``
     -78.1 ``scan_in[3]``  ``u_counters[4].u_core.g_counter[3].value[10]$_SDFF_PP0_/SI``
     -74.5 ``scan_in[2]``  ``u_counters[4].u_core.g_counter[3].value[0]$_SDFF_PP0_/SI``
     -72.0 ``scan_in[10]`` ``u_parent_rx.input_data[20]$_DFF_P_/SI``
     -72.0 ``scan_in[11]`` ``u_parent_rx.input_data[2]$_DFF_P_/SI``
========== =============== =============================================================

