Cormorant-MSR interface
=======================

Cormorant-MSR (top module ``msr``) is the multicast spike router of one cluster. It takes 32-bit
events from sixteen child links and from the parent link, looks each one up in its connectivity
table, and sends copies to the children and to the parent. The table is written and the counters
are read over an AHB-Lite slave. This document gives what is seen at the ports and registers, and
it is the reference for the testbench. How the block works inside is described in the
specification. The event and entry formats and the routing rules are in the specification,
section Events and table entries.

There are two clocks. The main clock ``clk`` runs at 1.0 GHz, or at 1.1 GHz in the speed grade of
release 1.3, and clocks all links. The fabric clock ``hclk`` runs at 500 MHz, is asynchronous to
``clk`` and clocks the AHB-Lite slave. ``clk`` runs without stopping, and ``hclk`` may stop between
accesses. Each clock has its own active-low reset.

The one parameter is ``EGRESS_DEPTH``, the number of entries of each egress queue, not counting
the queue's output register. It is 11, chosen at the first synthesis, and may be set from 4 to 12.
It changes how many copies a stalled child can hold before copies are dropped, and nothing else at the ports.


Ports
-----

Child ``i`` uses bits ``32i+31:32i`` of ``child_in_data`` and ``child_out_data`` and bit ``i`` of
the valid and ready ports. Slot 0 of the parent link is bits 31:0 and slot 1 bits 63:32.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 1.0 GHz (1.1 GHz in the speed grade)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Main reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - Fabric reset, active low
   * - ``child_in_valid``
     - in
     - 16
     - clk
     - Child ``i`` offers an event
   * - ``child_in_data``
     - in
     - 512
     - clk
     - Event offered by child ``i``
   * - ``child_in_ready``
     - out
     - 16
     - clk
     - The ingress queue of child ``i`` can take an event
   * - ``child_out_valid``
     - out
     - 16
     - clk
     - An event for child ``i`` is offered
   * - ``child_out_data``
     - out
     - 512
     - clk
     - Event offered to child ``i``
   * - ``child_out_ready``
     - in
     - 16
     - clk
     - Child ``i`` takes the offered event
   * - ``parent_in_valid``
     - in
     - 2
     - clk
     - Valid bit of each slot, slot 1 only together with slot 0
   * - ``parent_in_data``
     - in
     - 64
     - clk
     - Two events, slot 0 is the older one
   * - ``parent_in_ready``
     - out
     - 1
     - clk
     - The block can take a word
   * - ``parent_out_valid``
     - out
     - 2
     - clk
     - Valid bit of each slot, slot 1 only together with slot 0
   * - ``parent_out_data``
     - out
     - 64
     - clk
     - Two events, slot 0 is the older one
   * - ``parent_out_ready``
     - in
     - 1
     - clk
     - The parent takes the offered word
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - Slave select
   * - ``ahb_haddr``
     - in
     - 16
     - hclk
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - Transfer type (IDLE 0, BUSY 1, NONSEQ 2, SEQ 3)
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - Write when high
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - Transfer size, only 2 (word) is legal
   * - ``ahb_hburst``
     - in
     - 3
     - hclk
     - Ignored
   * - ``ahb_hprot``
     - in
     - 4
     - hclk
     - Ignored
   * - ``ahb_hmastlock``
     - in
     - 1
     - hclk
     - Ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - Write data, valid in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - Bus ready, high in the last cycle of the current data phase on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - Low in a wait state and in the first cycle of an ERROR response
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - High in both cycles of an ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - Counter value in the last cycle of a counter read, 0 in every other cycle
   * - ``scan_en``
     - in
     - 1
     - static
     - High in scan shift, must be low in functional operation
   * - ``scan_in``
     - in
     - 16
     - shift
     - Scan chain inputs, unread in the RTL and connected when the chains are stitched
   * - ``scan_out``
     - out
     - 16
     - shift
     - Scan chain outputs, low in the RTL and driven by the chains after stitching

Each link and AHB-Lite input goes to a register, and each output comes from a register, in
some cases combined with the reset enable described under Reset at the ports. No path runs from an
input port to an output port.

