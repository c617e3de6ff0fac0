Cormorant-MSR specification
===========================

Cormorant-MSR is the multicast spike router of one cluster of our neuromorphic inference chip.
The chip has 32 clusters of 16 neuron cores, each cluster has one of these routers, and all 32 sit
under a root router. Events hop point to point up the tree and then fan out down it by table.

The router takes 32-bit events from its sixteen cores (the children) and from the root router
(the parent). It looks each event up in a 1,024-entry connectivity table and writes a copy into the
egress queue of every child that the entry names, and sends one copy to the parent when the entry
says so. It does four lookups a cycle and can deliver one event a cycle to each child. The block
is flat, in ASAP7 at 1.0 GHz, with about 50,000 cells and 18 SRAM macros. An AHB-Lite slave on the
500 MHz fabric clock writes the table and reads the counters.

Ports, registers, transfer timing, latency and reset behaviour at the ports are given in the
interface document (Cormorant-MSR interface). This document explains how the block does it. The
limits quoted here come from the customer's requirements, section Targets.


Events and table entries
------------------------

An event has a header with one field per tree level, a 10-bit connectivity tag and a 12-bit
payload with parity. Each router reads only its own header field.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Event bits
     - Field
   * - 31:27
     - root-level header field, not read here
   * - 26
     - cluster-level header bit ``up``
   * - 25:22
     - source core, passed through
   * - 21:12
     - connectivity tag
   * - 11:1
     - payload
   * - 0
     - even parity over bits 11:1

The payload parity is bad when the exclusive OR of bits 11:0 is 1.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Entry bits
     - Field
   * - 15:0
     - child mask, bit ``i`` for child ``i``
   * - 16
     - ``up``, send one copy to the parent
   * - 26:17
     - parent-level tag
   * - 27
     - ``mirror``, send a copy back to the child the event came from
   * - 31:28
     - check bits, bit 28+k is even parity over entry bits 7k+6:7k

An entry fails its check when ``entry[28+k]`` differs from the exclusive OR of
``entry[7k+6:7k]`` for any k from 0 to 3. Software writes whole 32-bit entries with their check
bits, and the block does not compute them.


Routing
-------

An event from child ``c`` is routed as follows.

* When header bit 26 is set and the payload parity is good, the event goes to the parent
  unchanged. It is not looked up, no bank is enabled for it and no entry check is made.
* Otherwise entry ``event[21:12]`` is read. When its check fails, the event produces no copy at all
  and ``CHECK_FAIL`` of the lane is counted.
* Otherwise each child ``i`` with mask bit ``i`` set gets the event unchanged, except child ``c``
  itself, which gets a copy only when ``mirror`` is set.
* When ``up`` is set, one copy goes to the parent. It is the event with bits 21:12 replaced by the
  parent-level tag ``entry[26:17]``, and all other bits unchanged.

An event from the parent is always looked up and its header is not read. The mask is used as it
is, and ``up`` and ``mirror`` are ignored, so nothing goes back up. A failed check drops it and is
counted as above.

Payload parity is checked at each ingress port, and an event with bad parity is counted and
dropped there. It is taken like any other event and counted in ``CHILD_IN[c]`` and
``CHILD_PARITY[c]``, or in ``PARENT_IN`` and ``PARENT_PARITY``. It takes no lookup, makes no copy
for any child or for the parent, is not counted in ``CHECK_FAIL``, and its port is never held off
for it. A child event with header bit 26 set is checked and dropped in the same way. A child event
is dropped at its ingress queue write. A parent word is checked slot by slot at the receive buffer
write, where each bad slot is dropped and a good slot 1 behind a bad slot 0 moves down to slot 0
(section Queues).

For example, take child 5 sending ``0x1952354B``. Its header bit 26 is 0, its source field is 5,
its tag is 0x123 and its parity is good. Let entry 0x123 be ``0xA55700A1``, which has mask 0x00A1
(children 0, 5 and 7), ``up`` set, parent-level tag 0x2AB, ``mirror`` clear and correct check bits.
Children 0 and 7 each get ``0x1952354B``, child 5 gets nothing because ``mirror`` is clear, and the
parent gets ``0x196AB54B``. Had the same event come from the parent, children 0, 5 and 7 would have
received it and nothing would have gone up.


Drops and backpressure
----------------------

Once an event has its lookup slot it never waits. Backpressure exists only at the ingress ports,
through ``child_in_ready`` and ``parent_in_ready``. An event with bad payload parity is dropped
whole at its port, before any lookup (section Routing). Apart from that, a copy is dropped in
exactly three cases.

* A copy for child ``i`` that finds the egress queue of child ``i`` full is dropped and counted in
  ``CHILD_DROP[i]``.
* An up copy that finds the merge queue full is dropped and counted in ``UP_DROP``.
* An event whose entry fails its check produces no copy, and the lookup is counted in
  ``CHECK_FAIL``.

This keeps the long buses one-way, and a stalled child cannot block the rest of the cluster. It
also breaks the dependency between up and down traffic through the root, which would otherwise
let the tree deadlock. The egress depth therefore changes the drop rate under bursts but not the
throughput. The merge queue fills only while the transmit buffer is full or up traffic stays
above two events a cycle, which is the parent link's rate.

When several copies meet at one queue in a cycle, they are written in lane order 0 to 3 and the
lower lanes are kept. The interface document, section Contention, gives the exact rule and the
other cases where requests meet.


Order
-----

Events keep their order from one source to one destination, and nothing else is ordered. This
follows from four properties of the design.

* All events of a child go through the one lane that serves it, in order, and all lanes have the
  same number of stages.
* An egress queue and the merge queue take same-cycle writes in lane order 0 to 3.
* The two events of a parent word go to a lower and a higher lane in the same cycle, slot 0 (the
  older) to the lower one, and each later word is dispatched in a later cycle. A slot 1 moved
  down to slot 0 is still older than every event of the later words.
* A table write delays the whole parent dispatch by one cycle, never a single lane's share of it.


Units and hierarchy
-------------------

The top module ``msr`` holds the units below. The floorplan finds the cells by these instance
names. After flat synthesis a macro is named like ``u_lane[0].u_bank[1].u_ram``.

