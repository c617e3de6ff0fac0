Hold buffers by endpoint class (hold-buffers, route-tree)
=========================================================

The routed layout of route-final held 7,916 hold buffers, most of the growth from 55,500 cells
at placement to 64,700 after routing: 5,307 from the functional repair after the tree, 628 from
the shift-mode repair and 1,981 from the repair at global routing. The repair names each one
``hold`` and a number. ``make hold_report`` (scripts/hold_buffers.tcl) finds every such instance
in a database, checks the count against the stages' logs, and sorts the buffers by the
endpoints that they feed. Its negative case (``make hold_report_negative``) fails on a damaged
database, on a hold buffer in front of a clock pin and on a count that the logs do not match.

Where they went
---------------

``make hold_report`` follows each hold buffer forward to the registers, SRAM pins and ports
that it feeds, and back to the registers and ports that launch its data. With the extracted
SPEF and the fast corner's Liberty it also reads the worst hold path into every endpoint. The
launch column is the early clock arrival at the launching register (the input delay's
reference for a port), the capture column the late arrival at the endpoint, and the skew is
their difference less the reconvergence credit. The last column is the part of the hold
buffers' delay on those paths that the skew alone accounts for.

====================== ======= ========= ========= ========== ======== ===========
Class                  Buffers Endpoints Launch ps Capture ps Skew ps  From skew
====================== ======= ========= ========= ========== ======== ===========
Scan hop                 4,541     3,418     174.7      205.7     17.0        76%
Input port               1,908     4,855     175.9      201.3     25.2        73%
SRAM input                 796       743     180.1      215.6     18.0        48%
Clock-domain crossing      429        46      43.2      208.4    165.2   98% (shift)
Register to register       170       826     174.3      202.7     27.4        68%
Output port                 72        65     169.8      204.4     26.5       100%
Total                    7,916
====================== ======= ========= ========= ========== ======== ===========

The crossings are timed in mode shift, where hold between the clocks is checked. Of the input
port buffers, 1,500 sit behind ``child_in_data``, 297 behind ``parent_in_data``, 60 behind
``ahb_hwdata`` and 53 behind ``scan_in``. Eight of the output port buffers serve ``scan_out[15]``
in shift, the rest ``child_out_data``. The SRAM buffers range from 3 at ``u_lane[3].u_bank[2]``
to 174 at ``u_parent_rx.u_buffer``.

Cause
-----

Every class is driven by the clock more than by the data. Three causes stand out.

The fabric tree is short. At the fast corner the hclk registers are clocked at 43 ps and the
clk registers at 208 ps, so each table write and counter read path from hclk to clk needs
165 ps of hold delay in shift. All 429 crossing buffers and the eight at ``scan_out[15]`` are
that difference.

The SRAMs are clocked after the registers that feed them. Each SRAM clock pin has a buffer of
its own on the input net of the nearest leaf, and that buffer, driving the 25 fF pin, is about
10 ps slower than the leaf buffers beside it. At the fast corner the SRAM clock pins see 208.6
to 224.1 ps late, and the registers that launch their addresses and data 176.7 to 183.7 ps
early, 18 ps apart on average after the reconvergence credit. With the 50 ps hold time that
is about half of the SRAM buffers' delay. One path from the report::

    21.35  180.56 ^ clkbuf_leaf_66_clk/Y (BUFx4f_ASAP7_75t_SL)
     1.65  182.20 ^ u_lane[0].write_tag_held[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    29.04  281.49 v hold15184/Y (BUFx2_ASAP7_75t_R)
    31.62  216.28 ^ sram_clock_buffer_1/Y (BUFx4f_ASAP7_75t_SL)
     2.89  219.17 ^ u_lane[0].u_bank[1].u_ram/clk (fakeram7_256x32)
   -25.45  201.72   clock reconvergence pessimism
    50.00  251.72   library hold time
            30.89   slack (MET)

Scan hops cross between leaves. The buffered hops have a nominal skew of only 2.5 ps, but the
5% derate on the branches below the last shared driver adds 14 ps that the reconvergence
credit does not give back. The chains are stitched by location before the tree exists, so
many neighbours hang on leaves that part high in the tree:

=============================== ====== ============
Levels below the shared driver  Hops   Hold buffers
=============================== ====== ============
0 (same leaf)                    3,274            6
1 to 2                           4,460          289
3 to 4                           2,949        1,363
5 to 7                           2,350        2,886
=============================== ====== ============

The input port class has the same origin. Port budgets count from the mean clock arrival, and
the capturing registers are clocked later than that mean and take the late derate on their
whole tree, 25 ps on average.

Fixes in the tree and the chains
--------------------------------

Three changes went into the hook after the tree (flow/clock_tree_repair.tcl):

* A chain of BUFx2 SLVT buffers at the ``hclk`` port delays the fabric tree until its mean
  register latency meets the main clock's at the fast corner (17 stages). The crossings then
  need no hold delay in shift. It comes out about 30 ps long at the slow corner.
* Each SRAM clock buffer takes its input one level above the nearest leaf, so the SRAMs are
  clocked about one stage earlier. Two levels up gave fewer SRAM buffers but more of the others
  and less setup slack (7,097 in all at global routing).
* The scan chains are re-ordered along the tree (flow/scan_restitch.tcl). Each chain keeps its
  flops, its ports and the lockup latch, and each stretch of flops on one clock is walked leaf by
  leaf, east along the south half and back west, so that neighbours share the lowest tree net.
  The chain file is written again, and ``make scan_sim`` passes on the new order.

Trials of each step from the same placement, at global routing:

================================== =========== ============= ============ =============
Figure                             hold-base   hclk, SRAMs   + chains     route-tree
================================== =========== ============= ============ =============
Hold buffers after tree, func      5,307       4,822         1,710        1,653
Hold buffers after tree, shift     628         143           112          147
Hold buffers at global routing     1,938       1,799         1,078        1,053
Hold buffers of the ECO            \-          \-            \-           56
SRAM input class                   788         192           207          197
Crossing class                     429         39            39           43
Scan hop class                     4,473       4,434         311          353
Input port class                   1,980       1,968         2,159        2,128
Setup WNS at global routing (SS)   +28.3 ps    +23.3 ps      +24.5 ps     see below
================================== =========== ============= ============ =============

The first three columns are trial runs on the placement of route-final (hold-base) and of the
next rebuild (the ``+ chains`` column, whose own baseline had 6,761 buffers). route-tree is the
rebuilt layout with all changes, the new grid and bus layers, through the ECO: 2,914 hold
buffers in all against 7,916 in route-final. Its figures from the router's extraction after the
ECO: func setup +41.5 ps, func hold +12.2 ps, shift hold +13.1 ps.

Re-ordering nearly doubles the wire of the scan hops (32 mm to 57 mm) and raised the input port
class by about 400 buffers in the trial, for reasons we have not found. The chains are re-ordered
after the tree, so CI, which stops at placement, sees the order by location.

Not checked
-----------

The input ports, now three quarters of the buffers, are untouched. Their capture registers are
clocked later than the mean arrival that the port budgets count from.
