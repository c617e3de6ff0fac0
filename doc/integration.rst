Cormorant-MSR integration
=========================

Cormorant-MSR is delivered as one flat hard block, ``msr``, for placement between the two core
rows of a cluster. Its ports and their behaviour are specified in the interface document
(Cormorant-MSR interface), its design in the specification, and its long buses in the bus plan.
The README gives the sign-off state and the open items. The layout handed over is the metal-only
ECO of releases 1.5 and 1.6 (routed DEF MD5 6831cd78) on the base layout (63cb4d03), whose clock
tree, cells, power grid and scan chains it keeps, and the views are written from it. Figures below
come from the release run of 1.6, on the layout handed over, unless another run is named.


Outline and pins
----------------

The die is 314.28 x 107.46 um, fixed at RTL freeze, with the core 2.16 um inside each edge. The
block is placed unrotated, with child links 0 to 7 on the north edge and 8 to 15 on the south
edge, west to east, so that each child's pins face the neuron core above or below its own egress
queue. The parent link, AHB-Lite, ``hclk``, the resets and the scan ports are on the west edge,
and ``clk`` at the southwest corner, where the cluster spine ends.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Edge
     - Layer
     - Pins
   * - north
     - M5
     - child links 0 to 7, west to east, each child's 68 pins in one span of about 34 um
   * - south
     - M5
     - child links 8 to 15, in the same way
   * - west
     - M4
     - parent link, AHB-Lite, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - southwest corner
     - M4
     - ``clk``

The pin order document (Pin order) lists every pin of each edge in order, with
its bit, layer and coordinate, written from the routed layout by ``make pin_order``. A neuron
core row lines up with the block when core ``k`` of the north row sits over child link ``k`` and
core ``k`` of the south row under child link ``8 + k``, each core's link pins facing its span.


Clocks
------

``clk`` (1.0 GHz, or 1.1 GHz in the speed grade) enters at the southwest corner and ``hclk`` (500 MHz, asynchronous to ``clk``)
on the west edge. The block's own trees bring both to their registers. ``hclk`` is delayed at
its port to about the insertion of ``clk``, so that scan shift, which times both clocks together,
needs no hold delay between them. ``make check_clock_tree`` measures the insertion of ``clk`` from
its pin to the registers and SRAM clock pins on the extracted layout, against the specification's
limits of 350 ps of insertion and 80 ps of skew:

========== =================== ==========
Corner     Insertion           Skew
========== =================== ==========
SS         263.3 to 324.5 ps   61.2 ps
TT         201.6 to 247.8 ps   46.2 ps
FF         166.9 to 211.8 ps   44.9 ps
========== =================== ==========

The SRAM clock pins, behind their clock gates, are the latest sinks, from 289.6 ps at SS. The
Liberty views carry the 5% derates in the clock paths too (see Limits of the views).


Port budgets
------------

The block was closed against these external delays, counted from the mean clock arrival at the
block's registers, with a BUFx4 driving each input and 5 fF on each output. The chip must meet
them at the pins, with the insertion above taken into account.

=================== ====== ====================== ==================== ==================
Interface           Mode   Clock                  Input delay          Output delay
=================== ====== ====================== ==================== ==================
child links         func   ``clk``                0 to 400 ps          0 to 400 ps
parent link         func   ``clk``                0 to 550 ps          0 to 550 ps
AHB-Lite            func   ``hclk``               0 to 1.0 ns          0 to 1.0 ns
``hresetn`` release func   ``hclk``               0 to 1.0 ns          \-
scan ports          shift  ``clk`` (10 ns)        0 to 2.0 ns          0 to 2.0 ns
=================== ====== ====================== ==================== ==================

``rst_n`` is asynchronous and bounded by one ``clk`` period to the synchronizer. The SDC of
each mode, written by ``make views`` with the reference registers of this layout, holds these
budgets and the written exceptions.


Resets
------

Each reset can be used alone, and they can be released in either order.

* ``rst_n`` resets the main domain: all link ready and valid outputs fall at once, the events in
  the block are discarded and the counters clear. Counting as edge 1 the first ``clk`` edge at
  which ``rst_n`` is high, the ready outputs rise after edge 5. While the main domain is in reset
  the AHB-Lite slave answers every access with ERROR, except as the interface gives for both
  resets together (Reset at the ports).
