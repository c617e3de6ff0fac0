Cormorant-MSR design review
===========================

The plan was reviewed before any design work by reviewers who had no part in it and were given
only the customer's requirements and the plan. They worked concrete cases through it step by step
(ordinary traffic, limits, errors and mode changes, and the budgets) and reported only faults they
could show with a failing case. Findings R1 to R9 come from that review. A second review of the
fixed plan found C1 and C2. Reading the routed design and its records against the plan found C3
to C7. The specification describes the design with all fixes in place. The change of release
1.1 (events with bad payload parity dropped at ingress) was reviewed in the same way, by a
reviewer given only the specification, the interface document and the text of the change.
Findings E1 to E9 come from that review and are fixed in the 1.1 document (Release 1.1: events
with bad parity dropped at ingress), which also covers the findings on wording. Release 1.2
removes the limit that 1.1 kept for E1.

The last column names the testbench run (``test=NAME``) or the layout check that covers each
finding.

.. list-table::
   :header-rows: 1
   :widths: 5 43 9 25 18

   * - Id
     - Finding and failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A table write outranked the parent slot in all four lanes. With the parent streaming a pair
       every cycle, the pair waiting in lanes 0 and 2 lost its slot while the next pair in lanes 1
       and 3 was granted, so a child in both masks received them out of order, and the following
       pair arrived in registers that were still full.
     - serious
     - One scheduler in the west column loads either a parent word or a table write each cycle,
       never both. A write delays the parent dispatch by one cycle and displaces no event.
     - ``test=table_write``, ``test=random`` (seeds 1 and 2)
   * - R2
     - Four lanes can make four up copies in one cycle, but the transmit buffer has one 64-bit
       write port. With the buffer empty, two of the four copies were lost without a count. A
       word of two events also had no bit for slot 1 valid.
     - serious
     - Merge queue of eight events that takes four a cycle and writes one word a cycle. Up copies
       are dropped and counted only when it is full. 64 slot-1 valid flops beside each buffer.
       Child to parent latency becomes 9 of the bound of 10.
     - ``test=up_merge``, ``test=backpressure``, ``test=latency``
   * - R3
     - ``hresetn`` asserted during a table write cleared the held tag and entry before the main
       side sampled them, so an all-zero entry with valid check bits was written into all four
       copies. A counter read across ``hresetn`` left a stale acknowledge, and each later read
       returned the previous counter.
     - serious
     - Held crossing data has no reset. Both ends of each handshake are reset when either domain
       is in reset. After a reset the slave waits until its synchronized acknowledges read idle.
     - ``test=fabric_reset``, ``test=main_reset``
   * - R4
     - ``rst_n`` asserted just after an edge left the registered ``child_in_ready`` high for up to a
       cycle, so a child transfer went into logic in reset and was lost without a count, and valid
       outputs stayed high. A clock-gated counter saw no edge during the reset and kept its value.
     - serious
     - Each link ready and valid output is ANDed with the reset synchronizer output, whose flops
       clear at once, under a maximum delay constraint with its reason. Each clock gate enable
       includes the synchronous reset.
     - ``test=main_reset``
   * - R5
     - The crossing exceptions cut hold between ``clk`` and ``hclk`` in every mode. A scan hop from
       an ``hclk`` flop (about 100 ps of insertion) to a ``clk`` flop (about 300 ps) missed hold by
       about 150 ps in shift, unseen by timing and by a zero-delay chain simulation.
     - serious
     - Crossing exceptions stand in the functional constraints only. In shift both clocks are
       timed together for setup and hold, and a lockup latch sits at each change of domain in a
       chain.
     - sign-off timing in mode shift, scan shift simulation
   * - R6
     - A soft blockage over the bank channels is treated as blocked by the global placer, which
       would push the lane's own arbiter, ingress queues and bank multiplexer into the north and
       south bands.
     - serious
     - Each lane's channel logic is held in a placement region over its channels, which also keeps
       other logic out.
     - floorplan check in CI
   * - R7
     - The standard-cell area was too low. 12,000 scan flops at 0.36 um2 take 4,374 um2 and would
       leave 0.069 um2 for each other cell, less than a ``NAND2x1``. At 0.09 um2 a cell the cells
       take about 8,000 um2, and the planned 290 x 97 um core came to 50%, not 47%.
     - serious
     - Outline derived from 8,000 um2 of cells and 6,086 um2 of macros at 47%, about
       300 x 100 um, and fixed from the first synthesis at the chosen depth.
     - first synthesis record in runs/, floorplan check in CI
   * - R8
     - The power grid had straps on M3, M5, M6 and M7, against signals on M1 to M7 and power on M8
       and M9, and the M6 straps would have taken about 14% of the tracks of the lane result
       spine.
     - serious
     - Power on M8 and M9 only. Cell rails reach it by via stacks and the SRAMs' M4 stripes by V4
       to V8 stacks. The drop estimate is 1 to 3 mV of the 12.6 mV allowed.
     - sign-off grid and ir checks, floorplan check in CI
   * - R9
     - A table write takes one cycle of all four lanes, that is four lookups, where the customer's
       requirements speak of one lookup slot.
     - minor
     - No change. The write takes one cycle of the whole lookup stage, because each lane's copy
       needs that cycle of its own bank. Letting lookups of other banks go on would put a bank
       compare into the grant loop, and writes are rare. The specification states this reading.
     - ``test=workload`` (no writes in its window), ``test=table_write`` (lookups lost per write)
   * - C1
     - The asynchronous assertion of a reset can reach the table write strobes of the four lanes
       in different cycles, so a write caught by the reset lands in some copies and not in
       others, and the four table copies differ.
     - serious
     - Two further plain flops after the reset synchronizer. Their output alone drives the
       synchronous resets, the table write strobe path and the AHB error decision, while the port
       outputs are gated by the asynchronously cleared stage.
     - ``test=main_reset``, ``test=fabric_reset``, and timing of the reset paths to the four
       lanes' write registers (run record "Reset paths to the lane write registers")
   * - C2
     - The first AHB access after ``hresetn`` rises, sampled with ``ahb_hready`` high because
       another slave owned the previous data phase, could be missed while the slave was still in
       reset and answered OKAY without effect.
     - serious
     - The address-phase registers load whenever ``ahb_hready`` is high and are not cleared by the
       delayed internal reset. The slave holds the access with wait states until its reset and
       acknowledges are idle, then performs it.
     - ``test=fabric_reset``
   * - C3
     - The crossing entry for the fabric reset synchronizer's first flop stated that the flop
       samples a timed input, while the functional constraints bounded ``hresetn`` as an
       asynchronous port with its removal check cut, so nothing checked that the release meets
       the first ``hclk`` edge after it.
     - moderate
     - ``hresetn`` has the AHB-Lite input delay against ``hclk``, so recovery and removal are
       checked at both synchronizer flops, and its assertion to the AHB outputs is bounded by one
       period plus that delay. The entry's reason names the constraint.
     - sign-off slack (recovery and removal), sign-off sdc, ``test=fabric_reset``
   * - C4
     - Four mutants of the second draw survived. With a full egress queue and ready held low, the
       unqualified output transfer of child 15 was never tried. The exact cycle at which the
       ports become ready after a reset was not checked, nor were the counters' gated clocks.
     - moderate
     - Better tests: full queues held on every child, the exact ready and first-access cycles
       after each reset (now stated in the interface), a table write caught by ``rst_n`` probed
       twice, and a clock gate bench on the RTL and the netlists. Two survivors remain: the
       counter gate (caught by the clock gate bench, which sign-off does not run) and child 15's
       data while its valid is low in reset, which the interface leaves free.
     - ``test=backpressure``, ``test=main_reset``, ``make clock_gates``, run record "Mutants of
       the second draw"
   * - C5
     - The bus layer check measured each bus from its launch register to the first logic. Measured
       over the whole route, four of six buses were under 80% on their pair (lane results 32.9%),
       because the buffers and inverters of repair had no layer pair.
     - serious
     - The check walks every segment to every load. The flow sets the pairs through inverters and
       again before global routing.
     - ``make check_bus_layers`` and its negative case
   * - C6
     - About 7,900 hold buffers took the routed design from 55,500 to 64,700 cells. Most were
       caused by clock arrival: the fabric tree 165 ps ahead of the main one (crossings in
       shift), SRAM clock pins after their launch registers, and chain hops between leaves
       that part high in the tree.
     - moderate
     - The fabric clock is delayed to the main one's insertion, SRAM clocks are taken one level
       higher, and the chains are re-ordered along the tree. The routed design holds 2,914 hold
       buffers.
     - ``make hold_report``, run record "Hold buffers by endpoint class"
   * - C7
     - The outline was fixed at RTL freeze but the floorplan still derived it from the netlist's
       area on every run, so a netlist change would have moved it.
     - minor
     - Core and die are fixed numbers in the floorplan script, with their derivation in the
       specification.
     - floorplan check in CI (``frozen_outline``), sign-off goal ``die_area_um2``
   * - E1
     - A parent word with both slots bad, taken when the receive buffer holds 63 words, held
       ``parent_in_ready`` low for the cycle after it, though the text said dropped words never
       hold the link off. Ready counts the word in the input register before its parity is
       known.
     - moderate
     - 1.1 states the exact ready rule, counting the word in the input register whatever its
       parity, and lists the one cycle as a limit. Release 1.2 closes it. The parity of
       the word being taken is read at the port (``parent_in_data`` bits 11:0 and 43:32), and
       ready keeps a place for it only when it has a good slot, so with 63 words held a word
       with no good slot leaves ready high. The parity tree now lies between the parent inputs
       and the ready register.
     - ``test=parity_drop`` (ready checked edge by edge against the exact rule at 63 words). It
       passes on the 1.2 RTL, with 162 words with no good slot and 170 good ones taken at 63
       words, and fails on the 1.1 RTL with 93 mismatches. ``test=table_write`` ends with the
       same check, so that a run that counts at a release covers the rule.
   * - E2
     - "Good events are routed exactly as in 1.0" gave a checker no reference: with a bad event
       taken ahead of a good one, grants, egress order and dispatch phase all differ from a 1.0
       run on the same input.
     - moderate
     - 1.1 is specified as 1.0 on the input with bad transfers removed (a cycle without valid,
       a bad slot removed and slot 1 moved down), apart from the four input counters and the
       parent ready cycle of E1.
     - reference model of 1.1, ``test=random`` (seeds 1 and 2), ``test=parity_drop``
   * - E3
     - The text said both that ready never looks at the data and that a bad event leaves ready as
       it was. A queue holding three good events that takes a bad one shows the difference.
     - moderate
     - Ready is registered and does not depend on the data offered in the same cycle, and its next
       value does depend on the parity of the event taken.
     - ``test=parity_drop`` (child 3 takes 25 bad events at three good ones, ready stays high)
   * - E4
     - The new path from the child data pins through the parity tree to the queue's write
       logic and clock gate enables had no budget, in an ECO on a routed layout.
     - moderate
     - The path is timed at every corner by sign-off. The tree takes the data behind the first
       buffer of each pin, the last level is folded into the valid gate, and the released cells
       of the paths that missed were swapped to the faster threshold voltage in place.
     - sign-off of 1.1 (slack), run record "Release 1.1 layout ECO"
   * - E5
     - The first item of section Routing still said an event with header bit 26 set goes to the
       parent with no check made, against the new rule.
     - minor
     - The item now applies to events with good payload parity.
     - ``test=parity_drop`` (bad event with bit 26 set makes no up copy)
   * - E6
     - Sentences of 1.0 became false: a copy is dropped in exactly three cases, words stay whole,
       nothing is lost, no transferred word is lost, four transfers fill a child queue.
     - minor
     - Each is listed with its 1.1 wording.
     - ``test=parity_drop``, ``test=errors``
   * - E7
     - A bad drop was said to be counted in ``CHILD_PARITY`` or ``PARENT_PARITY`` "and nowhere
       else", although ``CHILD_IN`` and ``PARENT_IN`` count it too.
     - minor
     - Reworded.
     - ``test=parity_drop`` (all counters read after each phase)
   * - E8
     - The data of slot 1 in a single-event parent word was not said to be ignored; bad
       parity there could have been read as a bad event.
     - minor
     - Only valid slots are checked and counted.
     - ``test=parity_drop`` (single event with odd-parity data in slot 1)
   * - E9
     - Bits 11:0 of a child's data now decide whether the event is stored, so unknown data with
       valid high would corrupt the queue state in simulation.
     - minor
     - A source drives known bits 11:0 while valid is high.
     - assertion in the testbench of 1.1


