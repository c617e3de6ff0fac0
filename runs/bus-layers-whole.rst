Bus layers over the whole route (bus-layers-whole)
==================================================

The bus layer check of run check-bus-layers measured each bus from its launch register through
buffers to the first logic, and found 92.7% to 99.6% on the pairs. Rewritten to walk every
segment from each station to every load (scripts/bus_layers.tcl, ``make check_bus_layers``), it
failed four of six buses on the layout of route-final::

    FAIL  lane_result: 32.9% on M6/M7, at least 80%
    FAIL  parent_dispatch: 61.1% on M6/M7, at least 80%
    FAIL  up: 38.6% on M6/M7, at least 80%
    FAIL  table_write: 36.3% on M6/M7, at least 80%

Cause
-----

The flow set each pair before global placement on the nets from the launch registers through
buffers. The scan flops drive QN, so almost every bus begins with an inverter, where the walk
stopped. The launch nets of the lane results were 99.1% on M6/M7, but the buffers and inverters
that repair adds after placement drive nets of their own, which carry most of each long bus,
and those were 32.0% on the pair.

Fix
---

* The bus nets run through inverters as well as buffers (flow/bus_nets.tcl).
* The router's per-net layer setting is applied again before global routing, so it reaches the
  repeaters that repair added since placement (``PRE_GLOBAL_ROUTE_TCL``).
* ``table_write`` also starts at the lane write registers, whose nets to the four banks of each
  lane were left free (55.7% on the pair with the first two changes alone).

=================== ====== ================ ================
Bus                 Pair   route-final      route-tree
=================== ====== ================ ================
lane_result         M6/M7  32.9%            98.7%
parent_dispatch     M6/M7  61.1%            99.8%
up                  M6/M7  38.6%            87.9%
table_write         M6/M7  36.3%            99.3%
counter_read        M4/M5  97.4%            99.6%
child_link          M5/M4  94.8%            99.4%
=================== ====== ================ ================

Cost
----

M6 now carries 42% of its capacity at global routing. The global router ends with about 5,800
tracks over the derated capacity on about 5,300 gcell edges, nearly all on M6, all with free
tracks, where route-final had 41; detailed routing closes with no violations and sign-off's
routing and DRC checks pass. Setup slack at sign-off went from +45.4 ps (signoff-2) to +37.1 ps
(signoff-3), with the tree and grid changes of that run included.

``make check_bus_layers_negative`` fails on ``counter_read`` planned on M6/M7, on a station
pattern that matches nothing and on a missing layout.

Unchecked
---------

Wire behind the first logic gate of a load is not counted, and nothing holds the stations to the
places that the specification plans for them. In route-tree the up stations stand in slice 0's
south band rather than the west column, egress queue 1 in slice 1's north band rather than slice
0's, and the counter select register in slice 0 (the bus plan's station tables mark each such
station).
