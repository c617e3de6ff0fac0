Reset paths to the lane write registers
=======================================

The second review of the plan found that an asynchronously asserted reset could reach the table
write registers of the four lanes in different cycles (case C1 of the design review). The reset
synchronizer now ends in two plain flops, and their output is an ordinary synchronous data input
of every register it resets. This run checks that the paths from the last of those flops to the
four lanes' write registers are timed like any other path, so that all four copies of the table
see the reset in the same cycle.

It was run with the open timer on the detailed placement of commit fe7c751 (``make
detail_place``), with the flow's functional constraints, the slow Liberty and placement
parasitics, ideal clocks::

    report_checks -from u_main_reset.reset*/CLK -to u_lane*.write_pending*/D

==================== ================ ===============
Endpoint             Setup slack, ps  Hold slack, ps
==================== ================ ===============
u_lane[0]            580.2            279.2
u_lane[1]            536.8            309.6
u_lane[2]            371.3            470.7
u_lane[3]            366.6            474.8
==================== ================ ===============

All four paths are constrained and met. The hold figures are before the clock tree, and the
fast corner was not loaded in this run. Sign-off's slack and constrained checks judge the same
paths on the routed layout.
