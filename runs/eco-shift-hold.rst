Shift-mode hold ECO on the routed layout (eco-shift-hold)
=========================================================

The second whole sign-off run left shift-mode hold open at the fast corner::

    hold/shift/FF  -8.4 ps, 3 endpoints from scan_in to the chain heads
    hold/shift/TT  -0.6 ps, 1 endpoint from scan_in[14] to its chain head

Why the repair after the tree missed them
-----------------------------------------

Shift-mode hold was repaired once, in the hook after the clock tree, on placement estimates and
with a margin of 15 ps. The repair at global routing works in the functional mode, where the
hold of the scan inputs and of the crossings is cut, so nothing looked at shift again. Routing
then took up to 25 ps from these paths: the head of chain 14
(``u_counters[1].u_core.g_counter[0].value[30]``) met 15 ps after the tree and missed by 9.0 ps
on the router's extraction of the routed layout (sign-off read -8.4 ps there, so this
extraction is 0.6 ps more pessimistic). A wider margin after the tree was tried before
(run record shift-hold-margin): 40 ps cost 13,374 buffers and still missed.

First try: repair again at global routing
-----------------------------------------

A hook after global routing repaired shift-mode hold on the global routes with a 5 ps margin
(run grt-shift). The global-route estimate read the hold of the request synchronizer's first stage
(``u_ahb_slave.u_request_sync.stage[0][1]``, an ``hclk`` to ``clk`` crossing timed in shift)
at -32 ps, where extraction later read -4.8 ps. The repair put 470 buffers in, and the padded
crossing then broke its functional bound of one ``clk`` period by 51 ps (func setup -51.4 ps).
The hook was dropped.

Fix: an ECO stage with extracted wires
--------------------------------------

``make eco`` (flow/eco_shift_hold.tcl) takes the routed layout after density fill, extracts it
with the kit's rules, times the shift constraints, and repairs hold in shift at the fast corner
to a margin of 3 ps without moving other cells. It then routes the changed nets incrementally,
places fillers again, extracts once more and writes the layout as the fill result of the flow
variant ``eco``, from which the final report and the GDS are made. flow/eco_report.tcl times
both modes before and after, each in a session of its own, and the make rule prints:

=============================== ========== ==========
Figure (router's extraction)    Before     After
=============================== ========== ==========
func setup, worst               +28.25 ps  +28.25 ps
func hold, worst                +8.23 ps   +8.23 ps
shift hold, worst               -4.79 ps   +8.23 ps
hold buffers added              0          72
=============================== ========== ==========

That is run eco-a (the new power grid and the timed ``hresetn`` release, before the bus layer
and clock tree changes). Sign-off run eco-a then passed ``slack`` with 42 of 42 items: setup
+31.8 ps at SS, hold +9.4 ps at FF in both modes, +18.2 ps at TT.

Unchecked
---------

The margin of 3 ps rests on one comparison of the two extractions, on the layout before this
ECO. The ECO repairs hold alone. A setup miss that it caused would show in the after report and
in sign-off, not be repaired.
