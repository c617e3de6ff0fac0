Release 1.6 ECO: the request waits for the reset
=================================================

Cause
-----

A table write caught by ``hresetn`` could write the value that ``ahb_hwdata`` carried during
reset. ``hresetn`` raises ``ahb_hreadyout`` at once through ``early_port_enable``, but the
slave's synchronous ``hclk_reset`` follows two ``hclk`` edges later. At the first edge after the
fall the slave was still in state WAIT with ``start`` true, so it loaded the held tag and entry
from the bus, where the master in reset drives 0 or anything else, and raised ``write_request``.
The request stayed up until ``hclk_reset`` cleared it, two cycles, long enough for the ``clk``
side to issue the write to all four lanes. With hwdata 0 every event of the tag was then lost
without a count. A write sampled right behind another one starts later, so the window moved by
one or two edges.

Fix
---

The held data are still loaded at the start edge. The request rises two edges later, from the
two unused state codes: WAIT goes to HOLD (6), then LAUNCH (7), then WRITE or READ, and the set
term of both requests is LAUNCH with idle acknowledges. A fall before the start edge is seen by
``hclk_reset`` at the launch edge at the latest, and its clear wins, so the request never rises
with data from the bus in reset. A fall after the start edge leaves good data, and the write is
performed or not. The same holds for counter reads. Each table write and counter read gets two
more wait states. A main reset seen in HOLD or LAUNCH ends the access with ERROR, as in WRITE.

The change is ``eco/launch_rtl.patch`` on the patched copy of 1.5, with the testbench task
``test_reset_write`` in ``eco/launch_bench.patch``. Sign-off takes at most 12 runs of the
design's own bench, and the design already lists 12, so the task runs at the end of the run
``fabric_reset``. ``+test=reset_write`` runs it alone.

Test
----

The task sweeps the fall of ``hresetn`` over the whole data phase of a write of tag
0x06F (old entry to child 0, new entry to child 1), in steps of 50 ps, alone and sampled in the
last cycle of a write to another tag, with hwdata 0 and random in turn while the master is in
reset. Each fall is followed by one probe from a child of each lane and one from the parent,
which must all follow the old entry or all the new one, and the new one if the write had shown
its OKAY.

======= ============================================= ===========================================
RTL     Alone                                         Behind
======= ============================================= ===========================================
1.5     291 falls: 250 new, 41 garbled (0.001 to      371 falls: 79 old, 250 new, 42 garbled
        2.001 ns)
1.6     371 falls: 81 old, 290 new, 0 garbled         452 falls: 161 old, 291 new, 0 garbled
======= ============================================= ===========================================

The sweep runs to 2.5 ns past the longest data phase, which is two ``hclk`` cycles shorter on
the RTL of 1.5, so it has fewer falls there. That run gives 144 mismatches, below the bench's
stop at 200.

A typical failure on the RTL of 1.5::

    MISMATCH at 463000 ps: table write alone, hresetn fell 0.001 ns after its address phase with
    hwdata 0 in reset: all five probes of tag 111 (children 8, 3, 12, 7 and the parent) reached
    no port and 0 lookups failed their check, expected all to reach child 0 (old entry 10000001)
    or all child 1 (new entry 10000002)

The counts are those of the task alone; at the end of ``fabric_reset`` (``hclk`` at 1.994 ns
there) the RTL of 1.6 gives 80 old and 290 new of 370 falls alone and 160 old and 289 new of 449
behind, none garbled. ``make read_zero_bench_negative`` now also requires the run
``fabric_reset`` to fail on the RTL of 1.5 with such a mismatch.

Spares
------

The base holds every register of the slave in states 6 and 7, so the new next state is an
override of the base's D inputs of ``state[2:0]`` and ``response_q``, and the launch replaces
``start`` on one pin of each request's set gate. With A the slave in state 6 or 7 without
``ahb_hready`` and W the start edge without ``ahb_hready``:

=============== =====================================================================
Register        Next state
=============== =====================================================================
``state[2]``    W or (D2 and not (A and ``state[0]`` and not ``main_in_reset``))
``state[1]``    D1 and not (A and ``main_in_reset``)
``state[0]``    (D0 and not (A or W)) or (A and not (``main_in_reset`` or (``state[0]`` and ``access_table``)))
``response_q``  D or (A and ``main_in_reset``)
=============== =====================================================================

The AHB-Lite slave's cluster had six gates left that serve (two NAND2, two OAI22, one AOI22, one
AO22) and four inverters, so eight of its cells and six of the parent receiver's cluster, 8 um
south of it, are used (flow/spares_used.csv): NAND2 and NOR2 for the state decode and the launch,
OAI22 as NAND2, AO22 and AOI22 with both inputs of a pair on one net where a pair needs only one,
and two inverters. 48 nets are routed: the 20 of 1.5, 14 new nets, 13 base nets that the spares
tap (``_0056_`` already in 1.5) and the parent receiver cluster's TIELO.

Checks
------

The first layout of the stage (routed DEF MD5 67ff44ee) set the requests from state 7 without a
main reset. The
equivalence checker found it different from the RTL (``the designs differ at
u_lane[3].u_bank[3].u_ram.we_in in frame 627``). A comparison of the slave's next-state cones
with the RTL over all 8 states and random inputs (200,000 draws) showed why: the base's gate of
``write_request`` ANDs the inverse of ``acknowledge_sync[0]`` into the whole D input, which is
right for ``start`` but not for state 7 with a busy acknowledge, a state that cannot be reached.
The launch now has the other terms of ``start`` (the base's AND4 of idle acknowledges and both
domains out of reset), in the RTL and in the layout, which takes two more spares.

The second layout (routed DEF MD5 6831cd78):

* equivalence checker on the ECO netlist against the patched RTL: ``Verdict: EQUIVALENT``;
* the next-state cones of the slave's ``state``, ``ready_q``, ``response_q``, requests and
  ``read_data_q[0]`` against the RTL over all states, 200,000 random draws: no difference;
* the patched testbench, 13 runs and the drop run, on the RTL, and its 13 runs on the ECO
  netlist: all pass;
* the router on the scratch copy: 3,004 markers, as in 1.5, none on the 48 changed nets;
* ``make ndr_spacing``: 48 nets checked, ``PASS``;
* ``make check_spares`` with the list: 84 passed, ``ahb_slave: 10 spare cells and 16 used`` and
  ``parent_rx: 20 spare cells and 6 used``, 22 of 607 used in all;
* ``make read_zero_equivalence_negative``: the base netlist differs from the patched RTL, as it
  must.

Timing through the 14 new gates, with the flow's parasitics of the ECO at the slow corner and
the functional constraints (``report_checks -through`` their outputs):

=================== ========== =================================================================
Mode                ``hclk``   Worst slack through the new gates
=================== ========== =================================================================
func, setup         2.0 ns     +247.5 ps, ``ahb_haddr[15]`` to ``state[0]``
workload, setup     1.818 ns   +65.5 ps, the same path
hold, fast corner              +32.4 ps, ``ahb_hready`` to ``state[1]``
=================== ========== =================================================================

The setup path is the zero read path of 1.5 with the new AO22 of ``state[0]`` at its end, which
takes 76 ps. The hold path skips the base's hold buffers on ``ahb_hready``. Sign-off's own
figures are in the run record "Release run of 1.6".
