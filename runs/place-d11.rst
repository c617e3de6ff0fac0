Placement at the chosen egress depth (place-d11)
================================================

The RTL of commit f63624a at its egress depth of 11 was synthesized with module paths in the cell
names (as for place-d8) and taken through detailed placement by ``make detail_place``. The
outline came out at 309.96 x 103.14 um of core for 8,964 um2 of cells, counted with their scan
flops, and 6,086 um2 of macros::

    Outline: cells 8964 um2 with scan flops, macros 6086 um2, core 309.96 x 103.14 um, utilization 47.1%
    Scan flops: 13053 swapped, 4 kept plain in the reset synchronizers
    Lane 0: 1664 cells fenced into its channels

Results
-------

======================== ==================
Figure                   place-d11
======================== ==================
WNS, slow corner         -15.8 ps
TNS                      -15.8 ps
Worst hold, fast corner  -9.9 ps (no clock tree yet)
Final overflow           0.097
Placement violations     0
Cells                    55,266 (SLVT 4.6%)
Cell area                9,462 um2
Utilization              48.6%
======================== ==================

Slacks are with ideal clocks, placement parasitics, the functional SDC and its 5% derates. The
floorplan check passed all 26 items after detailed placement and all 25 after global placement,
and the early sign-off run on the global placement ended in SIGNOFF PARTIAL with lock, placement
(taps), exceptions, sdc and constrained passed.

Worst paths
-----------

========= =========================================== ==========================================
Slack ps  Start                                       End
========= =========================================== ==========================================
-15.8     rst_n                                       child_in_ready[7]
2.9       u_lane[0].grant_event[21]                   u_lane[0].entry_fail
18.1      rst_n                                       child_out_valid[7]
25.6      rst_n                                       child_in_ready[5], child_out_valid[15]
38.8      u_lane[2].u_ingress[2].filled[0]            u_lane[2].u_bank[3].u_ram/addr_in[7]
39.5      rst_n                                       u_egress[15].g_entry[10].stored[7]
========= =========================================== ==========================================

The one miss is the reset bound of 1,000 ps, less the 400 ps output delay, from ``rst_n`` through
the clear of ``u_main_reset.port_enable`` to the ready of child 7. It is wire. ``rst_n`` enters at
the west edge, the synchronizer was placed 84 um east of it, and ``child_in_ready[7]`` leaves at
the east end of the north edge, so the path crosses the whole block::

     5   29.2  161.0  112.3  430.3 ^ load_slew7219/Y (BUFx3_ASAP7_75t_R)
     2   11.2  134.0  110.9  541.2 v _1260_/Y (NOR2x1_ASAP7_75t_SL)
     1    6.6   39.0   72.6  613.8 v output1059/Y (BUFx2_ASAP7_75t_L)

Placement repairs only slew and load, so the long fan-out of ``port_enable`` is left with weak
buffers. The same path launched by the clock has 108.8 ps to spare, and in place-d11-buses the
reset path itself had 135.1 ps. The RTL needs no change for it.

The entry check path of lane 0 runs from the bank select bit of the grant register through a
buffer that loads 34 pins and an AND2 that loads 32, through the bank mux, and then through two
``FAx1`` cells that synthesis used for the parity of the check bits (198 and 216 ps at slew
230 ps). The same path had 105 to 208 ps to spare in lanes 1 to 3, so lane 0 lost its margin to
its placement and buffering, not to its logic. place-d11-buses shows both paths clear once the
buses are on their layers.

Unchecked
---------

Hold is not judged before the clock tree. The fast-corner misses of about 10 ps are at the
parent receive buffer's write data pins. The planned buses are not yet on their layers, because
the per-net layer setting waits for its hook in tools/. The scan chains are not
stitched.