The external delays below are the block's port constraints. They are counted from the mean clock
arrival at the port registers, with a minimum of 0. The inputs are driven by a
``BUFx4_ASAP7_75t_R`` and the outputs drive 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 20

   * - Ports
     - Clock and mode
     - Input delay
     - Output delay
   * - ``child_*``
     - ``clk`` (1.0 ns), func
     - 400 ps
     - 400 ps
   * - ``parent_*``
     - ``clk`` (1.0 ns), func
     - 550 ps
     - 550 ps
   * - ``ahb_*``
     - ``hclk`` (2.0 ns), func
     - 1.0 ns
     - 1.0 ns
   * - ``scan_*``
     - ``clk`` and ``hclk`` (10 ns), shift
     - 2.0 ns
     - 2.0 ns


Link transfers
--------------

A transfer on a child link or on the parent link happens at a rising edge of ``clk`` at which
valid and ready are both high. The block's ready outputs come from registers and do not depend on
the valid input of the same cycle. A source may raise or drop valid at any time, and only the
edge at which both are high counts. When the block raises one of its own valid outputs, it holds
valid high and the data unchanged until the transfer. Only the assertion of ``rst_n`` ends such an
offer early. The block never waits for ready before raising valid. While one of the block's valid
outputs is low, its data outputs are unspecified and may change in any cycle, also during and
after a reset.

**Child inputs.** Each child has a four-entry ingress queue, which holds good events only (see
Events with bad parity below). ``child_in_ready[i]`` is high in a cycle exactly when the ingress
queue of child ``i`` held fewer than four events after the previous edge and the main domain is
out of reset. For example, a child whose lane grants it nothing can make four transfers of good
events in four cycles, and its ready is low in the fifth. Bad events taken in between do not
count, so a child can send bad events at its full rate and its ready never falls for them. When
the queue is full of good events, a bad event waits for ready like any other.

**Child outputs.** Each child has an egress queue of ``EGRESS_DEPTH`` entries and an output
register, so it holds up to ``EGRESS_DEPTH + 1`` events. A child may hold ``child_out_ready`` low
for as long as it likes. That does not stall the lanes or any other child, because copies that find
its queue full are dropped and counted in ``CHILD_DROP[i]``.

**Parent input.** A word carries one or two events. ``parent_in_valid`` is 1 for one event in
slot 0 and 3 for two events, of which slot 0 is the older. The parent must not drive 2, and
the block's response to it is not specified. A word is transferred at an edge where
``parent_in_valid[0]`` and ``parent_in_ready`` are high, whatever the parity of its slots. The
receive buffer holds 64 words, and a word that has a good slot (slot 0 good, or slot 1 valid and
good) takes one of them. A word taken at edge ``k - 1`` is written into the buffer at edge ``k``
when it has a good slot. ``parent_in_ready`` comes from a register. With ``n`` the number of words
held in the buffer after edge ``k``, ``parent_in_ready`` is high in the cycle after edge ``k``
exactly when the main domain is out of reset and

* ``n`` is below 63 and a word with a good slot was taken at edge ``k``, or
* ``n`` is below 64 and no word, or a word with no good slot, was taken at edge ``k``.

So with 63 words in the buffer after edge ``k``, a word with two bad slots (or a single bad event)
taken at edge ``k`` leaves ``parent_in_ready`` high, and a word with a good slot holds it low for
the next cycle. No good
event that was transferred is ever lost. While the parent sends a word every cycle and no table
write is made, ``parent_in_ready`` stays high. Each table write holds the reading of the receive
buffer for one cycle.

**Events with bad parity.** An event whose payload parity is bad (the exclusive OR of its bits 11:0
is 1) is taken like any other, counted, and dropped at its port. It makes no lookup and no copy, and
it is counted in ``CHILD_IN[i]`` and ``CHILD_PARITY[i]``, or in ``PARENT_IN`` and ``PARENT_PARITY``,
and in no other counter, so the good events of a port are ``CHILD_IN[i] - CHILD_PARITY[i]`` or
``PARENT_IN - PARENT_PARITY``. A child event is dropped at the edge at which it is taken. A parent
word is checked slot by slot at the next edge, and only valid slots are checked and counted, so the
data of slot 1 in a word with ``parent_in_valid`` 1 is ignored.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Slot 0
     - Slot 1
     - Kept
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

Seen at the ports, the block behaves as it would on the same input with each bad child transfer
replaced by a cycle in which ``child_in_valid[i]`` is low, and each bad parent slot removed as in
the table, where a word left with nothing becomes a cycle in which ``parent_in_valid`` is 0.
The one difference is that ``CHILD_IN[i]``, ``CHILD_PARITY[i]``, ``PARENT_IN`` and
``PARENT_PARITY`` also count the removed events. This holds for ``parent_in_ready`` too, and for
order, latency and throughput.

