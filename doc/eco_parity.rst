Release 1.1: events with bad parity dropped at ingress
======================================================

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