.. list-table::
   :header-rows: 1
   :widths: 26 22 8 44

   * - Instance
     - Module
     - Count
     - Job
   * - ``u_main_reset``, ``u_fabric_reset``
     - ``msr_reset_sync``
     - 2
     - reset synchronizer of ``clk`` and of ``hclk``
   * - ``u_lane[L]``
     - ``msr_lane``
     - 4
     - lookup lane with its ingress queues, arbiter and banks, entry register, decode and lane
       result register
   * - ``u_lane[L].u_ingress[k]``
     - ``msr_ingress_queue``
     - 16
     - four-entry queue of one child, ready registered
   * - ``u_lane[L].u_arbiter``
     - ``msr_lane_arbiter``
     - 4
     - grants a table write, the parent slot or one of four children
   * - ``u_lane[L].u_bank[B]``
     - ``msr_table_bank``
     - 16
     - wrapper of one ``fakeram7_256x32`` (``u_ram``)
   * - ``u_egress[i]``
     - ``msr_egress_queue``
     - 16
     - up to four writes a cycle, one read, output register, drop count
   * - ``u_counters[S]``
     - ``msr_counters``
     - 5
     - counters of slice S (0 to 3) and of the west column (4), registered read tree
   * - ``u_parent_rx``
     - ``msr_parent_rx``
     - 1
     - input register, receive buffer, scheduler of parent dispatch and table writes
   * - ``u_parent_tx``
     - ``msr_parent_tx``
     - 1
     - up station, merge queue, transmit buffer, output register
   * - ``u_parent_rx.u_buffer``, ``u_parent_tx.u_buffer``
     - ``msr_parent_buffer``
     - 2
     - wrapper of one ``fakeregfile_64x64`` (``u_ram``)
   * - ``u_ahb_slave``
     - ``msr_ahb_slave``
     - 1
     - the ``hclk`` side, both ends of the crossings, access to the counter collector

Clock gates, synchronizers and the reset synchronizers are wrappers (``msr_clock_gate``,
``msr_sync``, ``msr_reset_sync``), so the cells behind them can change with the kit. The clock
gate instantiates ``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its test enable. ``msr_sync`` is two
plain flops reset in the destination domain.

Lane L serves children 2L, 2L+1, 8+2L and 9+2L, as its local ports 0 to 3. These are the two north
and the two south children of the vertical slice in which the lane sits.


Pipeline
--------

The interface document, section Latency, lists the pipeline edge by edge for the three paths.
Here we give where each register sits, because the placement of the registers is what makes each
long wire fit in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Register
     - Placed in
     - Feeds, in the next cycle
   * - ingress queue entries
     - lane channel
     - arbiter request, bank address
   * - bank address, grant
     - lane channel
     - the four banks of the lane
   * - entry register (after bank multiplexer and check)
     - lane channel
     - mask decode, mirror, up copy
   * - lane result register (event, mask, valid)
     - lane channel
     - lane result bus to all 16 egress queues, up bus
   * - egress queue entries and output register
     - north or south band of the child
     - child output pins
   * - input register (parent)
     - west column
     - receive buffer write
   * - receive buffer read data register
     - west column
     - parent dispatch bus to the lanes
   * - lane parent-slot register
     - lane channel
     - arbiter
   * - up station, one per lane
     - west column
     - merge queue
   * - transmit buffer read data and output register
     - west column
     - parent output pins

A child event is granted at edge 1 after its ingress transfer. At the grant the bank address goes
to the one bank of the lane that holds the tag (bank ``tag[9:8]``, address ``tag[7:0]``), and only
that bank is enabled. At edge 2 the read data pass the bank multiplexer and the check into the
entry register. At edge 3 the mask, with the mirror rule applied, and the event are
in the lane result register, and the up copy is formed. At edge 4 the copies are in the egress
queues. A copy that finds its queue empty goes straight into the output register, so it leaves at
edge 5. A parent event spends four edges in the west column and on the dispatch bus before it
reaches the same grant stage, and an up copy spends five edges on the up bus and in the west
column after the lane result register.

Each latency (5, 9 and 9 cycles) is at least one cycle inside its bound (9, 10 and 10), so one
station can still be added to a path after placement. If that is done, this specification, the
bus plan and the testbench change with it.


Lanes, parent slots and table writes
------------------------------------

Each lane arbiter grants one request per cycle, in this priority.

1. A table write, which takes the same cycle in all four lanes.
2. The parent slot, when the lane's parent-slot register holds an event.
3. The four children, round robin, starting from the child after the last one granted.

The west column has one scheduler for the parent dispatch and the table writes. In each cycle it
loads either the receive buffer's read data register with one parent word (a pair, or a single
event) or the table write register, never both. A pending table write has priority. Both paths
then have the same number of registers to the grant (one in the west column, one at the lane), so a
write's grant cycle cannot carry a parent event. A write costs the parent link one cycle, and the
link is held off by ``parent_in_ready`` if the receive buffer fills. No good event is lost.

A word read in cycle D goes to lanes 0 and 2 when D is even and to lanes 1 and 3 when D is odd,
by a free-running phase flop. Slot 0 goes to the lower lane and slot 1 to the higher one. A single
event goes only to the lower lane, and the higher lane's slot goes to its children. So each lane
has a parent slot every other cycle at most, the parent gets two lookups a cycle, which is its link
rate, and a slot that the parent does not use goes to the children.

A table write reaches the lanes on the table write bus (``write_strobe``, ``write_tag[9:0]``,
``write_entry[31:0]``), through the write register in the west column and a write register in each
lane. In its grant cycle each lane writes the entry, as given, into bank ``tag[9:8]`` at address
``tag[7:0]``. The write takes one cycle of all four lanes, that is four lookups. The customer's
requirements, in their description of the block, speak of one lookup slot, and we read that as
one cycle of the whole lookup stage, because the copy in each lane needs that cycle of its own bank.
Letting lookups of other banks go on in that cycle would put a bank compare into the grant, the
tightest loop of the lane, and writes are rare.

The AHB write ends with OKAY only after the write register in the west column has been loaded.
The acknowledge then crosses back through two ``hclk`` flops, and the OKAY cycle ends at least
4 ns after the load. The write reaches the banks two ``clk`` edges after the load, and an event
accepted at a port after the OKAY is granted one edge after its transfer at the earliest, so its
lookup always comes after the write.


Queues
------

