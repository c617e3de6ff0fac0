Bus stations held to their planned parts (stations)
===================================================

Nothing had held the bus stations to the parts of the floorplan that the specification gives them,
and the placer put several of them elsewhere. The up stations and the merge queue were drawn
toward lane 0 into the south band of slice 0. The counters of all four slices were piled into
the north band of slice 0 beside the AHB slave, with their read registers and the counter
select register, and that pile pushed egress queues 1, 3 and 9 east into the next slice. On the
routed layout of release 1.1, ``make check_stations`` gives::

    FAIL  up: up station 0, centre of 34 cells at (55.2, 19.9) in slice 0, south, planned in west column
    FAIL  counter_read: counters 3 read register, centre of 32 cells at (45.0, 88.4) in slice 0, north, planned in slice 3
    FAIL  lane_result: egress queue 1, centre of 433 cells at (122.1, 88.5) in slice 1, north, planned in slice 0, north
    102 passed, 12 failed

The fix fences the stations' modules with placement regions (``flow/station_regions.tcl``,
sourced by ``flow/regions.tcl``): the west column logic east of the parent buffers, the counters
of each slice in two strips beside its banks and each egress queue in its half of its band, with
free strips beside the banks and along the edges. The planned parts are data in
``flow/station_parts.csv``, and ``make place`` now checks them on the global placement. All runs
below went through ``make place detail_place`` at four threads in scratch folders. The netlist
was rebuilt between the first pair of runs and the rest (MD5 61abb34c to f7bc336c), so each
fenced run is compared with the run without fences on the same netlist.

=============================================== ============ ============ ============ ============
Figure                                          no fences A  fenced A     no fences B  fenced B
=============================================== ============ ============ ============ ============
Stations outside their parts (global placement)  15 of 114    0            14 of 114    0
Setup WNS, global placement                      +6.8 ps      -62.5 ps     -27.3 ps     -302.8 ps
Setup WNS, detailed placement                    +0.03 ps     -49.2 ps     -22.7 ps     -87.7 ps
Setup TNS, detailed placement                    0            -236 ps      -23 ps       -2,400 ps
Global placement overflow                        0.096        0.096        0.097        0.096
Routing estimate, top 5%, horizontal             0.88         1.76         0.86         1.78
Wire estimate at global placement                474,228 um   696,983 um   475,863 um   696,131 um
Cell area in the west column                     890 um2      not read     897 um2      797 um2
Standard cells after detailed placement          59,486       60,382       59,936       60,735
=============================================== ============ ============ ============ ============

The west column holds about 2,545 um2 of rows, so its cells fill 35% of it without fences and 31%
with them. The fenced group itself fills 39% of its box (749 um2 in 1,898 um2), and the rest of
the column is left to port buffers and glue.

Holding the stations costs timing at placement. On netlist B the worst endpoints after detailed
placement are::

    -87.7 ps   u_counters[3].u_core.read_data      (17 endpoints of the counter read registers fail)
    -84.7 ps   u_lane[1].u_bank[3].u_ram addr_in   (16 fail, lane 1 grant to bank address)
    -59.5 ps   u_egress[].write_pointer            (11 fail)
    -52.0 ps   u_egress[].filled, u_lane[].grant_event

The counter read path is the one that the station places themselves cause. It starts at
``u_ahb_slave.counter_select`` in the west column, crosses 255 um to slice 3 on M4/M5 (about
400 ps with the select decoding and its buffers) and then takes the read multiplexer and the
24-bit carry add of the read port, about 580 ps of logic. Without fences the counters sat in
slice 0 and the path had 37 ps to spare. On netlist A the same path was the only failure, at
-49.2 ps (counters 1 at -32.6 ps, counters 2 at -3.2 ps). The lane and egress failures on
netlist B have no station on them. Their cells stay in their own fences, but the free room for
the buffers of unfenced nets is now only the narrow strips, and the wire estimate grows by 47%.
One run of each does not tell how much of that spread is noise of the timing-driven placer.

A second layout was tried on netlist B, with each slice's counters in one strip of 8.64 um in the
north band next to the banks and no free strip there. It was worse: -158.5 ps at detailed
placement, failing the lane result writes into the north egress queues, and the horizontal
routing estimate rose to 2.57. The split strips were kept.

Lighter regions and a select register in each slice
----------------------------------------------------

Two causes stood out. The counter read's select path does not fit one cycle once the counters
stay in their slices, and the large exclusive boxes of the egress queues left the buffers of
every unfenced net only the narrow strips. So the select was registered again in each slice
(commit fc84f3f, one more cycle on a counter read), and the regions were cut back step by step,
each run through the clock tree at eight threads in ``build/place``:

.. list-table::
   :header-rows: 1
   :widths: 46 14 22 18

   * - Regions
     - Stations outside their parts
     - Setup WNS at the tree stage
     - Global route overflow
   * - West column only
     - 13 of 119
     - not run
     - not run
   * - West column, slice counters in two boxes at the middle of each slice
     - 0 of 119
     - +1.6 ps (repair margin 0), +23.2 ps (margin 20)
     - 1,754 edges
   * - The west column's bus stations beside the banks
     - 0 of 119
     - +21.4 ps
     - 1,540 edges
   * - The parent link's logic beside the banks and 20 rows beyond, AHB slave and counters 4
       outside it
     - 0 of 119
     - +23.2 ps
     - none (M6 and M7 not derated)

With the west column alone fenced, the counters of all slices still piled into the north band of
slice 0 and pushed egress queues 0, 1 and 3 east. Boxes of 12.96 um at the middle of each slice
hold them (49% full) without a region on the egress queues, and every station then lands in its
part. The worst setup path at the tree stage became the parent ready register behind the parity of
the parent pins (+3.8 ps), which a repair margin of 20 ps took past the margin. The last two rows
serve global routing (run record "Global routing without overflow"). On the final layout, routed,
``make check_stations`` passes all 119 stations and sign-off's slack check gives +44.8 ps of
setup at SS.

What went unchecked
-------------------

The fenced runs of the first table were not carried past detailed placement, and the runs of the
second table used the flow's own timing at the tree stage; the routed figures come from the last
row only. The station check judges a centre by slice and band, not by the half of a band under a
child's pins.
