Speed grade: the 1.2 RTL laid out at 1.1 GHz
============================================

The 1.2 RTL (commit 2114e57), synthesized and laid out from scratch with the functional
constraints at 909 ps, before any change of RTL or flow: ``make global_route`` and ``make gds`` at
eight threads, then the same sign-off timing as the baseline::

    signoff run signoff/msr_fast.toml --only timing -j 8 -v --out build/so_f13a

Synthesis estimated ``clk`` 19 ps short; the flow's global route read +23.7 ps of setup with no
overflow; the whole flow took 1m29s to global routing and 3m05s more to the GDS.

Result
------

================================ ===================== =====================
Figure                           Baseline (1.2 layout) 1.2 RTL at 909 ps
================================ ===================== =====================
Setup, functional, SS            -46.2 ps, 348 ends    +30.8 ps
Setup, functional, TT / FF       +62.4 / +114.9 ps     +100.0 / +139.0 ps
Output setup, SS                 -4.7 ps               +78.4 ps
Hold, functional, FF             +12.8 ps              -20.1 ps, 2 ends
Hold, functional, SS / TT        +32.6 / +24.1 ps      -9.4 / -16.5 ps, 1 end
================================ ===================== =====================

Resynthesis and repair at the grade's period close every setup class of the baseline: the worst
setup ends are now all port inputs, and the internal classes have 51 ps or more.

=============================================== ====== ==========
Class (ends within 70 ps)                       Ends   WNS, ps
=============================================== ====== ==========
``parent_out_ready`` to the parent_tx read side 13     +30.8
Parent link inputs to the ready register        4      +32.4
``child_out_ready`` to the egress queues        239    +39.3
Child data and valid to the ingress queues      87     +39.9
Counter read                                    19     +51.7
Lane result register to the egress queues       37     +55.6
Lane grant to the bank address                  1      +63.1
=============================================== ====== ==========

The one hold miss
-----------------

``parent_in_valid[1]`` reaches ``u_parent_rx.ready_q`` through an input buffer and two gates, and
at FF the data arrives 20 ps before the hold time of a register clocked 38 ps after the reference
(202.2 against 164.0 ps). The clock tree step's hold repair found 2,605 ends and inserted 2,329
buffers, and left four ends, because padding them took setup slack that setup repair did not win
back. The same input buffer also feeds ``input_valid[1]``, whose path carries five hold buffers
(165 ps at SS: two on the port's branch, three after the gate) and is down to +32.4 ps of setup.
Both ends need their delay on their own branches, after the input buffer; the repair padded the
net that the branches share or gave up.

Worst endpoints, from sign-off's reports
----------------------------------------

**Setup, functional mode, SS: the 10 worst endpoints**

========== ======================= ===============================================
 Slack, ps Start point             Endpoint
========== ======================= ===============================================
      30.8 ``parent_out_ready``    ``u_parent_tx.read_pointer[1]$_SDFFE_PP0P_/D``
      31.2 ``parent_out_ready``    ``u_parent_tx.read_pointer[6]$_SDFFE_PP0P_/D``
      31.6 ``parent_out_ready``    ``u_parent_tx.u_buffer.u_ram/ren_in``
      32.4 ``parent_in_valid[1]``  ``u_parent_rx.input_valid[1]$_SDFF_PP0_/D``
      32.6 ``parent_out_ready``    ``u_parent_tx.read_pointer[0]$_SDFFE_PP0P_/D``
      35.9 ``parent_in_data[42]``  ``u_parent_rx.ready_q$_SDFF_PP0_/D``
      37.7 ``parent_in_valid[0]``  ``u_parent_rx.input_valid[0]$_SDFF_PP0_/D``
      39.1 ``parent_out_ready``    ``u_parent_tx.read_second$_SDFF_PP0_/D``
      39.3 ``child_out_ready[14]`` ``u_egress[14].g_entry[5].stored[6]$_DFF_P_/D``
      39.7 ``parent_out_ready``    ``u_parent_tx.read_pointer[3]$_SDFFE_PP0P_/D``
========== ======================= ===============================================

**Hold, functional mode, FF: the 5 worst endpoints**

========== ========================================================== ===========================================================
 Slack, ps Start point                                                Endpoint
========== ========================================================== ===========================================================
     -20.1 ``parent_in_valid[1]``                                     ``u_parent_rx.ready_q$_SDFF_PP0_/D``
      -3.4 ``parent_out_ready``                                       ``u_parent_tx.u_buffer.u_ram/ren_in``
      10.5 ``u_lane[2].u_ingress[1].g_entry[2].stored[5]$_DFF_P_/QN`` ``u_lane[2].u_ingress[3].g_entry[0].stored[16]$_DFF_P_/SI``
      11.6 ``u_lane[2].u_ingress[3].g_entry[2].stored[7]$_DFF_P_/QN`` ``u_lane[2].u_ingress[3].g_entry[2].stored[24]$_DFF_P_/SI``
      12.3 ``u_lane[0].u_ingress[2].g_entry[2].stored[3]$_DFF_P_/QN`` ``u_lane[0].u_ingress[2].g_entry[3].stored[16]$_DFF_P_/SI``
========== ========================================================== ===========================================================

**Hold, shift mode, FF: the 5 worst endpoints**

========== =========================================================== ===========================================================
 Slack, ps Start point                                                 Endpoint
========== =========================================================== ===========================================================
      10.5 ``u_lane[2].u_ingress[1].g_entry[2].stored[5]$_DFF_P_/QN``  ``u_lane[2].u_ingress[3].g_entry[0].stored[16]$_DFF_P_/SI``
      11.6 ``u_lane[2].u_ingress[3].g_entry[2].stored[7]$_DFF_P_/QN``  ``u_lane[2].u_ingress[3].g_entry[2].stored[24]$_DFF_P_/SI``
      12.3 ``u_lane[0].u_ingress[2].g_entry[2].stored[3]$_DFF_P_/QN``  ``u_lane[0].u_ingress[2].g_entry[3].stored[16]$_DFF_P_/SI``
      12.3 ``u_lane[3].u_ingress[0].g_entry[2].stored[23]$_DFF_P_/QN`` ``u_lane[3].u_ingress[0].g_entry[0].stored[24]$_DFF_P_/SI``
      13.0 ``u_egress[7].g_entry[5].stored[13]$_DFF_P_/QN``            ``u_egress[6].g_entry[7].stored[13]$_DFF_P_/SI``
========== =========================================================== ===========================================================

What followed
-------------

The port input paths got RTL that lets the late input select last, and the hold ECO got a
functional round that pads each end on its own branch (run record Speed grade: port paths and
hold at 1.1 GHz).