**Ingress.** Each child has a four-entry queue in its lane's channel. ``child_in_ready`` is
registered from the occupancy the queue will have after the current edge, so a child that is
granted as fast as it sends does not see ready fall. An event with bad payload parity is taken and
counted but not stored. Its data is loaded into the free entry at the write pointer like any
other, which keeps the parity tree off the entries' clock gate enables, but the write pointer, the
occupancy and the next ``child_in_ready`` are what they would be without the transfer. The next
event overwrites the entry, and a child can send bad events at its full rate without ready
falling. We drop at the write and not at the grant, because at the grant the bad event would
already hold a place, and removing it there would cost the port a cycle of the queue head or hold
ready low for it.

**Egress.** Each child has a queue of ``EGRESS_DEPTH`` entries (planned at 8, 4 to 12 accepted, and set to 11 at the first synthesis)
and an output register, in the north or south band next to its own pins. It takes up to
four copies a cycle from the four lane result registers in lane order and sends one a cycle. A copy
that finds the queue empty goes straight into the output register. The entries form a ring with
one-hot pointers, and each entry is clock gated.

**Parent receive.** The input register feeds a 64-word receive buffer (``fakeregfile_64x64``,
64 bits a word) with 64 slot-1 valid flops beside it, because a word of two events has no spare
bit. Each valid slot of the input register is checked at the buffer write, and the data of an
invalid slot 1 is ignored. A word with two good events is written as received. A bad slot is
dropped, and a good slot 1 behind a bad slot 0 is moved down to slot 0 and written as a single
event, so slot 0 stays the older event. A word with no good slot is not written, so it takes no
room and no read cycle, and the scheduler goes on as if no word had come. Words stay in order.

``parent_in_ready`` is registered. After an edge at which a word with a good slot is taken (slot 0
good, or slot 1 valid and good), it is high when the buffer will hold fewer than 63 words.
After any other edge, with no word taken or a word with no good slot, it is high when the buffer
will hold fewer than 64. The words held after an edge count the word that the input register
writes at that edge and leave out the one read at it, so ready is high exactly when those words
and the word just taken, if it has a good slot, leave one place free. The parity of the word being taken is therefore read at the port, from
``parent_in_data`` bits 11:0 and 43:32, on the path to the ready register. A word with no good
slot then never holds the link off, also with 63 words in the buffer. For example, when the buffer
holds 63 words after an edge, ready stays high after it if the word taken at that edge has two bad
slots, and is low for the next cycle if that word has a good slot.

**Parent transmit.** Each lane's up copy is registered in an up station in the west column. A merge
queue of eight events takes up to four a cycle in lane order and writes one word a cycle (two
events, or one with slot 1 invalid) into the 64-word transmit buffer, with its own 64 slot-1 valid
flops. The buffer feeds the output register. Slot 0 is always the older event. The merge queue is
needed because four lanes can make four up copies in one cycle while the buffer has one 64-bit
write port.


AHB-Lite slave and clock crossings
----------------------------------

The slave runs on ``hclk``. It serves table writes at 0x0000 to 0x0FFF and counter reads at
0x1000 to 0x10DC. A word read of the table or of counter words 56 to 63 (0x10E0 to 0x10FC), called
a zero read, ends with OKAY and 0, and everything else gets ERROR. Releases up to 1.4 answer zero
reads with ERROR as well. The map, the accesses and the data phase are in the interface document,
sections AHB-Lite slave and Registers and counters. The tag is ``haddr[11:2]`` and the counter
index is also ``haddr[11:2]``.

While the slave's synchronized view of the main reset is low, the decode does not take a zero read
as an access at all. The slave treats the cycle like an IDLE transfer, so the zero read starts no
handshake and gets no wait state, not even at the first edge after ``hresetn`` rises, and once it
is sampled a reset of either domain cannot reach it. While that view is high, a zero read is taken
like any other access and gets ERROR, so the boundary after a main reset alone is the same for
every access.

Table writes and counter reads cross between ``hclk`` and ``clk`` by a request and acknowledge
handshake. The held tag, entry, index and counter value stay stable while the request is up and
have no reset, so a reset of either domain cannot turn a write into an all-zero entry. The held
data are loaded at the start edge, and the request rises two ``hclk`` edges later, from the two
otherwise unused state codes 6 and 7. An ``hresetn`` fall before the start edge has by then reached
the slave's synchronous reset, which clears the request, so a request never carries data that the
master drove while in reset, whatever the phase of the fall. The same holds for a counter read.
This costs two wait states. Releases up to 1.5 raise the request at the start edge itself. Both
ends of each handshake are reset when either domain is in reset. After a reset the slave holds each
access with wait states until its synchronized acknowledges read idle. The address-phase registers
load whenever ``ahb_hready`` is high and are not cleared by the slave's delayed internal reset, so
the first access after ``hresetn`` rises is captured and performed.

In mode ``func`` each crossing path is bounded by a maximum delay of one destination clock period
and its hold check is cut. The written reason is that the handshake samples the held data only
after two synchronizer stages. These exceptions stand in the functional constraints only.


Counters
--------

There are 56 counters of 32 bits. They are read only, wrap, and are cleared by the main reset.
The fastest counters rise by up to four a cycle, so at 1.0 GHz a counter wraps after at least
2^32 / 4 cycles, about 1.07 s, and software reads them far more often than that.

They sit in five ``msr_counters`` instances near what they count. Slice L holds the 13 counters of
its lane (``CHILD_IN``, ``CHILD_DROP`` and ``CHILD_PARITY`` of its four children and
``CHECK_FAIL[L]``), and the west column holds the four parent counters (``PARENT_IN``,
``PARENT_PARITY``, ``UP_DROP`` and ``PARENT_OUT``). A read goes through a registered read tree on the counter read bus. The
select is registered again in each slice, then the slice's read register takes the selected
counter, and the collector in the west column takes the slice's value, so a read spends three
``clk`` cycles from the select register to the collector. The select wire crosses up to 255 um,
and with the read multiplexer and the carry add behind it one cycle would not hold both. Each
counter register is clock gated through ``msr_clock_gate``, and the enable includes the synchronous
reset, so a counter is cleared even if it has no event during the reset.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Instance
     - Macro
     - Size (um)
     - Pins
   * - ``u_lane[L].u_bank[B].u_ram``, L and B 0 to 3
     - ``fakeram7_256x32`` (1RW)
     - 8.36 x 42.0
     - left edge, M4
   * - ``u_parent_rx.u_buffer.u_ram``, ``u_parent_tx.u_buffer.u_ram``
     - ``fakeregfile_64x64`` (1R1W)
     - 8.36 x 28.0
     - left edge, M4