Because the parity decides what is stored, a source must drive known values on
``child_in_data`` bits ``32i+11:32i`` whenever ``child_in_valid[i]`` is high, on ``parent_in_data``
bits 11:0 whenever ``parent_in_valid[0]`` is high, and on bits 43:32 whenever
``parent_in_valid[1]`` is high.

**Parent output.** Words leave in the same format, with ``parent_out_valid`` 1 or 3 and slot 0
the older event. A word holds two events when the merge queue holds two or more at the cycle the
word is formed, and one otherwise.


Latency
-------

Latency is counted from the edge of the input transfer (edge 0) to the edge of the output
transfer, with ready held high, no other traffic on the way, and no table write in flight. The
block holds each such latency at the value below. The bounds are the limits of the
specification, and the testbench measures against them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 31 31

   * - Edge
     - Child to child
     - Parent to child
     - Child to parent
   * - 0
     - ingress queue write
     - input register in the west column
     - ingress queue write
   * - 1
     - grant, bank address
     - receive buffer write
     - grant, bank address
   * - 2
     - entry register (bank multiplexer, check)
     - receive buffer read address
     - entry register
   * - 3
     - lane result register
     - buffer read data register
     - lane result register, up copy formed
   * - 4
     - egress queue write (into the output register when empty)
     - lane parent-slot register
     - up station in the west column
   * - 5
     - output transfer
     - grant, bank address
     - merge queue write
   * - 6
     -
     - entry register
     - transmit buffer write
   * - 7
     -
     - lane result register
     - transmit buffer read address
   * - 8
     -
     - egress queue write
     - buffer read data into the output register
   * - 9
     -
     - output transfer
     - output transfer
   * - Latency
     - 5
     - 9
     - 9
   * - Bound
     - 9
     - 10
     - 10

The child to parent column holds both for an up copy formed from a table entry and for a child
event with the header up bit set, which passes the lane stages without a table read.

Contention adds cycles. A child waits for its turn in its lane, a table write takes one grant
cycle of all four lanes, and a parent word waits one cycle for each table write issued ahead of it.


AHB-Lite slave
--------------

An access is sampled at a rising edge of ``hclk`` at which ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (NONSEQ or SEQ). Its data phase starts in the next cycle. An IDLE or
BUSY transfer with ``ahb_hsel`` high gets a zero-wait OKAY. ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hmastlock`` are not used, so a burst is served as a sequence of single accesses.

Three kinds of access are answered with OKAY, and all others get an ERROR response. A word read of
the table or of the eight unused counter words is called a zero read below. It returns 0 and has
no other effect, since the table cannot be read back.

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 12 28

   * - Access
     - ``ahb_haddr``
     - ``ahb_hwrite``
     - ``ahb_hsize``
     - Action
   * - table write
     - 0x0000 to 0x0FFC, bits 1:0 zero
     - 1
     - 2
     - writes ``ahb_hwdata`` to entry ``ahb_haddr[11:2]`` of all four table copies
   * - counter read
     - 0x1000 to 0x10DC, bits 1:0 zero
     - 0
     - 2
     - returns counter ``ahb_haddr[11:2]`` on ``ahb_hrdata``
   * - zero read
     - 0x0000 to 0x0FFC or 0x10E0 to 0x10FC, bits 1:0 zero
     - 0
     - 2
     - returns 0 on ``ahb_hrdata``

The accesses that get ERROR are therefore a write from 0x1000 to 0x10FC, any access from 0x1100
to 0xFFFF, any size other than a word, an address with bits 1:0 not zero, and any access while
the main domain is in reset, except as given for both resets together under Reset at the ports. Releases up to 1.4 also answer a zero read with ERROR. From release
1.5 it ends with OKAY and 0, so that a read sweep of the block's address window, or one 64-word
burst over the counter words, raises no bus error.

