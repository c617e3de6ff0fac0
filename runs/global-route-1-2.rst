Global routing without overflow (release 1.2)
=============================================

The release layout of 1.0 ended global routing with 5,585 gcell edges over their derated
capacity, 6,285 tracks in all, nearly every one on M6 in the egress bands, and detailed routing
still closed with no violations. The stock derating takes a quarter of every layer from M2 to M7.
A gcell is 0.57 um, so an M6 edge holds eight or nine tracks, and the quarter takes three of them,
33.6% of M6 in the router's own count.

What uses M6 there
------------------

We measured the routed layout of 1.0 in the densest part of the north band (x 100 to 200 um, y 75
to 90 um): wire filled 58% of the M6 track length, and about 28,000 via landings on M6 took
roughly another 12%. Across a cut at x = 150 um, 260 M6 wires crossed the north band and 221 the
south band. By the bus plan's nets, about 200 of them in each band belong to the lane result bus
and the up copies that share its event bits, and 40 to 70 in the north band to the table write and
parent dispatch buses, which run from the west column to the lanes. Those last two reach the lanes
through the bands, although the banks leave M5 to M7 free above them (their obstructions stop at
M4): the stations at their west end sat at the column's north end, and the repeaters of any long
bus can only stand in the bands. The power grid holds no M6 or M7 straps, and its stacks of one
column take 0.2% of those layers. M6 and M7 carry no cell pins.

Runs
----

Each row changes one thing against the row above it. The rows marked trial were global routes
alone on the database after the clock tree (no repair), the others the flow's global route stage
with its repairs, whose last report counts. All were at eight threads, on the 1.2 RTL from commit fc84f3f
on, before that on 7d6707b and aa36cfe.

================================================================ ================ =================
Change                                                           Whole route      After the repairs
================================================================ ================ =================
1.0 release layout, stock derating                               7,993 edges      5,585 edges
1.2 RTL, no station regions, stock derating (trial)              7,740 edges      not run
M6 derated by one track, 0.10 (trial)                            1,876 edges      not run
Stations fenced, west column and slice counters                  2,331 edges      1,754 edges
West column stations at the height of the banks                  not read         1,540 edges
Other signals kept to M2 to M5                                   1,195 edges      872 edges
M6 not derated, other signals on M2 to M5                        19 edges         14 edges
M6 not derated, every signal on M2 to M7                         7 edges          2 edges
Parent link logic beside the banks, 20 rows beyond               1 edge           1 edge
M6 and M7 not derated                                            0                0
================================================================ ================ =================

Derating M6 by one track (0.10, which takes exactly one of the eight or nine; 0.12 took two) left
1,876 edges, and moving the stations and the keeping of other signals off M6 brought that to 872.
Those edges were all exactly one track over, on M6 in the bands, under the lane result bus. The
rule that other signals stay below M6 was dropped again once M6 was no longer derated, because it
then moved the overflow to M2 to M5 (14 edges), while with every layer open only 2 remained.

The final setting leaves M6 and M7 undivided and keeps the quarter on M2 to M5, where the pins are.
The whole route then ends with no congestion on any layer, and so does every incremental route
after the repairs (``make check_global_route``). Detailed routing on that route reached no
violations at its fifth pass (35,359, 18,106, 8,318, 4,690, 2,633, then 0), and the layout kept
every bus on its pair (93.2% to 99.7%, ``make check_bus_layers``). With the derating a gcell of
M6 or M7 has no reserve for the via landings that we measured, so detailed routing is the judge
of that setting, and it closed without a violation. Sign-off slack on that layout was +44.8 ps
setup at SS and +10.1 ps hold (``signoff run --only slack,electrical``).

The check
---------

``make check_global_route`` reads the final congestion table of the stage's log and the congestion
report of each incremental route, and fails on any congestion. The router writes such a report
only where it finds congestion, so the flow deletes the old ones before the stage and counts a
missing one as clean. Detailed routing starts only after this check passes.
``make check_global_route_negative`` shows it failing on a final table with congestion (a trial
route of 1.2 with M6 derated by one track, ``tests/cases/global_route_congested.txt``) and on a
report with one edge over (``tests/cases/congestion_overflow.rpt``).

What went unchecked: the runs with other signals kept below M6 were not routed in detail, and the
setting was not tried on the layout of 1.0.