Bank B of each lane holds tags 256B to 256B+255. A lookup enables only its own bank, and a write
enables bank ``tag[9:8]`` in all four lanes. The macros block M1 to M4 only, so M5 to M7 can cross
them.

The kit's views of both macros are typical only. The SRAM paths therefore carry a 10% derate in
timing, and all figures that rest on these views is an estimate. The typical read access is
218 ps and the setup of the inputs 50 ps, so with the derate we plan on 240 ps and 55 ps. The 64x64
model shipped with the kit has the wrong ports, so we use our own simulation model, written from the
pins of the LEF (``wclk``, ``wen_in``, ``waddr_in``, ``wdata_in``, ``wmask_in``, ``rclk``,
``ren_in``, ``raddr_in``, ``rdata_out``). Both of its clocks are ``clk`` and the write mask is all
ones. Read data appear after the read edge, and a word written in an earlier cycle reads back.

Each macro clock pin has a clock gate of its own (``msr_clock_gate``), enabled by the same signal
as the macro's enable pin: ``ce_in`` of a bank, ``wen_in`` and ``ren_in`` of a parent buffer. The
kit's views charge 1.345 pJ on every edge of a macro clock pin, enabled or not, which at 1.0 GHz is
2.69 mW a pin whether the macro is used or idle. A lane enables one of its four banks for a
lookup, so at four lookups a cycle three bank clocks of four stay still. A bank that is not
enabled keeps its read data, where the kit's model would drive them unknown. Nothing reads the
data of a bank that was not enabled, so the ports see no difference. The gates take the scan
enable as their test enable, so every macro is clocked in shift.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Domain
   * - ``clk``
     - 1.0 ns
     - 30 ps, 8 ps
     - everything but the AHB-Lite slave, at SS 0.63 V 100 C with OCV, hold also at FF
   * - ``hclk``
     - 2.0 ns
     - 60 ps, 8 ps
     - AHB-Lite slave and the ``hclk`` ends of the crossings, asynchronous to ``clk``

``rst_n`` resets the main domain and ``hresetn`` the fabric domain. Each domain has one reset
synchronizer (``msr_reset_sync``) with two parts.

* Two flops with asynchronous clear, released synchronously, give ``port_enable``. It falls at once
  when the reset input falls and rises two edges after the reset input rises. These two flops are
  not scan flops, because no ASAP7 scan flop has an asynchronous clear.
* Two further plain flops after them give ``reset``, the active-high synchronous reset. It is
  asserted two edges after ``port_enable`` falls and released two edges after it rises.

``port_enable`` is used only to AND the ready and valid outputs of the links (``child_in_ready``,
``child_out_valid``, ``parent_in_ready``, ``parent_out_valid``) and the matching accept terms, so
that no port takes or offers a transfer from the moment the reset input falls. Ready and valid
leave registers, and without this AND a registered ready could stay high for up to a cycle after
the reset was asserted and take a transfer into logic that is being reset. The path from these
flops to the ports gets a maximum delay constraint with its written reason.

On ``hclk``, ``ahb_hreadyout`` and ``ahb_hresp`` are held at 1 and 0 while ``hresetn`` is low, as
AHB-Lite requires. This hold must end at the first ``hclk`` edge after ``hresetn`` rises, because
an access can be captured at that edge and must then get wait states. ``port_enable`` rises one
edge too late for that, so the hold is taken from the first, asynchronously cleared stage of the
fabric reset synchronizer.

``reset`` drives all other registers, the clock gate enables of every register that it clears,
the table write strobe path and the decision to answer an AHB access with ERROR. The gates of the
macros and the two gates of the AHB-Lite slave's held data and collector have no reset term, since
nothing behind them is cleared by a reset and the tables keep their contents. Its assertion is therefore synchronous and timed
like any register path, and all registers of a domain see it in the same cycle. This matters for
the table write. If the asynchronous reset reached the four lanes' write strobes directly, they
could see it in different cycles and the four table copies could differ. With the two further
flops, all four copies are written or none.

Each domain learns of the other's reset through a ``msr_sync`` of the other domain's ``reset``,
ORed with its own, and uses the result only for its end of the crossings.

**Main reset alone.** From the moment ``rst_n`` falls, no link takes or offers a transfer. Two edges
later the queues, pipeline registers and counters of the main domain are cleared, so the events
inside the block are lost without being counted. A bad event taken before ``rst_n`` falls has been
dropped at that edge (child) or is dropped at the next one (parent), and whether its count reached
the counters first is not visible once they are cleared. The tables keep their contents. The fabric
domain goes on, and the slave answers all accesses with ERROR while it sees the main domain in
reset. The ready outputs rise again once the logic behind them is out of reset, about five edges
after ``rst_n`` rises.

**Fabric reset alone.** While ``hresetn`` is low the slave holds ``ahb_hreadyout`` high and
``ahb_hresp`` at OKAY, as AHB-Lite requires, and the master issues only IDLE. The main domain goes
on routing and counting, bad events included, and the tables keep their contents. A table write
caught by ``hresetn`` is performed in all four copies or in none, because it is issued by a single
register load in the west column, and when it is performed it writes the data of its own data
phase, because its request rises only after the reset would have been seen. After ``hresetn`` rises, the slave holds the first access with
wait states until its own state is out of reset and the acknowledges read idle, and then performs
it. A zero read at that edge is answered at once, since it does not use the crossings.


Modes and scan
--------------

There are two modes, each with its own constraints. In mode ``func`` the clocks run at 1.0 ns and
2.0 ns and are asynchronous, and ``scan_en`` is low. The crossing and reset exceptions described
above apply only in this mode. In mode ``shift`` both clocks come from the tester at 10 ns and are
timed together as one synchronous pair, ``scan_en`` is 1, and the clocks keep their names ``clk``
and ``hclk``. All paths between the two clocks, scan hops included, is then timed for setup and
hold.

