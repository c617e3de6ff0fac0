Clock tree at egress depth 11 (cts-d11-stock, cts-d11)
======================================================

We took the placement of place-d11-buses through ``make cts`` twice from the same
``3_place.odb``. Both runs take the SRAM clock pins off the clock net before the tree is built,
set the clock wire estimate to M5, and after the tree give each SRAM clock pin a buffer of its own
beside the nearest leaf buffer of the free-running register tree. The SDC is then read again with
``clock_tree_built`` set, so that the port budgets count from the tree's mean arrival, and setup
and hold are repaired with a hold margin of 15 ps.

The first run (cts-d11-stock) left the choice of cells and slew to the tree builder. It picked
RVT buffers and aimed the leaves at 37.5 ps, which gave nine levels and an insertion delay of 396
to 438 ps at the slow corner by its own estimate, 88 ps over the limit of 350 ps, with 41.8 ps of
skew and a largest slew of 44.4 ps at a register.

The plan's trunk of SLVT buffers and the 60 ps limit on the clock-pin slew at the typical corner
both leave room here. The second run (cts-d11) gives the builder SLVT buffers from BUFx4f to BUFx24,
a leaf slew of 55 ps and a skew bound of 60 ps, which keeps 20 ps of the 80 ps limit for
routing. Its estimate was 283 to 325 ps of insertion, 42.2 ps of skew and a largest slew of
54.9 ps for clk, and 71 to 76 ps with 4.8 ps of skew for hclk.

The 103 registers of hclk get a tree of two levels in the west column. Each of the 331 clock
gates drives a tree of its own (the buffers named after the gated nets): in the final layout no
gate output reaches a register directly, only buffers. The builder balances these trees against
the free-running branches.

=============================== =============== ===============
Figure                          cts-d11-stock   cts-d11
=============================== =============== ===============
Tree buffers, clk               1,037 RVT       774 SLVT
Levels                          8 to 9          7 to 10
Insertion, slow, builder        396 to 438 ps   283 to 325 ps
Skew, builder                   41.8 ps         42.2 ps
Hold buffers after the tree     8,362           5,053
Setup WNS after repair          +1.2 ps         +16.0 ps
Worst hold after repair         +5.3 ps         +14.2 ps
=============================== =============== ===============

The builder's figures price the tree's wires by the layers that they will be routed on. Our own
measurement of the routed layout (route-d11) is the one to judge the limits by. No trunk of our
own was written, because the builder's tree meets the limits with room after routing.

The slower tree also cost 3,300 more hold buffers. Most hold misses after the tree are scan hops
and flop-to-flop paths within a few microns, which must cover the skew between neighbouring
leaves, so a faster tree with the same skew needs fewer of them.

Unchecked
---------

The SLVT share was not counted after the tree and repair, which swapped 3,397 cells to another Vt
in the stock run and a similar number in cts-d11.
