Cormorant-MSR integration
=========================

Cormorant-MSR is delivered as one flat hard block, ``msr``, for placement between the two core
rows of a cluster. Its ports and their behaviour are specified in the interface document
(Cormorant-MSR interface), and its design in the specification.


Views
-----

The Makefile builds all views from a clean checkout and the installed tools. Open items and the sign-off state
are listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - the routed block, merged with the cell and macro layouts
   * - abstract LEF
     - outline, pins, M1 to M7 obstructed over the whole outline, supply pins on M9
   * - Liberty
     - timing model of the block at the slow (SS 0.63 V 100 C) and fast corners
   * - netlist
     - flat Verilog netlist with the scan chains stitched, and the length of each chain
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - one file for each mode, ``func`` and ``shift``, with clocks, port delays and the written
       exceptions
   * - bus plan
     - each long bus with its stations, their locations, its layer pair and the routed share on
       that pair
   * - child-link pin order
     - every child link pin with its edge, layer and position, written from the routed layout

The Liberty model rests on the typical-only SRAM views with a 10% derate, so its SRAM timing is
an estimate.


Pins and clock entry
--------------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Edge
     - Layer
     - Pins
   * - north
     - M5
     - child links 0 to 7, west to east, each child's pins in one span over its own egress queue
   * - south
     - M5
     - child links 8 to 15, west to east, in the same way
   * - west
     - M4
     - parent link, AHB-Lite, ``hclk``, ``rst_n``, ``hresetn``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - southwest corner
     -
     - ``clk``

Each child span holds 68 pins (valid and 32 data bits each way, and the two ready bits), so the
neighbouring core connects to one span of about 34 um. ``clk`` enters at the southwest corner,
where the cluster spine ends. The block's own tree keeps insertion from that pin to the registers
and SRAMs under 350 ps and skew under 80 ps. ``hclk`` is asynchronous to ``clk`` and has its own
tree in the west column. The external delays that the block was closed against are given in the
interface document, section Ports, and the chip must meet them at the pins.


Resets
------

``rst_n`` and ``hresetn`` may be asserted at any time, without regard to the clocks, and each can
be used alone. Each must stay low for at least four cycles of its own clock, with the clock
running. ``hresetn`` follows the AHB-Lite rule and is released by the system after an ``hclk``
edge. The table keeps its contents through both resets and is unknown at power-up, so software
writes every entry that traffic will use before the traffic starts. The counters clear on
``rst_n`` only.


Scan
----

``scan_en`` is low in functional operation. In scan shift it is high, and ``clk`` and ``hclk`` both
come from the tester at 10 ns. The block has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``,
with lockup latches where a chain changes clock domain. Their lengths differ by less than 10% and
are given with the netlist.


Power
-----

The supply pins ``VDD`` and ``VSS`` are on M9. The block's grid uses M8 and M9 only. Its static IR
drop is held to 2% of 0.63 V per rail within the block, estimated at 1 to 3 mV, and the chip's own
drop adds to it.
