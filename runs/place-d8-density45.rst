Placement density (place-d8-density45)
======================================

Cells and macros fill 47% of the core, so the placer's default target density of 0.60 leaves the
east ends of the north and south bands empty, and the egress queues of children 7 and 15 sit up
to 30 um west of their pins. We placed the netlist of place-d8 again at a target of 0.45 to see
whether spreading the cells costs timing.

==================== ======== ======= ======== ======== ======== ==========
Run                  Density  WNS ps  Hold ps  Overflow Cells    Wire um
==================== ======== ======= ======== ======== ======== ==========
place-d8             0.60     52.6    -10.4    0.096    47,547   421,642
place-d8-density45   0.45     8.3     -10.0    0.097    47,862   456,691
==================== ======== ======= ======== ======== ======== ==========

It does. The wire grew by 8%, and the worst end moved from the grant register to the entry check
of lane 2 (``u_lane[2].entry_fail``, 8.3 ps), whose path runs from the bank select through the
bank mux, because the cells around the channels spread apart. The density stays at 0.60.

Unchecked
---------

Congestion was compared only by the placer's estimate of the global routes. In both runs the
busiest 5% of the bins were at 0.94 and 0.91 of the horizontal capacity, and the busiest 1% at
1.23, so routing may still move cells there.