Review of release 1.2
---------------------

The change of release 1.2 (the drop of 1.1 in the RTL, the parent ready rule at 63 words, the
stations held to their parts, the clock structure) was reviewed before layout by a reviewer given
only the specification, the bus plan and the text of the change. Findings S1 to S22 come from that
review, numbered as the reviewer gave them. Several cases hold, and they are listed as such.

.. list-table::
   :header-rows: 1
   :widths: 5 43 9 25 18

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A west column region holding only the stations would push every other west column cell out
       of the column (receive and transmit sides, AHB slave, counters 4, reset synchronizer), and
       the write register, dispatch register and collector with them.
     - high
     - Every west column unit is a member of one of two regions: the parent link's logic beside
       the banks, the AHB slave, fabric reset and counters 4 north and south of it.
     - ``make check_stations`` on the global placement (CI) and on the routed layout: 119 of 119
   * - S2
     - Counter regions across a whole slice would overlap the lane channels and any egress
       regions, leaving the counters no legal site.
     - high
     - Two boxes at the middle of each slice, one in each band, that overlap no other region. The
       egress queues have no region.
     - ``make place``; ``make check_stations``
   * - S3
     - Repeaters, hold buffers and clock buffers join no region and must find room outside all of
       them; large exclusive boxes squeeze them into narrow strips.
     - medium-high
     - Confirmed by the first fenced runs (wire estimate +47%, setup -88 ps at placement). The
       regions were cut back to the west column and the slice counters, and the bands stay free.
     - run record "Bus stations held to their planned parts"; sign-off slack of the release run
   * - S4
     - Port enable gates and port buffers at the child pins could be pushed away by regions in
       the bands.
     - medium
     - Holds with the final regions: the bands near the pins have no region.
     - sign-off slack (port budgets) of the release run
   * - S5
     - A part given by slice and band does not see an egress queue in the wrong half of its band,
       away from its child's pins.
     - low-medium
     - Confirmed on the routed layout of 1.2: the centres of egress queues 0, 7 and 15 lay in the
       other half. The plan now gives every egress queue and its output register the half under
       its child's pins, the station check judges the centre against that half, and an inclusive
       region holds each queue in its half (bus plan, Station places).
     - ``make check_stations`` (CI at placement); ``make check_stations_negative`` (egress queue 5
       planned in the west half)
   * - S6
     - A west column bound of "x < 32" names no coordinate system; the counter select register sat
       at 33.9 um in die and 31.7 um in core coordinates.
     - low-medium
     - The regions and the check take the slice geometry from the same script
       (``flow/slices.tcl``) in the database's coordinates.
     - ``make check_stations_negative``
   * - S7
     - Lane 3's result to a west column up station in one cycle at SS (about 250 to 290 um).
     - none, holds
     - The reviewer's estimate leaves over 400 ps; the routed segment is 242 um centre to centre.
     - sign-off slack of the release run; bus plan, Station places
   * - S8
     - The path from the parent data pins through the parity to the ready register is the tight
       one (45 to 125 ps estimated), and an early west column clock takes from it.
     - medium
     - Confirmed: +3.8 ps at the tree stage. Repair now keeps a setup margin of 20 ps.
     - sign-off slack of the release run
   * - S9
     - "The buffer will hold" was not defined; counted before the input register's write lands,
       the rule could let the buffer overflow.
     - low
     - The specification defines it as after the edge, with the write and the read at that edge,
       which is what the RTL counts.
     - ``test=parity_drop`` (exact rule at 63 words)
   * - S10
     - An invalid slot 1 carrying data of good parity must not count as a good slot at the port.
     - low-medium
     - Holds: the ready logic and the buffer write use the same term, gated by the slot-1 valid.
     - ``test=parity_drop`` (single events with slot 1 data of either parity, and at 63 words
       with all-zero slot 1 data)
   * - S11
     - At 64 words the count must tell full from empty, and an address read is written again one
       edge later.
     - low
     - Holds: the count has 7 bits and the buffer model holds its read data; the buffer's view is
       typical only.
     - ``test=parity_drop``, ``test=backpressure``
   * - S12
     - A table write and a counter read in the same cycle as a parent word with two bad slots.
     - none, holds
     - AHB-Lite serializes the two accesses; the word is dropped and ready stays high.
     - ``test=parity_drop`` (bad words around a table write)
   * - S13
     - An ``rst_n`` pulse with no ``clk`` edge inside it would let one transfer in while the logic
       is cleared.
     - none, holds
     - The interface requires each reset to stay low for at least four cycles of its clock.
     - none
   * - S14
     - Reset of either domain in mid-traffic, with a bad word in the input register.
     - none, holds
     - The word is dropped at the next edge and its count cleared with the counters.
     - ``test=main_reset``, ``test=fabric_reset``
   * - S15
     - A trunk from the southwest corner reaches the far taps about 115 ps after the near ones.
     - medium-high
     - The trunk balances its taps (within 9 ps) but its gated branches came out 23 to 33 ps later
       than the tree builder's tree, which is kept.
     - run record "Clock structure of clk"
   * - S16
     - The delay chain on ``hclk`` is matched to the builder's insertion, not to a trunk's west
       tap.
     - medium
     - Does not arise: the builder's tree is kept.
     - sign-off slack in shift mode
   * - S17
     - Hold at the border of the west column and slice 0, and scan hops between taps.
     - low-medium
     - Repaired as before; the release run gives the figures.
     - sign-off hold in both modes; ``make hold_report``
   * - S18
     - SRAM clock pins and the two clock pins of a register file under a new structure.
     - low-medium
     - Unchanged: the SRAM clock pins hang on the register tree as in 1.0.
     - ``make check_clock_tree`` (SRAM pins listed)
   * - S19
     - Clock gate enables under a trunk, and a gate and its flops on different taps.
     - low
     - Does not arise with the builder's tree.
     - sign-off slack
   * - S20
     - The specification's clock tree section and the release's clock structure differ.
     - low
     - The kept structure is the builder's tree; the trunk stays selectable and is recorded.
     - run record "Clock structure of clk"
   * - S21
     - Counter select and read paths across the slice after the regions (about 500 to 575 ps).
     - low
     - Confirmed at placement as a miss of 49 to 88 ps on the select path. The select is now
       registered in each slice (one more cycle on a counter read).
     - ``test=counters``, ``test=errors``; sign-off slack
   * - S22
     - Room in the west column for the new members.
     - none, holds
     - The parent link's region is 54% full and the rest of the column 22%.
     - floorplan step's region report


