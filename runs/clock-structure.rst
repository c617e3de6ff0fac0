Clock structure of clk (clock-builder, clock-trunk)
===================================================

The tree of ``clk`` has so far been the tree builder's own, from the port at the southwest corner
to all 12,959 sinks, 10,757 of them behind the 330 ``msr_clock_gate`` cells. We wrote a structure
of our own from the floorplan (``flow/clock_trunk.tcl``) and built both from the same placed
databases. ``MSR_CLOCK_STRUCTURE`` in ``flow/route.mk`` selects one: ``builder`` (the default) or
``trunk``. The SRAM clock pins and ``hclk`` are treated as before by ``clock_tree_setup.tcl`` and
``clock_tree_repair.tcl`` in both.

The trunk
---------

An entry buffer at the port drives the clock up the west column to the middle of the bank band,
and from there east along the band to the channel at the centre of the four slices (x = 154.7 um).
The buffers are BUFx16f SLVT, at most 70 um apart, and stand in the channels between the banks,
with the wires passing over the banks. At the centre the trunk splits into a west and an east
half of 105 um. Each slice's tap stands in the slice's west channel, so the inner taps lie on the
way to the outer ones and every tap is the fifth buffer from the port. The west column's tap stands
on the west half, in the channel between the taps of slices 0 and 1, because its tree is the
shallowest. Every sink is moved to the tap of its part by location.

The tree builder is then called twice. The script first builds the 331 nets behind the clock gates
of both clocks with the flow's tree options. The flow's own call then builds the five tap nets and
``hclk`` (``-clk_nets``), and counts the delay behind each gate at the gate's clock pin. Given all
nets in one list, the builder did not balance the gated branches against the free registers beside
their gate. The channels are the lanes' exclusive fences, so each trunk buffer placed in one joins
that fence's group. Without that, legalizing moved every channel buffer to the band's north edge.

Trials on the 1.0 placement, at the clock tree stage and the slow corner, are listed below. All
but the last had their channel buffers moved to the band's edge by legalizing. A span of 105 um
took 71 ps, against about 36 ps for one of 70 um.

========================================================== ========= =========
Trunk                                                      Insertion Skew
========================================================== ========= =========
Taps and gated nets in one list                            422.8 ps  224.1 ps
Gated nets first, a branch buffer in front of each tap     364.0     100.8
The same with spans of up to 110 um and BUFx24             386.6     108.8
Taps of two slices together at each end of a half          361.5     73.7
Taps of slices 1 and 2 in their own channels               341.6     68.3
Every slice tap in its own channel                         356.6     70.9
Every slice tap in its own channel, buffers in the fences  339.9     56.0
========================================================== ========= =========

Both structures compared
------------------------

All figures are at the clock tree stage, after the repair in ``clock_tree_repair.tcl``, with the
placement's wire estimate (the router prices clock wires by the layers it expects to route them
on), not on a routed layout. Insertion is the latest rising arrival of ``clk`` at a register or
SRAM clock pin, and skew the spread of those arrivals, the SRAM clock pins included, as in ``make
check_clock_tree``. Hold buffers are those that the repair after the tree inserted (setup pass,
functional hold and shift hold). Setup WNS is the repair's own report after the functional
repair. We used the copy of the 1.0 placement and three databases that the 1.2 build wrote to
``build/place`` while we worked (00:50, 01:17 and 01:18). The last one (netlist MD5 e21e7178,
with the station fences of that build) is the final comparison.

================================ ========= ========= ========= ========= ========= =========
Figure                           1.0       1.0       1.2 00:50 1.2 00:50 1.2 01:18 1.2 01:18
                                 builder   trunk     builder   trunk     builder   trunk