Every flop except the four of each reset synchronizer and the spare flops (see Spare cells) is a
scan flop, about 11,500 in all. They are
stitched by location after a first global placement into 16 chains from ``scan_in[k]`` to
``scan_out[k]``, about 720 flops each, within 10% of each other. A shift load therefore takes about
720 cycles, or 7.2 us at 100 MHz. No chain ends on the first stage of a synchronizer. Where a chain
passes between ``hclk`` and ``clk`` flops a lockup latch is placed at the change. This is needed
because the ``clk`` tree is much longer than the small ``hclk`` tree (about 300 ps against 100 ps
of insertion), so a hop from an ``hclk`` flop to a ``clk`` flop would otherwise miss hold by about
150 ps in shift. Queue entries, output registers and counters are clock gated through
``msr_clock_gate``, whose test enable is ``scan_en``, so the gated flops shift too.


Floorplan
---------

The outline is a 3:1 rectangle of about 300 x 100 um of core, placed between the two core rows of
the cluster. Its derivation is under Budgets. The outline was fixed at RTL freeze (core 309.96 x 103.14 um,
die 314.28 x 107.46 um) from the first synthesis at the chosen egress depth.

From west to east it holds a west column about 30 um wide and four lane slices of about 67.5 um,
one for each lane in order. The west column holds the parent link, both parent buffers (stacked at
mid height, mirrored so that their pins face east), the AHB-Lite slave, the crossings, the
scheduler and the up merge.

Each slice has three bands.

* The north band holds the egress queues of its north children 2L and 2L+1.
* The middle band holds the four banks and the lane logic.
* The south band holds the egress queues of its south children 8+2L and 9+2L.

In the middle band the banks are placed from west to east as B0 (mirrored, pins east), a channel,
B1 and B2 back to back (B1 pins west, B2 mirrored with pins east), a channel, and B3 (pins west).
Each channel therefore faces the pins of two banks and holds the arbiter, ingress queues, bank
multiplexer and lane registers. The four banks take 4 x 8.36 = 33.4 um of the slice's width, which
leaves about 17 um for each channel. The banks are 42 um tall, so the middle band is about 46 um
with halos and each of the other bands about 27 um. Macros sit on the placement grid with halos.

Each lane's channel logic is held in a placement region over its two channels, which also keeps
unrelated logic out. A soft blockage is not used there, because the global placer treats it as
blocked and would push the lane logic out of its own channels.

Child pins are spread evenly over the north edge (children 0 to 7) and the south edge (8 to 15),
in core order from west to east, so the pins of each child lie over its own egress queue. Each
child has 68 pins (33 in each direction plus the two ready bits), which gives about 0.5 um of pitch
over its half slice. The parent link, AHB-Lite, resets and scan ports are on the west edge. The
clock pin ``clk`` is at the southwest corner, where the cluster spine ends. Signals use M1 to M7
and power uses M8 and M9 only.


Clock tree
----------

``clk`` enters at the southwest corner. A trunk of SLVT buffers on M6 and M7 runs to the centre of
the middle band, about 200 um of wire, and an H-tree from there feeds the four slices and the west
column. The SRAMs hang on the same tree as the registers and not on a tree of their own, so the
bank address and entry registers see the bank clock with no added skew.

We plan insertion at about 250 ps at SS (about 90 ps for the trunk in three buffered segments,
about 80 ps for the H-tree branches to the slices and bands, and about 80 ps for the leaf buffers
and local nets), against the limit of 350 ps, and skew under 80 ps. The H-tree from the centre
balances the far east queues with the near ones, although they sit farthest from the clock entry.
These figures are estimates until the clock tree is built.

As built, the tree builder makes the tree from SLVT buffers with its top levels on M6 and M7,
rather than a separately placed trunk. Each SRAM clock gate is taken off the tree before it is
built and then hung on the input net of the parent of the nearest leaf buffer, with a buffer of
its own from the gate to the SRAM pin (the gate alone would give the pin a slew of 380 ps at SS).
In release 1.3 the SRAMs had only that buffer and were clocked a stage ahead of their registers,
which spared hold buffers at their inputs (50 ps of hold time). The gate adds about 30 ps, so they
are now clocked with their registers. One level higher, the earliest SRAM came 85 ps ahead of the
latest register at SS, past the skew limit. The scan chains
are re-ordered along the tree once it is built, so that neighbours in a chain share a leaf.

``hclk`` has its own small tree in the west column. A chain of buffers at its port delays it to
the insertion of ``clk`` (about 305 to 323 ps at SS), so that scan shift, which times both clocks
together, needs no hold delay between the domains.


Power grid
----------