A table write or counter read has one or more wait states and then one OKAY cycle, or the two
ERROR cycles when the main reset intervenes. A zero read has no wait state. Its data phase is a
single OKAY cycle with ``ahb_hrdata`` 0, as for an IDLE transfer, and the next access can be
sampled at the edge that ends it. For example, a 64-word INCR burst from 0x1000 reads counters 0
to 55 with wait states each, and words 56 to 63 then take one cycle each. An illegal access gets
the two ERROR cycles as the first two cycles of its data phase, unless the slave is still leaving
its own reset (see Reset at the ports), in which case wait states come first. A zero read that is
sampled while the slave sees the main domain in reset is answered as an illegal access.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Data phase cycle
     - ``ahb_hreadyout``
     - ``ahb_hresp``
     - ``ahb_hrdata``
   * - wait state (any number)
     - 0
     - 0
     - 0
   * - OKAY, last cycle
     - 1
     - 0
     - counter value for a counter read, 0 for a write
   * - OKAY, only cycle of a zero read
     - 1
     - 0
     - 0
   * - ERROR, first cycle
     - 0
     - 1
     - 0
   * - ERROR, second and last cycle
     - 1
     - 1
     - 0

The number of wait states is not fixed, because each table write and counter read crosses to
``clk`` and back. It depends on the phase of the two clocks. Such an access ends within 16 wait
states, or within 32 when its address phase comes in the first 16 ``hclk`` cycles after
``hresetn`` rises. The testbench treats a longer data phase as a failure.

A table write takes its data from ``ahb_hwdata`` in the data phase. The OKAY is given only after
the write has been issued to the four lanes, so the lookup of any event accepted at a port after
the OKAY cycle sees the new entry. A counter read returns the counter's value at some ``clk`` edge
between the end of the address phase and the OKAY cycle.

The next access may be sampled in the last cycle of a data phase, as AHB-Lite allows, and
accesses are performed in the order they are sampled.

A zero read is answered on the ``hclk`` side alone and never reaches the main domain, so a reset
of either domain cannot change it once it has been sampled. If ``hresetn`` or ``rst_n`` falls in
its data phase, the ports still show ``ahb_hreadyout`` 1, ``ahb_hresp`` 0 and ``ahb_hrdata`` 0 in
that cycle. A zero read sampled at the first ``hclk`` edge after ``hresetn`` rises also ends at
once with OKAY, where a table write or counter read gets wait states. After ``rst_n`` rises, zero
reads get ERROR up to the same edge as other accesses (see Reset at the ports).


Registers and counters
----------------------

The slave has no control registers. Its address space holds the connectivity table and 56
counters in 64 counter words. The table is write-only, and a read of it or of the eight words after
the last counter returns 0.

.. list-table::
   :header-rows: 1
   :widths: 22 18 8 16 36

   * - Address
     - Name
     - Access
     - Reset value
     - Meaning
   * - 0x0000 + 4t, t 0 to 1023
     - ``TABLE[t]``
     - W, reads 0
     - kept through both resets, unknown at power-up
     - Entry for tag ``t``, written to the four table copies together
   * - 0x1000 + 4i, i 0 to 15
     - ``CHILD_IN[i]``
     - R
     - 0
     - Events taken from child ``i``, bad ones included
   * - 0x1040 + 4i, i 0 to 15
     - ``CHILD_DROP[i]``
     - R
     - 0
     - Copies for child ``i`` dropped because its egress queue had no free place
   * - 0x1080 + 4i, i 0 to 15
     - ``CHILD_PARITY[i]``
     - R
     - 0
     - Events taken from child ``i`` with bad payload parity, which were dropped
   * - 0x10C0
     - ``PARENT_IN``
     - R
     - 0
     - Events taken from the parent link, each valid slot counted, bad ones included
   * - 0x10C4
     - ``PARENT_PARITY``
     - R
     - 0
     - Valid slots taken from the parent link with bad payload parity, which were dropped
   * - 0x10C8
     - ``UP_DROP``
     - R
     - 0
     - Up copies dropped because the merge queue had no free place
   * - 0x10CC
     - ``PARENT_OUT``
     - R
     - 0
     - Events sent on the parent link, each valid slot counted
   * - 0x10D0 + 4L, L 0 to 3
     - ``CHECK_FAIL[L]``
     - R
     - 0
     - Lookups in lane ``L`` whose entry failed its check bits
   * - 0x10E0 + 4k, k 0 to 7
     - none
     - R
     - 0
     - Unused counter words, read as 0