================================ ========= ========= ========= ========= ========= =========
Insertion, SS                    316.5 ps  339.9     354.3     344.4     310.3     336.7
Skew, SS                         55.2 ps   56.0      92.4      76.1      42.6      49.3
Insertion, TT                    248.1 ps  263.7     272.8     272.6     239.4     264.2
Skew, TT                         44.6 ps   42.1      70.3      61.1      33.7      41.2
Insertion, FF                    213.0 ps  231.2     231.7     237.7     202.7     228.6
Skew, FF                         39.9 ps   42.5      63.6      56.2      34.1      41.3
Hold buffers after the tree      1,805     2,379     2,770     3,028     2,406     2,879
Setup WNS after repair           +18.9 ps  +5.3      +5.6      +7.3      +6.6      +3.6
Worst hold after repair, func    +15.0 ps  +15.0     +14.9     +14.0     +15.0     +15.0
Clock tree buffers               934       2,026     948       1,018     1,210     2,277
Stage run time, 4 threads        44 s      70 s      44 s      181 s     46 s      58 s
================================ ========= ========= ========= ========= ========= =========

On a third 1.2 database (01:17) the builder gave 311.5 ps and 68.0 ps at SS with 1,963 hold
buffers, and the trunk 344.1 ps and 62.1 ps with 2,600. The builder's tree met both limits on
three of the four databases and missed the skew limit at SS on the first 1.2 one (92.4 ps, latest
``u_egress[10].write_pointer[4]``). The trunk stayed within 337 to 344 ps and 49 to 76 ps on all
four, and came 23 to 33 ps later than the builder's tree wherever that met the limits.

Why the trunk loses
-------------------

The trunk brings the clock to the five taps within 9 ps of each other (131.1 to 139.8 ps at SS on
the last database). Most of the loss lies behind the clock gates. Built alone ahead of the taps,
the gated branches came out slower than in the builder's own tree: from a gate's clock pin to its
last register 111 ps on average and 175 ps at most, against 92 and 154 ps (late arrivals at SS,
last database). In the two branches that we looked at, the builder alone drove them with BUFx12f,
and in its own tree with BUFx4f and BUFx6f and at times one level fewer. Larger or smaller clusters
for that first call (``-sink_clustering_size 64 -sink_clustering_max_diameter 120``, or a diameter
of 40 um) left them as slow. The gates themselves are reached 5 ps later on average (229 against
224 ps) and 23 ps later at the latest (275 against 251 ps), because the trunk's five buffers carry
the clock 310 um with no fan-out and each tap's tree needs one to four more levels to reach the
slice's gates. The latest registers thus end 23 to 33 ps later. The trunk also inserted 258 to 637
more hold buffers. Setup after repair was 13.6 and 3.0 ps worse with the trunk on two databases and
1.7 and 0.5 ps better on the other two. We have not split the hold buffers by endpoint class.

The builder's tree stays the default. The trunk is kept selectable (``MSR_CLOCK_STRUCTURE=trunk``)
and is the better choice only on a placement where the builder's skew runs over the limit, as on
the first 1.2 database.

Commands
--------

Each run copied ``3_place.odb`` and ``3_place.sdc`` into a folder of its own and ran only the flow's
clock tree stage there, with the router and tree options of ``tools/tools.mk``::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$MSR/flow/config.mk WORK_HOME=$RUN NUM_CORES=4 \
      OPENROAD_EXE=$OPENROAD_EXE MSR_CLOCK_STRUCTURE=trunk do-4_1_cts do-4_cts

The settings were those of commit 575bbb1 (``SETUP_SLACK_MARGIN = 0``) with ``clock_trunk.tcl``
added. Insertion and skew came from a copy of ``scripts/clock_tree.tcl`` that reads
``4_1_cts.odb`` and estimates the wires from placement instead of reading DEF and SPEF. It is not
committed. The 1.0 placement run this way with the builder gave the same database checksum as
the clock tree stage of the last 1.0 build in ``build/place``.

Unchecked
---------

* Neither structure was routed here. On 1.0, routing lowered the builder's insertion by 10 ps and
  raised its skew by 9 ps (306.9 and 64.2 ps in the release run), so a skew of 76 ps at this stage
  has no margin.
* The trunk's wires over the banks, its routing and its DRC were not checked.
* ``make scan_sim`` was not run on the chains that ``scan_restitch.tcl`` re-orders along the trunk's
  tree, and ``make hold_report`` needs a routed database.
* The SLVT share was not counted. With the trunk the tree has up to twice as many buffers, all
  SLVT.
* The RTL changed again after the last database was written (commit fc84f3f).