* ``hresetn`` resets the AHB-Lite slave and its side of the crossings. The outputs hold
  ``ahb_hreadyout`` high and OKAY while it is low. It must be released after a rising ``hclk``
  edge, within the AHB-Lite input budget, as the bus protocol requires; the release is timed
  against ``hclk``. An access in the first cycle after the release is held with wait states and
  then performed, or answered with ERROR if the main domain is still in reset when it is decided.

The table keeps its contents through both resets and is unknown at power-up, so software writes
every entry that traffic will use before the traffic starts. Each reset must stay low for at
least four cycles of its own clock, with the clock running.


Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 0.8 um wide and running the full
height of the die: VDD every 3.24 um from x = 4.38 um (95 straps), VSS every 3.24 um from
x = 2.76 um (96 straps). The block has no M8 straps. The chip's grid should cross every strap
with its own M8 or pad-layer straps, or drop vias onto each, along the whole height.

Sign-off's static analysis feeds each rail over all its straps, so its figure is the block's own
drop: 1.24% on VDD and 0.80% on VSS at 1.0 GHz, and 1.36% and 0.88% at 1.1 GHz. The chip's drop down to the straps adds to it, within the 2% that the specification allows
for the two levels together.


Scan
----

``scan_en`` is low in functional operation. In scan shift it is high, both resets are held
inactive, and ``clk`` and ``hclk`` both come from the tester at 10 ns. The block has 16 chains,
from ``scan_in[k]`` to ``scan_out[k]``, of 817 flops each (13,072 in all). Chain 15 passes from
``clk`` flops to ``hclk`` flops through one lockup latch. The scan flops have only an inverted
output, so with an odd length every chain inverts the data. The chains are ordered along the clock
tree after it is built; the chain file beside the netlist gives each chain's flops in order.
``make scan_sim`` shifts a pattern through every chain of the routed netlist.


Views
-----

``make views`` writes these into ``build/views/`` from the routed database. ``make check_views``
holds the abstract to the layout, and the Liberty with the reset bounds to the layout's own
timing at every corner, derates included. ``make check_pins`` holds the routed layout and the
abstract to the outline and pins of release 1.0.

================================= =================================================================
File                              Contents
================================= =================================================================
``msr.gds``                       routed block, merged with the cell layouts; the SRAMs are empty
                                  cells, to be filled with the memory layouts at the chip
``msr.lef``                       abstract: outline, pins, every layer obstructed over the die
``msr.v``                         netlist without physical cells (taps, fillers)
``msr_physical.v``                netlist with every cell and the supplies
``msr_ss.lib``, ``_tt``, ``_ff``  timing model at SS (0.63 V, 100 C), TT and FF, one session each,
                                  with the sign-off derates of 5% early and late in every arc
``msr_reset_bounds.sdc``          bounds of the reset paths through the block, on its pins, for a
                                  top that times it by the Liberty view
``msr_ss.spef``, ``_tt``, ``_ff`` parasitics; the kit has one set of extraction rules, so the three
                                  are the same wires
``msr_func.sdc``, ``_shift``      constraints of each mode, with the budgets' reference registers
                                  of this layout written in
================================= =================================================================


Limits of the views and estimates
---------------------------------

* The SRAMs have typical views only. Every corner uses them with twice the cell derate (10%), so
  SRAM paths in the timing and the Liberty are estimates.
* The macro power is the specification's estimate (3 mW a bank, 4 mW a parent buffer at full
  rate), so the power figure and the drop at the SRAMs are estimates.
* The Liberty views carry the sign-off derates, 5% early and late on cells and nets. Setup and
  hold come from derated paths. The model writer leaves the derates out of the delay arcs, so
  ``make views`` scales every clock to output, reset and clock tree arc by the constraints'
  factors after writing (early times by 0.95, late times by 1.05). A top that derates its own
  cells must therefore set the block's instance back to 1.0 (``set_timing_derate -early 1.0
  -cell_delay`` and ``-late 1.0`` on the instance), or the block's arcs are derated twice.
* The model writer leaves out path exceptions with ``-through``, so the Liberty holds each reset
  path to the ports as a combinational arc without its bound. The bounds stand in
  ``msr_reset_bounds.sdc``, written from the functional constraints on the block's pins: from
  ``rst_n`` to the link ready and valid outputs within one ``clk`` period (909 ps in the views),
  and from ``hresetn`` to the AHB-Lite outputs within one ``hclk`` period plus the AHB-Lite input
  delay of 1,000 ps (3,000 ps at the 500 MHz of the views), both without clock latency. The
  generator takes another ``hclk`` period from ``MSR_HCLK_PERIOD`` (ps), as the constraints do. A
  top reads the bounds with ``msr_instance`` set to the block's instance name.
