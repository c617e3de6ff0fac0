Release 1.1: events with bad parity dropped at ingress
======================================================

From release 1.2 the drop of events with bad parity is part of the specification and of the RTL,
and this document stays as the record of release 1.1. The patches, the ECO stage and the make
targets that it names are those of commit e263b70. One behaviour differs in 1.2.
``parent_in_ready`` counts the word being taken only when it has a good slot, so with 63 words in
the receive buffer a word with no good slot no longer holds the link off for a cycle
(Cormorant-MSR specification, section Queues).

Release 1.0 forwards an event whose payload parity is bad like any other and only counts it. In
release 1.1 such an event is still counted, and is then dropped at the port where it came in. It
makes no lookup and no copy, and the port is never held off for it. Good events are routed
exactly as in 1.0, at the same throughput (four lookups a cycle, one event a cycle into each
child) and the same latencies (5, 9 and 9 cycles).

The change came after layout, so it is made as an engineering change order (ECO) on the routed
database of release 1.0. The RTL, scripts and testbench of 1.0 stay as they are, and make still
rebuilds 1.0 from them. The change to the RTL, to the reference model and to the testbench is kept
as patches in ``eco/``, which make applies to a copy in the build folder. This document is the
specification of 1.1 where it differs from 1.0. Everything it does not mention is as in the
Cormorant-MSR specification and the Cormorant-MSR interface.


Rule for 1.1
------------

This replaces the last paragraph but one of section Routing of the specification.

   Payload parity is checked at each ingress port. An event with bad parity is counted
   (``CHILD_PARITY[c]`` or ``PARENT_PARITY``) and dropped at its port. It takes no lookup, makes
   no copy for any child or for the parent, is not counted in ``CHECK_FAIL``, and its port is not
   held off for it. A child event with header bit 26 set has its payload parity checked and is
   dropped in the same way.

The first item of section Routing then reads: when header bit 26 is set and the payload parity
is good, the event goes to the parent unchanged, without a lookup and without the entry check.

Seen at the ports, 1.1 behaves as 1.0 would on the same input with each bad child transfer
replaced by a cycle in which ``child_in_valid[c]`` is low, and with each bad parent slot removed
(a good slot 1 behind a bad slot 0 moved down, and a word left empty replaced by a cycle in which
``parent_in_valid`` is 0). There are two differences. ``CHILD_IN[c]``, ``CHILD_PARITY[c]``,
``PARENT_IN`` and ``PARENT_PARITY`` also count the removed events, and ``parent_in_ready`` keeps a
place for a word in the input register before its parity is known (section Parent port). This
is the reference that the testbench of 1.1 checks against.

Other sentences of release 1.0 change with the rule.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - 1.0
     - 1.1
   * - A copy is dropped in exactly three cases (specification, Drops and backpressure)
     - A copy is dropped in exactly three cases, and a whole event is dropped before its lookup
       when its payload parity is bad. That drop is counted, like every event taken, in
       ``CHILD_IN[c]`` or ``PARENT_IN``, and in ``CHILD_PARITY[c]`` or ``PARENT_PARITY``, and in no
       other counter.
   * - Words stay whole and in order (specification, Queues)
     - Words stay in order. A word with a bad slot keeps its good event, in slot 0.
   * - Nothing is lost (specification, Lanes; interface, Contention)
     - No good event is lost.
   * - No word that was transferred is ever lost (interface, Link transfers)
     - No good event that was transferred is ever lost.
   * - A child whose lane grants it nothing can make four transfers in four cycles, and its ready
       is low in the fifth (interface, Link transfers)
     - The same holds for four transfers of good events. Bad events in between do not count.


Child ports
-----------

A child event is dropped at the ingress queue write. The transfer itself is unchanged: it happens
at an edge where ``child_in_valid[c]`` and ``child_in_ready[c]`` are both high, whatever the
data. An event with bad parity taken at that edge is not written into the queue, and it is
counted in ``CHILD_IN[c]`` and ``CHILD_PARITY[c]`` with the usual delay of the counters. The
queue's write pointer, its occupancy and the next value of ``child_in_ready[c]`` are what they
would be without the transfer.