Review of release 1.3
---------------------

The speed grade's change (the port paths that select last, the parent buffer read on either
value of ``parent_out_ready``, the Vt plan, the egress regions and the hold ECO) was reviewed by a
reviewer given only the specification, the bus plan, the interface and the text and diff of the
change. The reviewer worked each case cycle by cycle through the RTL, ran the locked testbench on
the 1.3 RTL (12 of 12 runs passing), and ran the 1.2 and 1.3 versions of the three changed modules
side by side on random stimulus (four seeds, about 270,000 cycles and 240 ``rst_n`` pulses in all),
comparing valid, ready, counts and the data offered while valid is high. That simulation and the
reviewer's monitors are not kept in the repository. Gate delays in the findings are estimates from
the kit's SS tables without wire; the release run's sign-off timing stands for them. Findings R1 to
R17, numbered as the reviewer gave them:

.. list-table::
   :header-rows: 1
   :widths: 5 50 9 22 14

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Parent word with two bad slots at 63 words holds. msr_parent_rx.ready_q decides parent_in_ready,
       and parent_in_ready = ready_q & port_enable, so no port logic follows the register. Trace with table
       requests held: in cycle 126 (count 62) a good word is taken at edge 127 with a write and no read.
       fifo_count_next is 63, so ready_q takes room_if_good = 0 and cycle 127 has ready 0. At edge 128
       the word is written and one is read, leaving the count at 63, and ready_q takes room_if_not = 1. In
       cycle 128 (count 63, ready 1) a word with slots B,B (valid 3) is taken at edge 129. port_good is 0,
       and with no write (input register empty) and no read (table write cycle) count_next stays 63, so
       ready_q takes room_if_not = 1. A second B,B word in cycle 129 also keeps ready high, and its
       fifo_write is 0. A good word at count 63 drops ready for one cycle (cycles 134 to 149). This matches
       the interface rule. The port path is the parent_in_data[11:0] or [43:32] port buffer, then 4 levels
       of XOR2 (12 bits), port_good (with parent_in_valid[1]), the AND with transfer, the room mux and the
       reset gate into the D pin of an SDFH scan flop: about 8 stages. LVT estimate: XOR2x1 27 to 33 ps
       each (RVT 35 to 44), about 255 ps including the scan flop's 22 to 26 ps setup, plus 5% derate,
       against 909 - 550 - 30 = 329 ps. That leaves about 50 ps with an LVT or SLVT tree and about 10 ps
       with an RVT one. Synthesis sees a DFF (11 to 14 ps setup), because the scan swap comes later, so it
       is about 12 ps optimistic on this end.
     - none, holds
     - none needed. Sign-off must show this end at msr_fast.
     - test=table_write (edge-by-edge check at 63 words). A monitor bound into the testbench for the review counted 161 words with two bad slots and
       170 good words taken at count_next 63 in that run. Sign-off timing of msr_fast, end
       u_parent_rx.ready_q.
   * - R2
     - The receive buffer never holds 64 words, so the "n below 64" branch can never read 0. Proof:
       write_select = table_request & !table_accept, and table_accept <= write_select, so a table write
       blocks at most every other read. To reach 64 after edge k+1 there must be a write and no read at
       k+1, which makes k a read edge. A good word must also be taken at k. If the word taken at k-1 was
       good, ready needed count(k-1) < 63, which gives count(k) <= 62. If it was not good, nothing is
       written at k, which gives count(k) <= 62 again. Either way count(k+1) <= 63. Largest count seen:
       63 in test=table_write and in all four seeds of the side-by-side simulation, even with the requests held 700 cycles. As a
       result room_if_not is 1 in every reachable state, and a mutant that ties it to 1 cannot be killed.
       Not a port fault.
     - minor
     - State in the specification (Queues, parent receive) that the buffer holds at most 63 words while
       table writes are one cycle apart. Add an RTL assertion fifo_count <= 63 beside the ingress grant
       assertion. Keep the comparison, because a scheduler that could block two reads in a row would
       reach 64.
     - ``make assertions``: a checker bound into the RTL from ``tests/msr_assertions.sv`` (the RTL
       of 1.3 was frozen before this finding), in every bench run and the drop run (largest count
       63, in ``test=table_write`` and ``test=parity_drop``); it fires on the bad case
       ``tests/cases/assert_rx_count_64.sed`` (``make assertions_negative``)
   * - R3
     - The msr_parent_rx and msr_ingress_queue edits change the text and not the logic. The old
       if/else into ready_q and filled_next is the same Boolean function as the new
       "store ? filled_if_stored : filled_if_not" and "(transfer & port_good) ? room_if_good : room_if_not".
       The 1.2 description already built the same mux. The side-by-side simulation shows no difference on
       child_in_ready, request, head, parent_in_ready, slot_valid and counts over about 270,000 cycles.
       So the port depth of R1 is set by the parity tree and the cells chosen, not by this edit. The
       ingress end (child_in_data[11:0], 4 XOR2, store, mux, inverter, reset into ready and the write
       pointer) has 909 - 400 - 30 = 479 ps. That leaves about 200 ps after wire from the north or south
       pins, so the ingress holds with margin.
     - low
     - None for the ingress. If msr_fast timing is short on ready_q, take the mux and the reset gate off
       the input side. Register taken_good <= transfer & port_good, room_good <= fifo_count_next < 63
       and room_not <= fifo_count_next < 64 separately, and drive
       parent_in_ready = port_enable & (taken_good ? room_good : room_not). The output side has 329 ps for
       clock to output, a mux and an AND. This saves 2 stages (about 40 ps) on the port path and looks
       the same at the ports.
     - side-by-side simulation of the 1.2 and 1.3 modules (review, not kept); the equivalence check
       of the netlist; sign-off timing of msr_fast (release run)
   * - R4
     - parent_out_ready falls under a shown word with the skid register full and speculative reads
       running. This holds. Trace with words A, B, C (3 words): in cycle 5, out = A, read_issued = 1 (B on
       read_data), ready 0, held 2 and C is at rp 2. read_if_ready = 1 and fifo_read = 0, so the read is
       speculative. At edge 6 the skid register samples b1 from read_data before the macro's new output,
       and rdata becomes c1. In cycles 6 to 8, out = A and skid = B. Each cycle re-reads C at rp 2, the
       pointer stays put and read_issued stays 0, so neither register loads. In cycle 9 ready is 1, so A
       goes at edge 10, the read is taken (rp 3) and C is read again. Cycle 10 then has out = B and
       read_issued = 1. In cycle 10 ready falls again while B is shown. held is 2 and the buffer is empty,
       so there is no read, and skid <= C at edge 11. B goes at edge 13 and C at edge 14. read_data is
       consumed only in a cycle with read_issued = 1, and at that edge out or skid always loads (held <= 2
       holds). A speculative read at the same edge changes rdata only after the capture, which is the
       same arc as back-to-back taken reads in 1.2. So no new hold arc appears. The side-by-side simulation had about
       25,000 speculative reads per seed (about 17,000 with the skid full), read_data equal to 1.2's in
       every read_issued cycle, and 0 port differences.
     - none, holds
     - none needed
     - The testbench's "parent output offer changed before it was taken" check in every run.
       Reads not taken, counted by the review's monitor: backpressure 296, random seed 1 1052, seed 2
       1586, up_merge 81, main_reset 50, all runs passing.
   * - R5
     - ready falls with the FIFO empty or holding one word. This holds. With one word left (C, cycle 9)
       the taken read empties the buffer. In cycle 10 read_if_sent = read_if_held = 0 because fifo_empty,
       so no read, speculative or taken, is issued until a new word is written. The one word in flight
       goes to skid, and out keeps B. With the FIFO empty and out_valid 0, out_enable_if_held loads
       straight from read_data when read_issued. A word written at edge E can be read at E+1 at the
       earliest, because fifo_empty uses the registered write pointer, as in 1.2.
     - none, holds
     - none needed
     - tx trace cycles 9 to 14, test=backpressure, test=up_merge
   * - R6
     - A speculative read never meets a write at the same address. Every read, speculative or taken,
       needs !fifo_empty. A write needs fifo_room, which is registered and is 0 whenever the buffer is
       full. A full buffer cannot have had a read at the edge before, so the stale pointer in fifo_room
       equals the current one. Non-empty and not full gives write_pointer[5:0] != read_pointer[5:0]. In
       the model a same-address pair would return the old word (nonblocking write), but it cannot happen.
       Same-address ren/wen cycles: none in any seed of the side-by-side simulation, nor in the seven bench runs under the review's monitor.
     - none, holds
     - none needed
     - the review's monitor (no same-address cycle in any run); ``make assertions`` binds
       !(read_if_ready & fifo_write & read_pointer[5:0] == write_pointer[5:0]) into the RTL from
       ``tests/msr_assertions.sv`` in every bench run, and it fires on the bad case
       ``tests/cases/assert_tx_same_address.sed``
   * - R7
     - One port difference from 1.2. parent_out_data shows a different stale word while parent_out_valid
       is 0 after a main reset. During reset out_enable is 1 (reset term), and the output register loads
       read_data. In 1.3 that is the last speculatively read word (for example C in the R4 trace) instead
       of the last taken one, and it stays on the pins until the first word after reset. Side by side: 166 to 312
       cycles per seed differ, of which 71 to 136 are after reset ends. Valid is 0 in every one of
       them. The interface does not specify the data outputs while valid is low, so "the same in every
       cycle" holds only for valid, ready and the offered data.
     - minor
     - The interface (Link transfers) now states that a data output is unspecified while its valid is
       low, and the integration notes of 1.3 say so.
     - side-by-side simulation (review); the bench compares data only while valid is high
   * - R8
     - rst_n falls with a speculative read in flight. This holds. A speculative read at edge E needs held 2
       and out_valid 1, and puts word W on read_data. rst_n falls in cycle E, so port_enable clears at
       once and parent_out_valid is 0 without an edge. can_send is then 0, so read_enable = read_if_held
       = 0 (held 2) and fifo_read = 0. out_free = 0 under either ready, so out, skid, pointers and
       read_issued hold. reset is high after edge E+2 and clears everything at E+3, and W is discarded with
       the rest. No transfer is taken or offered, and the pointer never moves for W. New timing end: the
       rst_n set_max_delay (clear arcs timed) now also reaches the macro's ren_in through port_enable, a
       path of 2 gates in the west column. In 1.2 ren_in already depended on port_enable through
       transfer.
     - none, holds
     - none needed
     - test=main_reset (the review's monitor saw one read not taken followed by rst_n low in that run);
       side-by-side simulation with 60 rst_n pulses per seed at random phases, no difference in valid
       or ready
   * - R9
     - hresetn alone in mid-traffic holds. The changed modules never see hresetn. table_accept and
       write_strobe are cleared only by the main reset. So if fabric_in_reset reaches the main side at the
       edge where write_select is 1, table_accept still rises, and at the next edge the write register
       samples the held tag and entry (no reset). write_strobe then goes to all four lanes, and the write
       is performed in all four copies. If fabric_in_reset comes earlier, request_sync clears and the write
       is performed in none. Routing and counting go on.
     - none, holds
     - none needed
     - test=fabric_reset (PASS on 1.3 RTL)
   * - R10
     - A table write beside a counter read holds. Both use held_index. The write register loads held_index
       and held_entry at the edge after table_accept. That is the edge at which write_acknowledge rises.
       The next access's start (which reloads held_index for the read) waits for both acknowledges to read
       idle on hclk. That comes at least 2 clk edges (request_sync falls) and 2 hclk edges later. The read
       then selects at read_start and never reads held_index again. At 1.1 GHz the clk-side steps are
       shorter, so the wait states drop. The write reaches the banks 2 edges (1.82 ns) after the load,
       against the OKAY at least 4 ns after it. The hclk to clk bound follows clk_period (909 ps) in the
       functional constraints.
     - none, holds
     - none needed
     - test=table_write, test=counters (PASS on 1.3 RTL)
   * - R11
     - The parent_out_ready budget holds, and its tightest ends are the ENA pins of u_parent_tx.u_out_gate
       and u_skid_gate. ready now drives only the last mux before read_pointer (7), read_issued,
       read_second, out_valid, skid_valid and parent_out_count, plus the OR with reset into the two gate
       enables. In 1.2 it passed AND, OR, AND and OR. The gate is ICGx1_ASAP7_75t_R, which is RVT by
       instantiation and dont_touch. Its setup at SS is 57 to 60 ps (LVT ICG 41, LVT scan flop 22 to
       26), and it is clocked one or two tree stages ahead of its 65 flops. That leaves about
       329 - 60 - 40 = 230 ps for the port buffer, the west column wire, the select fan-out and 2 gates,
       against about 80 ps of logic.
     - low
     - None needed if msr_fast timing agrees. If it is short, let msr_clock_gate take the cell as a
       parameter and use an LVT ICG for these two gates. Or fold reset into the register side so that
       ready is the last gate before ENA.
     - sign-off timing of msr_fast (port budgets), ends u_parent_tx.u_out_gate and u_skid_gate ENA
   * - R12
     - Three mutants of the new transmit lines survive the locked bench and can never be killed.
       out_free_if_ready = 1 and read_if_ready = read_if_sent both passed backpressure, main_reset, random
       seeds 1 and 2 and up_merge. read_enable = fifo_read (the 1.2 design) passes by construction. The
       first two differ only when port_enable = 0 and out_valid = 1, that is in the two cycles after rst_n
       falls, before reset clears the state. No port and no counter can see them.
     - low
     - If the sign-off mutant draw takes one of them, give it as an equivalent mutant with this reason in
       the run record, because the testbench is locked for the release and cannot get a test for it.
     - the review's two mutant runs (both survive); sign-off's mutant draws of the release (run
       record Mutants of release 1.3)
   * - R13
     - The Vt plan names four classes and leaves cells outside all of them, so it is not yet a plan.
       "Flops LVT only" is enforced only by the synthesis dont_use (``DFF*``, ``DHL*``, ``DLL*`` in RVT and SLVT) and
       by the scan swap keeping the suffix. The layout's dont_use bars ``SDF*`` and ``ICG*`` but not ``DFF*``, so
       nothing in the layout flow stops repair from moving the 8 non-scan reset synchronizer flops to
       another Vt. The scan stitch inserts
       lockup latches as DLLx1_ASAP7_75t_R and chain buffers as BUFx2_ASAP7_75t_R. About 330 clock gates
       (192 egress, 64 ingress, 56 counters, 19 parent and AHB) are ICGx1_ASAP7_75t_R, fixed and dont_touch, and they sit on the port enable paths of R11. The
       hclk delay chain (up to 40 BUFx2_ASAP7_75t_SL) is used as hold delay but falls under the clock-tree
       class.
     - low
     - Write the plan as a table with every class, its Vt, the script or setting that sets it and the
       check that holds it. The classes are flops, latches, clock gates, clock buffers and the hclk delay
       chain, port buffers, logic, and repair and ECO hold buffers. Bar ``DFF*_R`` and ``DFF*_SL`` in the layout
       too, or state the exception.
     - The Vt plan in the specification (Speed grade) is a table of every class, its threshold and
       what sets it, with the counts of the release layout. ``make vt_classes`` holds each class to
       its threshold on the placed and the routed layout (CI and sign-off run), and fails on the
       planted case ``tests/cases/vt_classes_planted.sed``. Its first run showed 176 scan flops off
       the RVT that the table then gave them, set by the repair at the floorplan, and the table now
       gives flops the threshold of that repair. make slvt holds the share.
   * - R14
     - "Hold padding never SLVT" is enforced only for pad_hold_ends, which names BUFx2_ASAP7_75t_R. The
       hold repairs of the flow and of the ECO (repair_timing -hold in func and shift) choose their own
       buffer from every unbarred buffer in the three libraries. No setting bars SLVT there, and no check
       reads the masters of the ``hold*`` and ``eco_hold*`` instances, so an SLVT hold buffer passes unseen.
       make slvt counts only the total share.
     - low
     - Bar ``*_ASAP7_75t_SL`` buffers around the hold repairs (setting it and clearing it afterwards), or give
       the hold buffer explicitly. Add a check that fails on an SLVT master among the hold and eco_hold
       instances.
     - In the release layout all 3,342 hold buffers are RVT (specification, Speed grade).
       ``make vt_classes`` fails on an SLVT hold buffer (seen on the planted case). No setting bars
       SLVT from the hold repairs, so the check is what holds it.
   * - R15
     - The SLVT share is measured and not held. make slvt runs only inside make signoff (own checks, on
       the synthesized netlist and the post-ECO msr_final.def). make ci runs synthesis and placement but
       not slvt, and no step states what is done when a share goes over. The 1.2 figure (5.3%) leaves
       room, but at 1.1 GHz the share is unmeasured until the first sign-off.
     - low
     - Run make slvt in ci after synthesis and after placement, with SLVT_INPUTS set to those two files.
       Write the action if it fails, for example power recovery back to LVT on ends with positive slack
       before any repair at a tighter target.
     - make slvt now runs in CI at placement as well as in make signoff; the action above is in the
       specification's Vt plan
   * - R16
     - The documents read at 1.0 GHz only where the grade changes what is seen. The interface gives clk as
       1.0 GHz in the ports table and "clk (1.0 ns)" in the external delay table. The specification's
       counter wrap time (about 1.07 s) is about 0.98 s at 1.1 GHz. The specification's parity share
       ("about 200 ps ... goes to parity") was written against 400 ps and is now most of the 330 ps.
     - minor
     - Give both grades' clk period in the interface tables. Give the wrap time and the parent port
       margin for 1.1 GHz once, in the specification's Speed grade section.
     - The interface gives both clocks and the wrap times; the specification's Speed grade section
       derives the parent link's 329 ps inside the block.
   * - R17
     - Hold ECO beside the egress queue regions holds by reading. ECO buffers (``eco_hold*``) belong to no
       module; the egress regions are inclusive, so they may stand in the boxes or in the 2.16 um strips
       around them, and they stay out of the exclusive parent link regions. The pin that pad_hold_ends picks on a port path is after the fork. The port buffer's
       input carries the worst slack of all paths from the port, and on a tie the last pin (the register's
       D) wins, so the parity path to ready_q is never padded. Port nets are dont-touch from the clock
       tree step on, so the repairs cannot pad them either. Functional port hold is cut in shift, so the
       shift repair cannot pad port paths.
     - none, holds
     - none needed
     - check_placement in the ECO, make check_stations on msr_final.def, sign-off hold at the fast corner
       for msr and msr_fast


Review of release 1.4
---------------------

The change gates the clock of every table bank and of both ports of each parent buffer by the
macro's own enable, hangs those gates on the register tree in the flow, moves the parent buffer
assertions into the RTL, and adds 607 spare cells for metal-only changes. A fresh review of the change was given only the
specification, the interface, this review and the diff. It ran the locked testbench, the
assertion, clock gate and four-state checks on the 1.4 RTL, and three unit benches of its own
(egress queue, counters, table bank) that are not kept in the repository. The
gate enable timing comes from a report of the routed layout at 909 ps, SS, and the spare cases
from the placed netlist of the spares run. Findings R1 to R10:

.. list-table::
   :header-rows: 1
   :widths: 5 50 9 22 14

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Egress entry written in the cycle its gate enable rises or falls holds. The entry enable is
       transfer ? entry_write[SEND] : entry_write[HOLD], with both terms built from the registered
       filled and write_pointer of the same cycle, and the same transfer selects filled, the write
       pointer and the output register enable. No term comes from an earlier transfer. The ICG latch
       is open while clk is low, so the enable of cycle n gates exactly the edge that ends cycle n.
       With the ring full and a transfer, the entry at the read pointer is written at the edge that
       moves its old word into the output register, and the output register takes the old word.
       A unit bench of the queue at depth 11 against a 12-place model ran 600,000 cycles with about
       260,000 enable rises and falls and about 167,000 such writes at the ring head, with no error
       in data, valid or drop count.
     - none, holds
     - none
     - Egress unit bench (three seeds), locked testbench 12 of 12
   * - R2
     - Counter read in the cycle of a carry holds. The read register takes the upper bits plus the
       pending carry and the low byte, so it always gives the exact count of the cycle that the
       select was registered in. One pending carry is enough, because after a carry the low byte is
       at most 3 and a step of at most 4 cannot carry again in the next cycle. A unit bench read a
       counter every cycle for 600,000 cycles, 3,525 of the reads with the selected carry pending
       and 648 of counter 0 just after its 32-bit wrap, with no error. The gate enable is reset | pending | step, so
       the upper bits are clocked in the cycle that adds the carry and the clear reaches every
       counter.
     - none, holds
     - none
     - Counter unit bench (two seeds), bench run counters
   * - R3
     - Reset in mid-traffic with gated clocks holds. The gate of every register that a reset clears has
       the synchronous reset in its enable. The macro gates do not, and need not, since the macros hold
       no state that a reset clears and the tables must keep their contents. Because reset follows
       port_enable by two edges, a bank can still be read (or take a write from write_pending) in
       those two cycles, as in release 1.3. The parent buffers cannot duplicate a word after a reset.
       read_issued and the out and skid valid bits are cleared, and the output and skid registers
       load the held read data only in the cycle after a read that was taken. Words inside a buffer
       when the reset comes are lost uncounted, which the specification states for a main reset.
     - none, holds
     - none
     - Bench runs main_reset (seven phases) and fabric_reset, resets in both unit benches
   * - R4
     - The specification (Clocks and resets) says that reset drives all clock gate enables. The 20
       macro gates (16 banks, two ports of each parent buffer) take only the macro enable, so the
       sentence holds even less than before. The AHB-Lite slave's gates of the held data (start) and
       of the collector (read_stage[2]) already had no reset term, as the held data have none by
       design. The clock gate check now finds 351 gate cells.
     - low
     - Name the macro gates and the two AHB-Lite slave gates as exceptions in that sentence, with
       the reason of R3.
     - Document review
   * - R5
     - Gate enable timing at 909 ps, SS holds with at least 25.4 ps of setup and 12.4 ps of hold,
       but the report does not show each gate. Its gate table lists 0 gates and ends with an STA-0511
       error from the listing script, so the only figure per gate is the lane 0, bank 0 path (+134.2
       ps). That path runs 548 ps from the ingress filled flop through the grant and the bank enable
       mux to ENA, and the gate's clock pin is reached at 170.4 ps against 307.3 ps at the launching
       flop, so the enable loses 137 ps to the early gate. A late enable fails quietly. A bank left
       unclocked keeps the entry of its previous read, whose check bits are valid, so the event goes
       to that entry's children with no check failure, and a table write is lost although its AHB access has ended. A
       late transmit read enable leaves the word read before in the read data, which the output
       register then loads a second time while the pointer moves past the word that was due.
     - low
     - Mend the gate listing so that it fails when it finds no gate, and record the slack of every
       macro gate enable at SS (setup) and FF (hold) in the run record of the release layout.
     - ``make gate_enables`` at 1000 and 909 ps and ``make gate_enables_negative``, run record
       "Macro clock gate enables of release 1.4"
   * - R6
     - Macro data held by the gated clock holds. A lane uses a bank's read data only in the cycle
       after its read edge, through the bank multiplexer into the entry register, and the bank
       read is always the one that grant_event selects. Whether the bank is then idle or read again,
       the data change only after the next edge. A unit bench of one bank saw 14,063 idle cycles
       with the data held, where the same macro on the free clock gave X in all of them. Table
       writes enable only the written bank, with we_in from write_pending. The transmit buffer's read
       clock is gated by read_if_ready, which is also ren_in. The register file model already kept
       its data when ren_in was low, so no cycle at the ports changes. In shift every macro is
       clocked whatever its enable, and the bank model then gives X (seen in the unit bench). This
       is harmless, since no scan flop captures in shift.
     - none, holds
     - none
     - Bank unit bench, bench runs workload and table_write, make assertions (tx_same_address probe)
   * - R7
     - The check of spares fails on the first metal-only change that uses a spare. It holds every
       cluster's count and kinds to the plan and fails on a spare output that drives a net (its own
       bad case is spare_egress5_nand2_0 driving a net). It runs in CI after detailed placement and
       among the own checks, so an ECO database cannot pass the own checks. A used spare flop is
       also a functional flop off every chain, against "every flop but the reset synchronizers and
       spare flops is a scan flop".
     - minor
     - A change lists the spares that it takes, each with its reason, in ``flow/spares_used.csv``.
       The check counts them apart, holds the rest to the plan less the used ones, and fails a
       listed spare that the layout lacks, still leaves unused, or puts on a tie net. The
       specification (Spare cells) says how a used spare flop is counted.
     - ``make check_spares_negative``: a DEF case that joins two listed spares of egress queue 5
       passes (64 checks), a listed output on its tie net, a stale list and a listed spare that is
       missing fail. No ECO database that uses a spare exists yet.
   * - R8
     - The lane arbiter cluster is anchored on the wrong cells. Synthesis flattens the grant into
       the lane, so u_lane[2].u_arbiter holds only six cells in the placed netlist (the three
       after_last flops, an AO32, an AOI21 and an OA331). The grant terms are lane cells: _0894_
       (AND2x2, the block by a write or a slot, fanout 8) and the child grants _1416_ and _1418_
       (AND2x2, fanout 8 each). The cluster therefore sits by the round robin flops, at no
       particular distance from the grant. Case tried: stop every child grant while a new signal X
       is high. The 8 loads of _0894_ move to NAND2 plus INV of the cluster, which the counts allow.
       But an x1 RVT inverter then drives 8 loads on the grant path that must fit one cycle, and the
       bank enable path through the same grant has +134.2 ps at bank 0 and an unknown figure in the
       other lanes (block worst +25.4 ps). For scale, one AO332x1 RVT on that path takes 102.7 ps.
     - minor
     - Anchor the lane clusters on the lane's grant cells (u_lane[L] cells in the fan-in of
       u_ingress[k] grant) rather than on the arbiter's name, and carry a few stronger LVT cells
       (NAND2x2, INVx3, BUFx4) in each lane cluster.
     - Spare placement report with the distance from each cluster to its anchor logic, timing of a
       trial change on a copy of the layout
   * - R9
     - An egress pointer change is possible by count but falls on the child_out_ready path. Case
       tried: advance the read pointer only when X. In u_egress[5] the advance term _0759_ (AND2x2,
       fanout 13) feeds the 11 AO32 of the read pointer bits and three other cells, and the hold
       term _0763_ (fanout 11) is the inverse of (filled[1] and transfer) or reset. The change takes
       NAND2 and INV for the 11 advance pins and one more gate for the hold term, 3 or 4 of the
       cluster's 11 logic cells. These RVT x1 stages with a fanout of 11 join a path that repair built
       from SLVT cells (transfer term AND2x4 SLVT, INVx6 SLVT rebuffer), and the cluster's strongest
       cell is one BUFx2. Case tried: change how far the write pointer moves in one case. The
       rotation selects are four shared nets of fanout 11 (_1803_, _1802_, _1798_, _1792_) that feed
       one AO221 or AO332 per bit, so the case must be taken out of one select and added to
       another, and the entry write enables that use the same ring write terms must follow. That is
       more than one cluster, with its single AO22, can hold.
     - minor
     - State in Spare cells which changes the clusters are sized for (one control term of a few
       shared nets), that a pointer count change needs new RTL, and add stronger LVT cells as in R8.
     - Timing of a trial change on a copy of the layout
   * - R10
     - A state bit added with a spare flop needs two more cells. DFFHQNx1 has no reset and only a QN
       output, while every control register in the design is reset synchronously. D must be built
       as NOR2(reset, not next) and Q as an INV of QN. The flop's clock goes on the module's leaf net,
       which puts one more load on a balanced leaf that no buffer can be added to.
     - low
     - Say so in Spare cells, and count a flop, NOR2 and INV as one state bit when sizing the clusters.
     - None beyond R7