* ``make check_views`` compares 13 ports (setup and hold at inputs, latest and earliest clock to
  output at outputs) and 5 reset paths with the layout at SS, TT and FF, within 2 ps. The layout
  is timed with the functional constraints and their derates, the view with no derate and with
  the reset bounds, as a top would time it. On the routed layout of release 1.0, the views
  written by this flow agreed within 0.7 ps at every corner. The views of release 1.0 failed the
  same check on every clock to output figure (by 12 to 35 ps) and every reset path (by 7 to
  21 ps), while their setup and hold passed.
* The abstract obstructs every layer over the whole die, so the chip routes no wires across the
  block.


From release 1.0 to 1.1
-----------------------

Release 1.1 changes the function only. The outline, the pins and their order, the abstract, the
power grid, the clock tree and the scan chains are those of 1.0, and the views of 1.1 (built at
commit e263b70 by ``make parity_views``) were checked against 1.0's pin by pin.

An event whose payload parity is bad (the exclusive OR of bits 11:0 is 1) is now taken, counted and
dropped at its port. It is never looked up, makes no copy, and is not counted anywhere but in the
input counters. A child event with header bit 26 set is dropped in the same way, so it no longer
reaches the parent when its parity is bad. Software that relied on bad events being forwarded sees
them disappear.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Counter
     - 1.0
     - 1.1
   * - ``CHILD_IN[i]``, ``PARENT_IN``
     - every event taken
     - every event taken, bad ones included
   * - ``CHILD_PARITY[i]``, ``PARENT_PARITY``
     - bad events taken, which are then routed
     - bad events taken, which are then dropped
   * - ``CHECK_FAIL[L]``
     - lookups whose entry fails its check, bad events included
     - the same, and a bad event is never looked up
   * - ``CHILD_DROP[i]``, ``UP_DROP``, ``PARENT_OUT``
     - copies of every event
     - copies of good events only

The good events of a port are therefore ``CHILD_IN[i] - CHILD_PARITY[i]`` or
``PARENT_IN - PARENT_PARITY``. A child may send bad events at its full rate and its ready never
falls for them. The parent link's ready counts a word in the input register as one place before
its parity is known, so when the receive buffer holds 63 words, a bad word can hold
``parent_in_ready`` low for one cycle. The details are in the 1.1 document (Release 1.1: events
with bad parity dropped at ingress).


From release 1.1 to 1.2
-----------------------

Release 1.2 is a new layout from RTL that contains the parity drop of 1.1, so events with bad
parity are counted and dropped at their port as described above. The counters keep the meaning
they have in 1.1.

One behaviour at the parent link changes. ``parent_in_ready`` now counts the word being taken only
when it has a good slot, so when the receive buffer holds 63 words a word with no good slot leaves
ready high, where 1.1 held it low for one cycle. A word with a good slot still holds it low for
that cycle. The exact rule is in the interface document, section Link transfers. The block reads
the parity of the word at its pins for this. The parent link's budget of 550 ps is unchanged.

A counter read takes one more ``clk`` cycle inside the block, because each slice now registers
the counter select. An AHB-Lite read of a counter may therefore see one more wait state, well
within the 16 that the interface allows.

The outline, the pins, their layers and their order are those of 1.0, and the pins of the 1.2
layout and abstract are checked against a table of 1.0's pins generated from its routed layout
(``make check_pins``), so nothing changes at the pins. The placement,
the clock tree and the scan chains are built anew, so the chain file and the Liberty views of 1.2
replace those of 1.1. What the Liberty views of 1.2 model, and what they leave out, is given under
Limits of the views.


From release 1.2 to 1.3
-----------------------

Release 1.3 is the speed grade: one new layout from RTL, closed with the main clock at 1.1 GHz
(909 ps) at SS and signed off both at that period (level ``msr_fast``) and at 1.0 GHz (level
``msr``). A chip may clock it at either.

* Nothing changes at the pins. The outline, the pins, their layers and their order are those of
  1.0, checked against the table of 1.0's pins (``make check_pins``).
* The ports behave as in 1.2 in every cycle: latency, throughput, the ready rules and the counters
  are unchanged. While a valid output is low, its data outputs are unspecified. After a main
  reset ``parent_out_data`` may now show another stale word than 1.2 did while
  ``parent_out_valid`` is 0, because the parent transmit buffer is read whenever a ready input
  would let the read be taken (specification, Speed grade).