So a child can send bad events at its full rate and ``child_in_ready[c]`` never falls for them.
The ready rule of the interface still holds with "events" read as the good events held in the
queue. For example, a queue that holds three good events and takes a bad one at an edge with no
grant still holds three, and ready stays high in the next cycle. Ready is registered, so it does
not depend on the data offered in the same cycle. A bad event therefore waits for ready like any
other, and when the queue is full of good events, a bad one behind them waits until a place
frees.

Bits 11:0 of ``child_in_data[c]`` now decide whether an event is stored, so a source must drive
them to known values whenever ``child_in_valid[c]`` is high.

We drop at the write and not at the grant. At the grant the bad event would already hold a queue
place, and removing it there would cost its port a cycle of the queue head or hold ready low for
it.


Parent port
-----------

A parent word is taken like any other, at an edge where ``parent_in_valid[0]`` and
``parent_in_ready`` are high, whatever its parity. It is checked slot by slot at the receive
buffer write, one edge after the input register. Only valid slots are checked and counted, so
the data of slot 1 in a word with ``parent_in_valid`` 1 is ignored. Each valid slot with bad
parity is dropped. What is written depends on the two slots.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Slot 0
     - Slot 1
     - Written into the receive buffer
   * - good
     - good
     - the word as received, two events
   * - good
     - bad or absent
     - slot 0 alone, as a single event
   * - bad
     - good
     - the event of slot 1, moved down to slot 0, as a single event
   * - bad
     - bad or absent
     - nothing

When nothing is written, the buffer's write pointer and count do not move, so dropped words never
take room in the buffer. ``parent_in_ready`` is registered as in 1.0. It is high in the cycle
after edge k exactly when the words in the buffer after edge k, plus one for a word taken at edge
k, are fewer than 64. The word taken at edge k is counted whatever its parity, because its parity
is known only at the buffer write one edge later. So when the buffer holds 63 good words, a bad
word taken at edge k holds ready low for the one cycle after it, and ready rises again after edge
k+1 once the word has been dropped. Nothing is lost. Checking the parity on the link's data ahead
of the input register would remove that cycle, at the cost of a parity tree on the path from the
parent data pins to the ready register. It is left out of this ECO, and the cycle is listed as a
limit of release 1.1.

The scheduler of the west column sees only the buffer count. A word that is not written takes no
read cycle, so it costs the parent dispatch nothing, and a table write is scheduled exactly as in
1.0 whether or not a bad word arrives in the same cycle. The dispatch phase flop keeps running
and is not touched by a drop. A word is sent to lanes 0 and 2 or to lanes 1 and 3 by the phase of
the cycle in which it is read, as before. A single event, also one that was moved down from slot
1, goes to the lower lane of that pair, and the higher lane's slot goes to its children.

For example, take a word with a bad slot 0 and a good slot 1, read in an even cycle. The good event
goes to lane 0 alone, and lane 2 serves its children in the grant cycle of that word. If the next word is a good
pair and is read in the next (odd) cycle, it goes to lanes 1 and 3 as usual.


Counters
--------

The counters keep their meaning and timing. ``CHILD_IN[c]`` and ``PARENT_IN`` count every event
taken, bad ones included, and ``CHILD_PARITY[c]`` and ``PARENT_PARITY`` count the bad ones, so
the good events of a port are the difference. A bad event is never counted in ``CHECK_FAIL``,
``CHILD_DROP``, ``UP_DROP`` or ``PARENT_OUT``, because it makes no lookup and no copy. For
example, a child that sends 10 events, 3 of them with bad parity, to a tag whose entry fails its
check reads ``CHILD_IN`` 10, ``CHILD_PARITY`` 3, and ``CHECK_FAIL`` of its lane rises by 7.


Resets
------