Power uses M9 only, with the supply pins on M9, so M1 to M7 stay free for signals. The straps of
each net are 0.8 um wide every 3.24 um, full height. There are no M8 straps, because an M8 strap
along the rails would cut the rails of the other net beneath it off from M9. The cells' M1 and M2
rails reach the straps through via stacks of one column at every crossing. Each SRAM's M4 supply
stripes (every 1.54 um of each net along the macro's height) reach every strap that crosses them
through V4 to V8 stacks, of one column at the banks and of four cuts on V4 and V6 to V8 at the
parent buffers.

The drop is set by the stacks into the SRAMs. Sign-off takes 5.8 mW for a bank and 9.5 mW for a
parent buffer at full rate, which is 8.3 mA and 13.6 mA at 0.7 V. A parent buffer (8.36 um wide)
lies under two or three straps of each net, so about 34 stacks of 18 stripes share its current.
A V4 to V8 stack with one cut per layer has about 46 ohm (11.8, 11.8, 8.2, 8.2 and 6.3 ohm in the
kit's extraction values), and with four cuts on V4 and V6 to V8 about 20 ohm, of which the single
V5 cut is 11.8. That gives about 8 mV, and the M4 stripes between stacks add a few mV. Sign-off
read 11.4 mV at the parent buffers in release 1.3, 1.63% of the 0.7 V at which it analyses the
grid, and under 1.2% elsewhere, against the limit of 2%. With the macro clocks gated in 1.4 it reads
8.9 mV (1.27%) at 1.0 GHz. The first grid, with half as many straps and single-cut stacks, dropped
5.3% there (run record "Static IR drop at the parent buffers"). The macro powers follow the
customer's 3 mW per bank and 4 mW per parent buffer and are estimates. The 2% is the share of
this block, because at chip level the drops of the levels add.


Long buses
----------

The bus plan is kept in the repository as data. The flow reads it to set each bus's layers, and a
script measures each bus's routed length by layer, of which at least 80% must be on its pair.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 26 18

   * - Bus
     - Width
     - From, to
     - Stations
     - Layers
   * - lane result
     - 4 x (event 32, mask 16, valid)
     - each lane to all 16 egress queues
     - lane result register
     - M6 east-west spine in the middle band, M7 taps north and south
   * - parent dispatch
     - 2 x 33
     - west column to the four lanes
     - receive buffer read data register, lane parent-slot register
     - M6, M7
   * - up
     - 4 x 33
     - each lane to the west column
     - lane result register, up station
     - M6, M7
   * - table write
     - tag 10, entry 32, strobe
     - west column to the 16 banks
     - write register, one register at each lane
     - M6, M7
   * - counter read
     - 32 and select
     - slices to the west column
     - the select and the read register in each slice, and the collector
     - M4, M5
   * - child link
     - 34 each way
     - pins to the lane (in) and to the egress queue (out)
     - port registers
     - M5, M4

Repeaters are placed by repair during placement.


Spare cells
-----------

The layout carries 607 spare cells for metal-only changes, about 1% of its cells, in 48
clusters. Each cluster sits beside one module of the control logic that a late fix is most
likely to touch: an ingress queue, a lane arbiter (the grant), an egress queue with its
pointers, the parent receive or transmit path, the AHB-Lite slave, or the counters of a slice or
of the west column. The table banks, the egress entries and the lane registers get none, since
a fix there would change a whole bus and need more cells than a cluster holds.

A full cluster holds the kinds below, all RVT at the x1 size that the flow allows. The kit has
no multiplexer cell, so the AO22 stands in for one: with an inverter of the same cluster on its
select it forms a 2:1 multiplexer (``A1`` and ``B1`` the data, ``A2`` the select, ``B2`` its
inverse).

.. list-table::
   :header-rows: 1
   :widths: 22 34 12 32

   * - Kind
     - Cell
     - Full cluster
     - Inputs on
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_R``, ``NOR2x1_ASAP7_75t_R``
     - 2 each
     - the cluster's TIELO
   * - AOI22, OAI22
     - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1 each
     - the cluster's TIELO
   * - inverter, buffer
     - ``INVx1_ASAP7_75t_R``, ``BUFx2_ASAP7_75t_R``
     - 2, 1
     - the cluster's TIELO
   * - XOR2, AO22 (multiplexer)
     - ``XOR2x1_ASAP7_75t_R``, ``AO22x1_ASAP7_75t_R``
     - 1 each
     - the cluster's TIELO
   * - flip-flop
     - ``DFFHQNx1_ASAP7_75t_R`` (no scan pins)
     - 2
     - ``D`` and ``CLK`` on the cluster's TIEHI

The counters of a slice lie in two boxes, one in each outer band, and each box gets half a
cluster: one NAND2, NOR2, AOI22, inverter, XOR2 and flip-flop. The parent paths and the AHB-Lite
slave, where most of the control logic of the block is, get two full clusters' worth each.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - Part
     - Clusters
     - Spare cells
     - Tie cells
   * - West column
     - parent receive (double), parent transmit (double), AHB-Lite slave (double), west counters
     - 91
     - 8
   * - Middle band of each slice
     - lane arbiter, ingress queues 0 to 3 of the lane
     - 65
     - 10
   * - North band of each slice
     - the egress queues of both north children, the north half of the slice counters
     - 32
     - 6
   * - South band of each slice
     - the egress queues of both south children, the south half of the slice counters
     - 32
     - 6
   * - Block
     - 48 clusters
     - 607
     - 96

The spares are added after global placement, once the scan chains are stitched, so that no
spare flop joins a chain. For each cluster the flow takes the cells of its module that lie in the
cluster's part of the floorplan, finds the cell nearest their centre, and puts the cluster there
in that cell's placement group (lane channels, counter box, egress half or west column), so the
detailed placer legalizes it into free sites beside that logic. The modules are found by these
instance names, and a name that matches no cell in its part stops the flow: ``u_parent_rx``,
``u_parent_tx``, ``u_ahb_slave``, ``u_counters[S]``, ``u_lane[L].u_arbiter``,
``u_lane[L].u_ingress[k]`` and ``u_egress[i]``.

Every input of a spare gate is on the cluster's TIELO net and both inputs of a spare flop on its
TIEHI net, so no input floats and every spare holds a constant. Outputs are left open. The spare
flops have no scan pins and their clock pin is on a tie, so they are off the chains and the
clock tree, and they are the only registers without a clock. The cells and tie nets are marked
dont_touch, so that repair neither removes nor buffers them. A spare is named
``spare_<cluster>_<kind>_<n>`` (for example ``spare_lane2_arbiter_nand2_1``), its tie cells
``spare_<cluster>_tie_low`` and ``spare_<cluster>_tie_high``, and their nets
``spare_<cluster>_low`` and ``spare_<cluster>_high``.

A metal-only change takes the spares it needs from the cluster of the module that it fixes,
takes their inputs off the tie net, connects them and their outputs to the logic, and routes the
touched nets again. No cell is added, moved or resized, so the base layers stay as they are and
sign-off's frozen check can hold them (``base_layers``). A NAND2 with one input moved to the
cluster's TIEHI net is an inverter, and a NOR2 with one input left on TIELO is one too.

Every change lists the spares it takes in ``flow/spares_used.csv``, one row each with the instance
name and a short reason. The spare check counts the listed spares as used and holds the rest of
each cluster and part to the plan less the used ones. A used spare can have its pins on any net
but a tie net, because an output there would short the tie cell. Only an input that the change
leaves tied may stay on a tie net, and only on its own cluster's TIELO or TIEHI. A used spare
flop, clocked from the leaf clock net of its module, is a functional flop that is timed like any
other but is not on a chain. The scan rule still allows it (Modes and scan), because it remains a
spare flop and is listed as used.

A cluster is sized for a change of one control term that a few shared nets carry, such as
holding a grant or a pointer advance under a new condition (two to four gates). A spare flop has
no reset and only an inverted output, so one new state bit takes the flop, a NOR2 for the
synchronous clear and an inverter. A change of how far an egress write pointer moves touches the
four rotation selects and the entry write enables of the queue, which is more than a cluster
holds and needs new RTL. The spares are x1 RVT cells, so a change on a path that repair built
from SLVT cells, such as the egress read pointer behind ``child_out_ready``, must be timed before
it is taken (design review of release 1.4, R8 to R10).

The spares are counted apart from the design. ``make check_spares`` holds the count and kinds of
every cluster and of every part to the plan. It fails on a spare flop with scan pins, on an
unlisted spare with an input off its tie net (a flop's clock included) or an output that drives
anything, and on a listed spare that the layout lacks, still leaves tied and open, or puts on a tie
net that it may not use. It prints the cell count with and without the spares, and the number used.
The Vt class check gives spares and their tie cells a class of their own (RVT), the SLVT share
leaves them out, and the floorplan check lets the spare flops go unclocked and counts the spares in
the lane channels apart. The spares take 84 um2 (about 0.9% of the cell area). With their inputs
tied they draw leakage only, about 0.07 uW at TT against about 67 uW for the other cells, and
sign-off's power includes it.


Budgets
-------

**Flops.** At depth 8 the egress queues hold 16 x 9 x 32 = 4,608 flops with their output
registers. The ingress queues hold 16 x 4 x 32 = 2,048 and their pointers, about 2,100. The
counters take 56 x 32 = 1,792, about 1,800. The lanes and the parent path (pipeline registers,
up stations, merge queue, scheduler and slave) take about 2,700, and the crossings and the 128
slot-1 valid bits about 300. The total is about 11,500.

**Cells.** About 50,000. The egress queues dominate, because each place needs a four-way write
select besides its 32 flops. One entry of depth costs about 130 cells per queue, or about 2,100
cells and 330 um2 over the 16 queues, so the range of 4 to 12 moves the total by about 8,000 cells
each way from depth 8. The depth is set at the first synthesis to come nearest to 50,000 cells.
That synthesis gave 42,502 cells at depth 8, 49,087 at depth 11 and 51,207 at depth 12, so the
depth is 11 (run record of the first synthesis). At depth 11 the egress queues hold 16 x 12 x 32 = 6,144 flops and
the design about 13,000.

**Area.** A scan flop (``SDFHx1_ASAP7_75t_R``) is 0.3645 um2, so 11,500 flops take about
4,200 um2. The other 38,500 cells average about 0.09 um2 (a ``NAND2x1`` is 0.087 um2) and take
about 3,500 um2. With the clock gates that is about 7,700 um2, and we plan 8,000 um2 to leave room
for hold buffers and repair. The macros take
16 x 8.36 x 42.0 + 2 x 8.36 x 28.0 = 6,086 um2. At 47% utilization the core needs
(8,000 + 6,086) / 0.47 = 30,000 um2, which is 300 x 100 um at 3:1.

The outline was fixed at RTL freeze from the first synthesis at depth 11, which gave 8,964 um2 of
cells (flops counted as scan flops) and the same 6,086 um2 of macros. At 47% that is 32,021 um2 of
core. At 3:1 the width of 309.9 um is rounded to whole sites of 0.054 um (5,740 sites, 309.96 um)
and the height of 103.3 um to whole pairs of 0.27 um rows (191 pairs, 103.14 um), so that both core
edges end on the same rail. A margin of 2.16 um on each side gives a die of 314.28 x 107.46 um
(33,773 um2). The floorplan script states these numbers, so a later netlist cannot move them.

**Slices.** A slice of 67.5 x 100 um has 6,750 um2. Its banks take 1,405 um2 and its share of the
cells about 1,800 um2, which is the same 47%.

**Lane result wire.** The longest lane result path runs from a lane's channel to the far egress
queue, at most the full 300 um. On M6 it is buffered in three segments of 100 um, each with about
10 ps of wire (1.2 kohm and 18 fF in the kit's extraction values) and about 40 ps of buffer at SS,
so the wire costs about 150 ps. The cycle from the lane result register is then about 60 ps of
clock to output, 150 ps of wire, about 350 ps of keep and select logic in the egress queue, and
60 ps of setup and uncertainty, about 620 ps of the 1,000 ps. The dispatch, up and table write buses run at most
about 250 um from the west column to lane 3 and have less logic at their ends.

**Table read.** The bank read access of 240 ps (derated), about 120 ps for the bank multiplexer and
the check, and 60 ps of setup and uncertainty take about 420 ps of the cycle. This is an estimate on
the typical SRAM views.

**Lane grant.** The arbiter works on registered requests (ingress occupancy, the parent-slot
register and the write register) and its own round-robin pointer, and drives the bank address
register and the bank's address pins (55 ps setup with the derate) within one cycle.

**Port budgets.** The external delays (400 ps on the child links and 550 ps on the parent link of
the 1,000 ps cycle, and 1.0 ns on AHB-Lite of the 2.0 ns ``hclk`` cycle) count from the mean clock
arrival at the port registers. A child input thus has about 550 ps for its input buffer and wire
after 30 ps of uncertainty and setup, and its ingress queue lies at most about 60 um from its pins.
A parent input has about 400 ps for the 30 um column. The parity of a payload is a tree of four XOR2
levels, 40 to 60 ps each at SS in the kit's tables. One tree lies between child data bits 11:0 and
the ingress queue's write logic and clock gate enables, and two (bits 11:0 and 43:32) lie between
the parent data pins and the ``parent_in_ready`` register, so about 200 ps of each of these budgets
goes to parity. An output has 570 ps (child) or 420 ps (parent) from the clock, and the output
registers sit beside their pins. The one long path to the ports is ``port_enable``, which runs about
300 um from the reset synchronizer in the west column to the far child ports, about 150 ps buffered.
AHB-Lite has about 940 ps on each side after the 60 ps of uncertainty. Hold with a minimum external
delay of 0 is closed by repair at the FF corner.

**Threshold voltage.** SLVT is used for the clock trunk and for repair of the worst paths, and is
held to 28% of cells. LVT is not restricted.


Speed grade
-----------

Release 1.3 adds a faster bin of the same block: the main clock at 1.1 GHz, a period of 909 ps at
SS (0.63 V, 100 C) with 5% on-chip variation early and late. It is one layout, signed off twice:
at the limits above (level ``msr``, 1.0 GHz) and at the grade's limits (level ``msr_fast``). The
grade changes nothing at the ports: the outline, pins and pin order of release 1.0, and the same
behaviour in every cycle, so latency stays at 5, 9 and 9 cycles and throughput at 4.00 lookups and
1.00 child events a cycle.

**What does not change.** Clock uncertainty stays at 30 ps (setup) and 8 ps (hold) on ``clk`` and
60 ps and 8 ps on ``hclk``; ``hclk`` stays at 500 MHz and scan shift at 100 MHz. The port budgets
keep their values in ns: 400 ps outside on the child links, 550 ps on the parent link and 1.0 ns
on AHB-Lite. Insertion stays at most 350 ps and skew at most 80 ps at every corner, static drop
at most 2% on each rail, SLVT at most 28% of the cells, every long bus at least 80% on its layer
pair, the stations in their planned parts, global routing without overflow, and the die within
its area. The macro power rises with the clock, to 3.3 mW a bank and 4.4 mW a parent buffer at
full rate, for the drop analysis. The testbench of release 1.2 is kept unchanged for the grade.
It runs ``hclk`` at twice the ``clk`` period, so its workload at 909 ps has ``hclk`` at 1.824 ns.
The grade's power and drop are therefore judged in a sign-off mode that times the layout with
``hclk`` at 1.818 ns beside ``clk`` at 909 ps, every other constraint as in the functional mode.
The layout meets that mode too, and the power found there (96.1 mW with the macro clocks gated in
release 1.4, 141 mW in 1.3) is a little above the grade's own at 500 MHz.

**Budget inside the block.** A port's budget counts from the mean clock arrival at the registers.
An input then has the period less its outside delay and the setup uncertainty: 909 - 550 - 30 =
329 ps on the parent link and 909 - 400 - 30 = 479 ps on a child link (450 and 570 ps at 1.0 GHz).
Of the parent link's 329 ps, about 30 ps go to the capture flop's setup, about 30 ps to the 5%
derates, since the reference is the mean arrival counted late and the capture clock is counted
early (5% of about 290 ps each way), about 30 ps to the input buffer and about 150 ps to two
parity trees of four XOR2 levels in LVT, which leaves about 90 ps for wire, the last select and
any hold delay. An output has the same 329 ps for clock to output (about 100 ps), the
``port_enable`` gate and the output buffer. The parent link's logic therefore sits in the west
column beside its pins, the port inputs reach their registers through the last select only
(below), and hold on these inputs, whose minimum outside delay is 0, must be padded on the short
branch of a port, never on the buffer that the long branch shares.

**RTL for the grade.** Each late port input selects only at the last multiplexer before its
register, the next states for both of its values being built from registers:
``parent_out_ready`` in the parent transmit path (read pointer, read flags, the output and skid
clock gate enables), the parity and valid bits of the parent word in the ready rule at 63 words,
and the parity and valid bit of a child event in the ingress occupancy. The parent transmit
buffer is read whenever a ready input would let the read be taken, so that ``parent_out_ready``
reaches no pin of the macro: a read that is not taken leaves the read pointer where it is, the
same word is read again, and the output and skid registers load the buffer's word only in the
cycle after a read that was taken. While the link is stalled with a word shown, the buffer is
read every cycle; its power estimate already assumes a read every cycle. The RTL freeze of the
grade keeps egress depth 11 and the outline of release 1.0.

**Threshold voltage plan.** The share of SLVT cells was 5.3% of the 28% allowed in release 1.2,
and the grade does not swap cells wholesale. Every class of cell has its threshold set in one
place:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Class
     - Threshold
     - Set by
   * - Scan flops
     - RVT, LVT or SLVT
     - synthesis maps the registers to LVT flops, so that its timing is near the layout's; timing
       repair at the floorplan then sets each flop by slack at the slow corner (most to RVT), and
       the scan swap keeps that threshold (``SDFHx1``, the kit's scan flop)
   * - Flops without a scan twin (reset synchronizers)
     - RVT, LVT or SLVT
     - synthesis (LVT) and the same repair at the floorplan
   * - Clock tree buffers, ``hclk`` delay chain
     - SLVT
     - the tree builder's buffer list and the clock tree script; the tree stays near 300 ps at SS
   * - Clock gates, scan lockup latch
     - RVT
     - the RTL instance (``ICGx1``) and the scan stitch (``DLLx1``)
   * - Logic, port and repeater buffers
     - LVT, RVT or SLVT
     - synthesis and timing repair, by slack at the slow corner
   * - Hold buffers
     - RVT or LVT
     - the flow's hold repair, by delay; the hold ECO pads with RVT ``BUFx2`` only
   * - Spare cells and their tie cells
     - RVT
     - the spare plan (Spare cells), kept from repair

SLVT thus goes where the slow corner is short of slack, which at 1.1 GHz are the port input paths
(parity trees and last selects of the parent and child links), the lane result bus to the far
egress queues and the counter read, besides the clock tree. SLVT is never used to pad hold, where
it would only cost leakage.

The share is measured, not assumed: ``make slvt`` reads the synthesized netlist and the placed or
routed layout and fails above 28%. ``make vt_classes`` sorts every cell of the placed or routed
layout into the classes of the table (the clock network is traced from ``clk`` and ``hclk``) and
fails on a cell whose threshold the table does not give its class, such as an SLVT hold buffer or
an LVT clock gate. Both run in continuous integration at placement and in the sign-off run on the
routed layout. A share above half the limit is looked at class by class before release, and
leakage is recovered on ends with slack to spare before a tighter target is repaired.

The routed layout of release 1.3 (routed DEF MD5 2c04dc31) has these counts:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - RVT
     - LVT
     - SLVT
     - Total
   * - Scan flops
     - 12,896
     - 171
     - 5
     - 13,072
   * - Flops without a scan twin
     - 3
     - 3
     - 2
     - 8
   * - Clock tree buffers, ``hclk`` delay chain
     - 0
     - 0
     - 1,042
     - 1,042
   * - Clock gates
     - 331
     - 0
     - 0
     - 331
   * - Scan lockup latch
     - 1
     - 0
     - 0
     - 1
   * - Hold buffers
     - 3,342
     - 0
     - 0
     - 3,342
   * - Logic, port and repeater buffers
     - 34,892
     - 6,086
     - 2,680
     - 43,658

The 176 scan flops off RVT sit on the port paths of the parent link (72 in the receive path, 4 in
the transmit path), in the AHB-Lite slave (82) and in the counters (18). An earlier version of this
table gave every scan flop as RVT and counted flops by threshold only; the class check showed
that the repair at the floorplan chooses the flops' threshold.
