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