A bad event is taken only where a good one would be, so the reset rules of the interface hold
unchanged. While ``rst_n`` is low no port takes a transfer. A bad event taken at an edge before
``rst_n`` falls has already been dropped at that edge (child) or is dropped at the next one
(parent). The main reset then clears the counters, so whether its count reached them first is not
visible afterwards. After ``rst_n`` rises, the first transfer can come at edge 6, and a bad event
taken there is counted and dropped like any later one. The fabric reset alone does not touch
routing or counting, so bad events are dropped and counted while ``hresetn`` is low.


Order, throughput and latency
-----------------------------

Events keep their order from one source to one destination. A drop removes an event from its
stream and changes nothing about the order of the rest. A child's good events enter its queue in
the order in which they were taken. In a parent word, slot 0 is still the older event, also when
it was moved down from slot 1, and every later word is dispatched in a later cycle.

A good event passes exactly the stages and edges of 1.0, so the latencies stay 5, 9 and 9 cycles.
The drop adds no stage, and a dropped event uses no grant cycle, lookup or buffer read, so the
throughput of good events is that of 1.0.


Netlist change
--------------

The change is made on the netlist of the routed database, gate by gate, by the ECO stage
(``flow/eco_parity.tcl``, ``make parity_layout``). It finds every net and cell by query from the
RTL's register names (``u_lane[L].u_ingress[k].accepted``, ``parity_error``,
``u_parent_rx.input_valid``, ``input_data``, the receive counters and the buffer macro's
``wdata_in`` pins) and from the port names, and it fails if any of them is missing. New cells are
named ``eco_...``. Each child gets the same 18 gates.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - New cells of child ``c`` (``eco_child<c>_...``)
     - Count
     - Job
   * - ``parity_level0_*``, ``parity_level1_*`` (XOR2)
     - 9
     - first two levels of the parity of bits 11:0, taken behind the first buffer of each data pin
   * - ``parity_late`` (XOR2), ``parity_late_inverted`` and ``parity_third_inverted`` (XNOR2)
     - 3
     - both polarities of the last two partial parities
   * - ``parity_odd`` (XOR2)
     - 1
     - odd payload parity, for the counters
   * - ``valid_early``, ``valid_early_inverted`` (AND2), ``valid_good`` (AO22)
     - 3
     - valid and even parity, built so that only the latest partial parity passes one gate; it
       drives every former load of the valid input, so the queue's write, pointers, occupancy
       and ready see only good events
   * - ``taken_bad`` (AND4)
     - 1
     - raw valid, odd parity, ``child_in_ready`` and the inverted main reset: the new input of
       ``parity_error``
   * - ``taken`` (OR2)
     - 1
     - the former input of ``accepted`` (now good events only) or a bad event: the new input of
       ``accepted``, which counts every event taken

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - New cells of the parent port (``eco_parent_...``)
     - Count
     - Job
   * - ``parity0_*``, ``parity1_*`` (XOR2, XNOR2)
     - 24
     - parity of each slot from the input register's flops, both polarities
   * - ``second_dropped`` (OR2), ``write_absent`` (AO21)
     - 2
     - the receive buffer write, low when no good event is left; it drives every former load of
       ``input_valid[0]``
   * - ``keep_absent`` (OR3)
     - 1
     - the slot-1 valid bit written, high only when both slots are good; it drives every former
       load of ``input_valid[1]``
   * - ``first_taken``, ``second_taken`` (INV), ``first_bad``, ``second_bad`` (NOR2),
       ``one_bad`` (XOR2), ``count0`` to ``count3`` (AND2, AND3)
     - 9
     - new inputs of ``parent_in_count[1:0]`` and ``parent_parity_count[1:0]`` from the raw
       valid flags
   * - ``move_odd0``, ``move_odd1``, ``move_even0``, ``move_even1`` (BUF)
     - 4
     - slot 0's parity, buffered for each half of the data bus
   * - ``word0`` to ``word31`` (AO22)
     - 32
     - write data bits 31:0 of the receive buffer: slot 1's event when slot 0 is bad

That is 288 gates for the children and 72 for the parent, 360 in all. The gates that fed the
counter flops before (each queue's own parity tree and the parent counters' inputs, with four
hold buffers on them) have no load left and are removed, 168 cells. Scan inputs are never moved,
so the chains are those of 1.0.


Layout ECO
----------