* The port budgets keep their values in ns (400 ps on the child links, 550 ps on the parent link,
  1.0 ns on AHB-Lite). At 1.1 GHz the parent link thus leaves about 330 ps inside the block, and
  the chip's side of the link must meet its 550 ps at the pins.
* The views are written for the grade: the SDC of each mode with ``clk`` at 909 ps, the Liberty at
  SS, TT and FF with the sign-off derates, and the reset bounds of one 909 ps period from ``rst_n``
  to the link outputs. A chip at 1.0 GHz reads the same Liberty with its own clock; the block's
  paths then have the slack that the ``msr`` level reports.
* Power, the block's own share, is 86.03 mW at 1.0 GHz and 94.35 mW at 1.1 GHz in the release run
  of 1.6 (1.3: 128.5 and 141.0 mW). The static drop is given under Power. The 1.1 GHz figures of
  power and drop come from the workload with ``hclk`` at 1.824 ns, as the testbench runs it, and
  are a little above those at 500 MHz. Both rest on the estimated macro power, and the macro clocks
  are gated, so a macro that is not enabled takes no clock energy.
* Release 1.4 adds 607 spare cells and 96 tie cells (specification, Spare cells). Their outputs
  are open and their inputs tied, so the views show no pin or arc of theirs.
* The placement, the clock tree, the scan chains and the hold repair are new, so the chain file,
  the netlists and the views of 1.3 replace those of 1.2.


From release 1.4 to 1.5
-----------------------

Release 1.5 is a metal-only change of the base layout (the layout that the hold ECO of 1.4 gives
since it reads the wires before the constraints, routed DEF MD5 63cb4d03). Eight spare cells of
the AHB-Lite slave's cluster are connected and 20 nets are routed again. No cell is added,
removed, moved or resized, so the base layers of 1.5 are those of the base, fill included.

* Nothing changes at the pins. The outline, the pins, their layers and their order are those of
  1.0 (``make check_pins`` on the ECO's DEF and abstract). The LEF of 1.5 holds the same pins
  and shapes as the base's, statement for statement, and lists the two supply pins first.
* A word read of the table (0x0000 to 0x0FFC) or of counter words 56 to 63 (0x10E0 to 0x10FC)
  now ends at once with OKAY and ``ahb_hrdata`` 0, where 1.4 answered ERROR. A read sweep of the
  block's window, or a 64-word burst over the counter words, therefore raises no bus error. Such
  a read has no wait state and no other effect. While the slave sees the main domain in reset it
  gets ERROR like any other access (interface, AHB-Lite slave). Every other access, the wait
  state bounds and the ERROR cases outside the two windows are as in 1.4.
* The new gates sit on the AHB-Lite input paths, which keep their budget of 1.0 ns. The worst of
  them has +185.7 ps at SS with ``hclk`` at 1.818 ns, 89 ps less than before the change.
* The netlist, the parasitics, the Liberty and the constraints of the views are written again
  from the ECO's layout (``make views`` with the release's own folder, see the README). The scan
  chains and the chain file are those of the base.



From release 1.5 to 1.6
-----------------------

Release 1.6 is the same kind of change on the same base layout: 14 more spare cells, of the
AHB-Lite slave's cluster and of the parent receiver's beside it, are connected, and 48 nets are
routed in all, the 20 of 1.5 among them. No cell is added, removed, moved or resized.

* Nothing changes at the pins or in the scan chains.
* A table write or counter read raises its request to the main domain two ``hclk`` edges after
  its data are held, so that an ``hresetn`` fall before that edge always reaches the slave's own
  reset first. A write caught by ``hresetn`` now leaves its entry with the old value or with the
  one it carried, never with what the bus drives during reset. Each table write and counter read
  takes two more wait states, still within the 16 of the interface. Zero reads and illegal
  accesses are as in 1.5.
* The bound of the reset path from ``hresetn`` to the AHB-Lite outputs is one ``hclk`` period
  plus the input delay in the constraints and in ``msr_reset_bounds.sdc``, 3,000 ps at 500 MHz
  as before (see Limits of the views).
* The worst AHB-Lite input path through the new gates has +65.5 ps at SS with ``hclk`` at
  1.818 ns, with the flow's parasitics (run record "Release 1.6 ECO").