The counters are 32 bits wide, wrap, and are cleared by the main reset only. A counter that rises
by 1 every cycle wraps after about 4.3 s at 1.0 GHz and 3.9 s at 1.1 GHz, one that rises by 4 after
a quarter of that. In one cycle
``CHILD_DROP[i]`` and ``UP_DROP`` can rise by up to 4, ``PARENT_IN``, ``PARENT_PARITY`` and
``PARENT_OUT`` by up to 2, and the others by 1. A lookup of a child event with the header
up bit set is not looked up (no bank is read and no check is made), so it is not counted in
``CHECK_FAIL``. Lane ``L`` serves children 2L, 2L+1, 8+2L and 9+2L, and also looks up the parent
events dispatched to it. Which lane a parent event uses is not visible at the ports, so for parent
traffic only the sum of the four ``CHECK_FAIL`` counters can be predicted.

Each count reaches its counter at most two ``clk`` edges after the edge of the transfer, entry
check or drop that causes it. Once no port has made a transfer for 32 ``clk`` cycles, the counters
hold their exact counts.

Nothing in the table is reset. An entry that software has never written gives unspecified
routing, so software writes every entry that traffic will use before the traffic starts.


Contention
----------

These are the cases where two requests meet on one address or resource, with their outcome or
the statement that the order is free.

**Copies from several lanes into one egress queue.** Each lane sends at most one copy to a child
in a cycle, so an egress queue can receive up to four copies at one edge. They are written in lane
order 0 to 3 and leave the child link in that order. When fewer places are free than copies
arrive, the copies of the lower lanes are kept and the rest are dropped and counted in
``CHILD_DROP``. A place freed by an output transfer at the same edge counts as free. For example,
with ``EGRESS_DEPTH`` 11, a queue that holds 11 events, whose child does not take one at that edge,
and that receives copies from lanes 0, 2 and 3 keeps the copy of lane 0 and drops two.

**Order.** Events from one source to one destination keep their order. All events of a child
use the lane of that child in order, and the events of a parent word and of successive words
reach the lanes oldest first. The order between events of different sources at one destination
is free, except that copies written at the same edge leave in lane order.

**Children of one lane.** The four children of lane ``L`` are granted round robin in the order 2L,
2L+1, 8+2L and 9+2L, and the child after the last granted one goes first. After a main reset, child
2L goes first. A child with an event waiting is therefore granted within four child grants of its
lane. A grant cycle goes first to a table write, then to a parent event that has been dispatched to
the lane, and only then to a child. A lane takes a parent event at most every other cycle (lanes 0
and 2 in one phase, lanes 1 and 3 in the other), so the children of a lane keep at least half of
its grant cycles while no table write is made.

**Table write and lookup of the same entry.** A table write takes one grant cycle in all four
lanes, so no lookup is granted in that cycle. A lookup granted before it reads the old entry and a
lookup granted after it reads the new one. Seen from the ports, an event accepted after the
OKAY of the write sees the new entry, and an event accepted before the OKAY may see either.
Successive writes to one entry take effect in the order of their accesses.

**Parent word and table write.** The parent dispatch and the table writes share one scheduler. A
pending table write has priority, so the parent word waits one cycle in the receive buffer and is
dispatched in the next cycle. No good event is lost and the parent order is kept, and if the buffer
fills the link is held off by ``parent_in_ready``.

**Up copies from four lanes at once.** Up copies enter a merge queue of eight events, up to four
at one edge, in lane order 0 to 3. When fewer places are free than copies arrive, the copies of the
lower lanes are kept and the rest are dropped and counted in ``UP_DROP``. A place freed by the word
written to the transmit buffer at the same edge counts as free. Up copies are dropped only when
the merge queue is full, which happens only while the transmit buffer is full or more than two up
copies a cycle arrive for some time. Behind the merge queue the transmit path holds 66 words (the
64-word buffer, the output register and a skid register). When it is full, a word taken by the
parent at edge ``k`` frees a place that the merge queue writes from edge ``k + 2``. For example,
four up copies arriving at one edge with an idle parent link are all sent, as two words in the
next two cycles, in lane order.

**Counter read while the counter changes.** The read returns the value at some ``clk`` edge
between the end of the address phase and the OKAY cycle. Which edge is free.

**Table write caught by a reset.** A table write that is in progress when ``rst_n`` or
``hresetn`` is asserted is performed in all four table copies or in none, so the entry holds its
old value or the one that the write carried in its data phase, never the value that the bus
drives during reset. A write that ended with OKAY has been performed.


Reset at the ports
------------------