The stage reads release 1.0's final database and works on it in one session.

1. The filler cells are taken out and the global router starts an incremental session.
2. The netlist change above is made.
3. Each new cell is put at the mean position of the pins on its nets, and legalized with every
   released cell locked, so that only new cells move.
4. The touched nets are routed incrementally, then in detail.
5. The layout is extracted and timed. The parity now sits in front of each queue's write logic,
   and 13 paths into that logic missed setup at the slow corner by up to 30 ps. Their released
   cells were swapped to the faster threshold voltage of the same footprint (23 cells), which
   moves nothing and needs no new wire.
6. The new paths from the data pins to the counter flops are short, and on such port paths
   sign-off reads hold up to 20 ps worse than the flow's extraction. A delay cell goes in front of
   each new counter input with less than 25 ps of hold, sized by what is missing (13 cells), and
   these are placed and routed like the gates.
7. The fillers are put back, the layout is extracted again, a last swap of threshold voltage
   mends the one path that the delay cells slowed, and the database is written. The flow's final
   report and GDS merge follow as for 1.0 (``make parity_gds``).

A first version tapped the data pins directly. It met timing, but sign-off's electrical check
failed because a port then drove logic without a buffer in between, and its parasitics check
failed because new instances and nets shared names. The record of the ECO runs gives the steps.


Frozen items
------------

The configuration of 1.1 (``signoff/msr_parity.toml``) starts from the routed DEF of release 1.0
and keeps the placement (no released cell moved or removed), the clock tree, the pins and their
order, the ports and the outline. The 168 removed gates are listed as exceptions by name, with
the reason. Sizes may change, and only threshold-voltage swaps of the same footprint are made.


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 400
     - 18 gates for each child and 72 for the parent are 360, plus at most one delay cell in front
       of each of the 32 new counter inputs of the children, 392
   * - ``cells_removed``
     - 168
     - exactly the gates that lose their loads; any other removal also fails the frozen placement
   * - ``cells_moved``
     - 0
     - no released cell moves
   * - ``cells_resized``
     - 64
     - threshold swaps on the write logic of the 16 ingress queues, at most four cells each
   * - ``nets_rerouted``
     - 1,640
     - the stage makes or reconnects 820 nets, and the detailed router may move at most as many
       neighbours aside

Every limit of the specification applies to 1.1 as to 1.0, through the same locked limits.


What was run
------------

``make signoff`` from a clean checkout of commit e263b70 rebuilt release 1.0, made this ECO on
its routed database and judged both (run record "Release run of 1.0 and 1.1"). For 1.1 the
sign-off gave SIGNOFF PASS with 29 checks passed, among them frozen (7 of 7, the 168 swept gates
excepted by name) and the goals above (373 cells added, 168 removed, 0 moved, 23 resized, 1,446
nets rerouted). Setup is +14.8 ps at SS and hold +12.5 ps at FF in both modes, against +37.1 and
+12.4 ps for 1.0. ``signoff run --release`` on that build passed too. The project's own checks of
1.1 all passed: scan shift on the ECO netlist, clock insertion and skew, bus layers, SLVT,
four-state, clock gates, the hold report, the equivalence of the ECO netlist with the patched
RTL, the patched bench with its directed run, the views and their checks, and the comparison of
the pins and abstract with 1.0's. The released netlist was also proved equal to the released
RTL again.

The directed run ``test=parity_drop`` is an extra bench of the sign-off configuration, because
a design has twelve runs at most. It counts for coverage and mutants, but not for the bench check
and not at a release, so the project runs it itself in CI and in ``make signoff``
(``make parity_drop``). The four-state bench of 1.1 does not judge ``scan_out``, which on the
routed netlist is the last flop of a chain, without reset or function outside shift. The
testbench of 1.0, run once on the netlist of 1.1, fails the five runs that send events with bad
parity (run record "Testbench of 1.0 on the netlist of 1.1").

The order of the work differs from the rule that the specification and the reference model come
before the RTL. The RTL patch was written together with this document, and the model and
testbench patch after both, from this document, and it was extended once the review's findings
had been entered.