Review of release 1.5
---------------------

Release 1.5 answers a word read of the table or of counter words 56 to 63 with OKAY and zero
data, as a metal-only change of eight spare cells on the routed layout of the base. A fresh
review was given only the specification, the interface, this review and the diff with the ECO's
reports (the stage's log, the equivalence runs and sign-off's timing of the ECO layout at the
speed grade). It compared the gate-level patch with the RTL over all 2^20 values of the address,
``ahb_hwrite`` and ``ahb_hsize``, ran the patched testbench on the RTL and on the ECO netlist, and
tried five RTL mutants of the new decode against it. Findings F1 to F9:

.. list-table::
   :header-rows: 1
   :widths: 5 50 9 22 14

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The decode holds at every boundary (0x0000, 0x0FFC, 0x0FFE, 0x1000, 0x10DC, 0x10E0,
       0x10FC, 0x10FE, 0x1100, 0x1FFC, 0x2000, 0x2FFC, 0x4000, 0x8000, 0xFFFC) for both
       directions and every size. The RTL, the eight spares on the base's nets and the bench's model
       agree on all 2^20 cases.
     - none, holds
     - none
     - ``test=errors``, ``test=counters`` (burst), equivalence of the ECO netlist
   * - F2
     - No run read 0x4000 to 0x4FFC, 0x8000 or 0xC000. A mutant that decodes the table window
       from ``ahb_haddr[13:12]`` alone passed all twelve runs, though it answers such reads OKAY.
       Those bits reach the change only through the new NOR2 of ``ahb_haddr[15:14]``.
     - low (test)
     - ERROR reads at 0x4000, 0x4FFC, 0x8000, 0xC000 and 0x30E0 added to ``test=errors``
     - ``test=errors`` fails on the mutant (illegal access to 4000 was answered OKAY)
   * - F3
     - No run read 0x11E0, 0x12E0, 0x14E0 or 0x18E0. A mutant that compares only
       ``ahb_haddr[8:5]`` with 0111 passed all twelve runs and answers 0x12E0 OKAY.
     - low (test)
     - ERROR reads at those four addresses added to ``test=errors``
     - ``test=errors`` fails on the mutant (illegal access to 12e0 was answered OKAY)
   * - F4
     - The overlap of both resets was never simulated: a zero read sampled at the first edge
       after ``hresetn`` rises while the slave still sees the main reset. The interface gives
       wait states and then ERROR. A mutant that also answers zero reads while ``hclk_reset`` is
       high passed all twelve runs.
     - low (test)
     - ``test=main_reset`` ends with both resets overlapping: zero reads during the main reset,
       at the first edge after ``hresetn`` and after both releases
     - ``test=main_reset`` fails on the mutant (got OKAY after 0 wait states)
   * - F5
     - Two comments of the ECO stage misstated the base's decode nets: the OR4 is also low for a
       word access at 0x4000, and the OR5 for a read at 0x30E0. The logic was right, since the
       new NOR2 adds ``ahb_haddr[15:14]`` and the OR4 already holds ``ahb_haddr[13]``.
     - cosmetic
     - Comments corrected
     - none needed
   * - F6
     - ``ahb_haddr``, ``ahb_hsize`` or ``ahb_hwrite`` changing while ``ahb_hsel`` or
       ``ahb_hready`` is low cannot change the state, since the new strobe is the old one ANDed
       with a term, and the old one holds ``ahb_hsel`` and ``ahb_hready``.
     - none, holds
     - none
     - equivalence of the ECO netlist
   * - F7
     - Each reset alone and both overlapping match the interface. The slave sees ``rst_n`` fall at
       most three ``hclk`` cycles later, and a zero read sampled before then ends OKAY, which
       performs nothing.
     - none, holds
     - none
     - ``test=main_reset``, ``test=fabric_reset``
   * - F8
     - The x1 spares drive at most 3.8 fF (the AO22, into the strobe's hold buffer and an AND2) at
       a 50 ps slew at SS, against 46 fF and 320 ps. The rerouted input nets are 28 to 39 um.
     - none, holds
     - none
     - sign-off electrical of both ECO levels
   * - F9
     - Every path through the new gates meets timing. The worst, ``ahb_haddr[14]`` through the
       OR4, OR5, five spares and the hold buffer to ``state[0]``, has +185.7 ps at SS in the
       grade's workload mode (``hclk`` 1.818 ns) and +367.7 ps in func. It was 89 ps better
       before the change.
     - none, holds
     - none
     - sign-off slack of both ECO levels (run record "Fit of the release 1.5 change on the
       spares of the base layout")

The review did not look at the clock nets' routing rule. A check of the ECO layout written after
it, ``make ndr_spacing``, found that the first ECO layout routed ``net206`` (``ahb_haddr[6]``
after its input buffer) 24 nm from the M4 via stack of the AHB-Lite slave's held data clock,
where the clock rule asks for 48 nm. The ECO stage now holds the rule's margin around every
clock shape on its scratch copy, and the check passes on the layout of the release (run record
"Clock rule spacing at the release 1.5 nets").