``rst_n`` resets the main domain and ``hresetn`` the fabric domain. Each may be asserted at any
time, without regard to either clock, and each domain can be reset alone. ``rst_n`` may also be
released at any time. ``hresetn`` is released after a rising edge of ``hclk``, as AHB-Lite
specifies. Each reset must stay low for at least four cycles of its own clock, and both clocks
must run while either reset is low, because the registers behind it are reset synchronously and
each domain clears its end of the crossings from a synchronized copy of the other domain's reset.
The table keeps its contents through both resets. A bad event is taken only where a good one
would be, so these rules hold for bad events as well, and while ``hresetn`` alone is low, bad
events are dropped and counted as usual.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - While ``rst_n`` is low
     - While ``hresetn`` is low
   * - ``child_in_ready``, ``parent_in_ready``
     - 0 from the moment ``rst_n`` falls, no transfer is taken
     - unchanged, routing goes on
   * - ``child_out_valid``, ``parent_out_valid``
     - 0 from the moment ``rst_n`` falls
     - unchanged, routing goes on
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - every access ends with ERROR, except as under Fabric reset
     - 1 and 0 (OKAY) from the moment ``hresetn`` falls
   * - ``ahb_hrdata``
     - 0
     - 0
   * - counters
     - cleared
     - keep counting

**Main reset.** When ``rst_n`` falls, the ready and valid outputs of all links fall at once,
without waiting for a ``clk`` edge, and no link takes or gives a transfer until the domain is out
of reset again. All events inside the block are discarded without being counted, and the counters
are cleared. Counting as edge 1 the first rising edge of ``clk`` at which ``rst_n`` is high, the
ready outputs of every link are low after edges 1 to 4 and rise after edge 5, once the logic
behind each port is out of reset. The first transfer can therefore come at edge 6.

The slave learns of the main reset through synchronizers, so its view lags ``rst_n`` by a few
cycles. An access whose data phase ends within 8 ``hclk`` cycles after ``rst_n`` falls may still
end with OKAY, and then it was performed (a counter read then returns a value from before the
reset). Any other access in progress when ``rst_n`` falls, and any access while it is low, ends
with ERROR, except as under Fabric reset. A table write that ends with ERROR in this way was
performed in all four copies or in none. A zero read sampled before the slave sees the reset, which
is at most three ``hclk`` cycles after ``rst_n`` falls, still ends at once with OKAY and 0. That is
harmless, since a zero read performs nothing. After ``rst_n`` rises, and except as under Fabric
reset, an access whose address phase is sampled at or before the second ``hclk`` edge after ``clk``
edge 4 (counted as above) still gets the two ERROR cycles at once, and accesses sampled from the
third such edge on are served. Zero reads follow the same boundary, so one sampled at the second
edge gets ERROR and one sampled at the third ends at once with OKAY. The two-flop synchronizers
make this boundary exact in simulation. In silicon it can move by one ``hclk`` edge.

**Fabric reset.** While ``hresetn`` is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, as
AHB-Lite requires, and the master issues only IDLE transfers. An access in progress when
``hresetn`` falls is abandoned. If it was a table write, it is performed in all four copies or in
none, with the data of its data phase from before the fall. A counter read changes nothing, so one
that is abandoned has no effect. The main domain goes on routing and counting.

After ``hresetn`` rises, the slave serves all accesses, including one whose address phase ends at
the first ``hclk`` edge after the rise. Until its own logic is out of reset and the crossings to
the main domain are idle, it holds such an access with wait states. No access is lost and none is
answered OKAY without its effect. A table write or counter read sampled at one of the first four
``hclk`` edges after the rise is decided at the fifth such edge, as one sampled at that edge would
be. It gets ERROR when that edge lies at or before the boundary given under Main reset, and it is
performed when the edge lies past it, even if ``rst_n`` was still low when the access was sampled.
A zero read needs no wait state, so one sampled at the first edge after the rise ends at once with
OKAY and 0. It is decided at its own edge, and one sampled at or before the boundary is answered as
an illegal access.


Scan
----

In functional operation ``scan_en`` is low. In scan shift ``scan_en`` is high and both clocks come
from the tester at 10 ns. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. The 16 chains
are stitched in layout, hold all flops except those of the reset synchronizers, and differ in
length by less than 10%. The chain lengths are given with the netlist. While ``scan_en`` is high,
all clock gates pass their clocks.
