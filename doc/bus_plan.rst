Cormorant-MSR bus plan
======================

The longest wires of the router are in a few wide buses that cross the block. Each lane drives its
result to sixteen egress queues spread over nearly the whole length of the outline, the west column
dispatches parent events to the four lanes and takes their up copies back, and table writes and
counter reads run between the west column and the slices. Each bus has its stations, the registers
that cut it into pieces of one cycle each, and a pair of routing layers. This document gives the
stations of every bus as they stand in the RTL and in the routed layout, the wire that each bus
takes on its pair, and the cycles that each bus adds to the latency from port to port.

The plan is kept as data. ``flow/bus_plan.csv`` names each bus, the registers that launch it and its
layer pair, and the flow sets that pair on the bus nets before global placement and again before
global routing.
``flow/bus_stations.csv`` lists the stations of each bus in order, and the bus layer check and the
tables below are built from it. The tables of placed stations and routed lengths are written from
the routed layout by ``make bus_plan``, which also draws the picture, and must be regenerated
whenever the layout is rebuilt.


Buses
-----

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 20 16 14

   * - Bus
     - Width
     - From
     - To
     - Stations
     - Layer pair
   * - ``lane_result``
     - 4 x (event 32, mask 16)
     - lane result register of each lane
     - all 16 egress queues
     - lane result register
     - M6/M7
   * - ``parent_dispatch``
     - 2 x 33
     - receive buffer read data register, west column
     - parent-slot register of each lane
     - read data register, lane parent-slot register
     - M6/M7
   * - ``up``
     - 4 x 33
     - lane result register of each lane
     - merge queue, west column
     - lane result register, up station
     - M6/M7
   * - ``table_write``
     - 43 (strobe, tag 10, entry 32)
     - write register, west column
     - the 16 table banks
     - write register, lane write register
     - M6/M7
   * - ``counter_read``
     - select 4, data 5 x 32
     - counter select register, west column
     - collector register, west column
     - slice select register, slice read register, collector
     - M4/M5
   * - ``child_link``
     - 16 x 34 each way
     - child pins, egress output registers
     - ingress queues, child pins
     - port registers
     - M5/M4

The mask of a lane result is also its valid, because a copy goes to child ``i`` only when bit ``i``
is set. In the parent dispatch, slot 0 of the read data register goes to lane 0 or 1 and slot 1 to
lane 2 or 3, each with a valid bit of its own (``slot_valid[3:0]``). An up copy carries 22 bits of
the lane result event, the 10-bit parent-level tag and a valid bit, so the up bus shares its event
bits with the lane result bus as far as their branches part. A child link carries 32 data bits and
a valid one way and the ready the other way.


Stations in the RTL
-------------------

Every station is a register that the RTL names, so the check finds it in the netlist by its
instance name. ``L`` is the lane, ``i`` the child, ``k`` the lane's local port, ``B`` the bank and
``p`` a place of the merge queue. The last column gives where the specification (section Pipeline)
places each station.

.. list-table::
   :header-rows: 1
   :widths: 14 18 48 20

   * - Bus
     - Station
     - Registers
     - Planned place
   * - ``lane_result``
     - lane result register
     - ``u_lane[L].result_event[31:0]``, ``u_lane[L].result_mask[15:0]``
     - lane channel, middle band of slice L
   * -
     - egress queue (load)
     - ``u_egress[i]`` entries through the write multiplexer, output register on a bypass, and
       occupancy, pointer and drop registers from the mask
     - north or south band, beside the child's pins
   * - ``parent_dispatch``
     - receive buffer read data register
     - ``u_parent_rx.slot_word[63:0]``, ``u_parent_rx.slot_valid[3:0]``
     - west column
   * -
     - lane parent-slot register
     - ``u_lane[L].slot_held[31:0]``, ``u_lane[L].slot_pending``
     - lane channel
   * - ``up``
     - lane result register
     - ``u_lane[L].result_event[31:22]`` and ``[11:0]``, ``u_lane[L].up_tag_held[9:0]``,
       ``u_lane[L].up_valid``
     - lane channel
   * -
     - up station
     - ``u_parent_tx.g_station[L].station_register[31:0]``, ``u_parent_tx.station_valid[L]``
     - west column
   * -
     - merge queue (load)
     - ``u_parent_tx.g_merge[p].entry_register`` and the merge queue pointers and count
     - west column
   * - ``table_write``
     - write register
     - ``u_parent_rx.write_strobe``, ``write_tag[9:0]``, ``write_entry[31:0]``
     - west column
   * -
     - lane write register
     - ``u_lane[L].write_pending``, ``write_tag_held[9:0]``, ``write_entry_held[31:0]``
     - lane channel
   * -
     - table bank (load)
     - pins of ``u_lane[L].u_bank[B].u_ram``
     - middle band of slice L
   * - ``counter_read``
     - counter select register
     - ``u_ahb_slave.counter_select[3:0]``
     - west column
   * -
     - slice select register
     - ``u_counters[S].u_core.select_held[3:0]``, S from 0 to 4 (4 is the west column)
     - slice S
   * -
     - slice read register
     - ``u_counters[S].u_core.read_data[31:0]``
     - slice S
   * -
     - collector
     - ``u_ahb_slave.collector_data[31:0]``
     - west column
   * - ``child_link``
     - ingress queue (in)
     - ``u_lane[L].u_ingress[k]`` entries and flags, and ``ready`` toward ``child_in_ready``
     - lane channel
   * -
     - egress output register (out)
     - ``u_egress[i].child_out_data[31:0]`` and ``filled[0]`` (the output valid), and the queue's
       state registers from ``child_out_ready``
     - north or south band, beside the child's pins


Station places
--------------

Every station keeps the part of the floorplan that the specification gives it. We checked each
planned part against the cycle: a segment must fit 1.0 ns at SS with OCV, of which the launch and
capture registers and the 30 ps of uncertainty take about 130 ps, and buffered wire costs about
150 ps per 300 um on M6/M7 and about 200 ps on M4/M5. The table gives the longest segment ending
at each kind of station, centre to centre, in the routed layout of release 1.2 (station tables
below).

.. list-table::
   :header-rows: 1
   :widths: 20 14 38 14 14

   * - Station
     - Planned part
     - Why there
     - Longest segment (um)
     - Cycle
   * - lane result register
     - slice L, middle
     - beside the lane's banks and central to the sixteen queues it feeds
     - 248 (lane 3 to egress queue 0)
     - edge 4, child to child
   * - egress queue, output register
     - half of the slice under child i's pins, north or south
     - under its child's pins, which the port budget keeps close
     - 248 (from lane 3)
     - edge 4, then the port
   * - dispatch register
     - west column
     - behind the receive buffer, one register from the parent pins
     - 245 (to lane 3)
     - edge 4, parent to child
   * - up station, merge queue
     - west column
     - the up station takes the whole crossing, so the merge queue sees only short wires
     - 242 (lane 3 to up station 3)
     - edge 4, child to parent
   * - write register
     - west column
     - beside the AHB crossing and the scheduler that issues writes
     - 237 (to lane 3)
     - no port path
   * - counter select register, collector
     - west column
     - beside the AHB crossing
     - 254 (counters 3 read register to the collector)
     - no port path
   * - counters k select and read register
     - slice k
     - with the counters of slice k, whose increments come from its lane and queues
     - 242 (select register to counters 3)
     - no port path

Every segment fits one cycle as wire. The counter read did not: its select crossed up to 255 um
on M4/M5 and then took the read multiplexer and the 24-bit carry add of the read port, about
580 ps of logic, and with the counters held in their slices it missed the cycle at placement by 49
to 88 ps (run record "Bus stations held to their planned parts"). Each slice therefore registers
the select again (``select_held``), and a counter read takes one more cycle, on no port path.

Each egress queue must also lie in the half of its band under its own child's pins. The child
link out runs from the queue's output register to those pins, and at the 1.1 GHz speed grade the
port budget holds only with the queue beside them. Each slice has two children on each edge, and
the pins of the even child (``2L`` north, ``8+2L`` south) take the west half of the slice's edge
and those of the odd child the east half, as the table gives for the routed layout of release 1.2.
A queue's output register is judged against the same half.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 12 12 22

   * - Egress queue
     - Child
     - Slice
     - Band
     - Half
     - Pin x span (um)
   * - 0
     - 0
     - 0
     - north
     - west
     - 32.9 to 66.4
   * - 1
     - 1
     - 0
     - north
     - east
     - 67.9 to 101.4
   * - 2
     - 2
     - 1
     - north
     - west
     - 102.9 to 136.4
   * - 3
     - 3
     - 1
     - north
     - east
     - 137.9 to 171.4
   * - 4
     - 4
     - 2
     - north
     - west
     - 172.9 to 206.4
   * - 5
     - 5
     - 2
     - north
     - east
     - 207.9 to 241.4
   * - 6
     - 6
     - 3
     - north
     - west
     - 242.9 to 276.4
   * - 7
     - 7
     - 3
     - north
     - east
     - 277.9 to 311.4
   * - 8
     - 8
     - 0
     - south
     - west
     - 32.9 to 66.4
   * - 9
     - 9
     - 0
     - south
     - east
     - 67.9 to 101.4
   * - 10
     - 10
     - 1
     - south
     - west
     - 102.9 to 136.4
   * - 11
     - 11
     - 1
     - south
     - east
     - 137.9 to 171.4
   * - 12
     - 12
     - 2
     - south
     - west
     - 172.9 to 206.4
   * - 13
     - 13
     - 2
     - south
     - east
     - 207.9 to 241.4
   * - 14
     - 14
     - 3
     - south
     - west
     - 242.9 to 276.4
   * - 15
     - 15
     - 3
     - south
     - east
     - 277.9 to 311.4

The halves meet at the middle of each slice (x = 67.155, 137.145, 207.135 and 277.125 um). In the
routed layout of release 1.2, which had no region for the queues, the centres of egress queues 0, 7
and 15 lay just across that line in the other half (x = 70.8, 268.4 and 272.5 um), while all
sixteen output registers lay in their own halves.

The parts are kept as data in ``flow/station_parts.csv``, one line for each station as the tables
name it, and a part in the north or south band also names its half (west or east). The station
tables and ``make check_stations`` read it. The flow holds the stations with placement regions
(``flow/station_regions.tcl``), which find their cells by module path:

* The parent link's logic (``u_parent_rx``, ``u_parent_tx``), with the dispatch and write
  registers, the up stations and the merge queue, sits in the west column beside the banks and
  20 rows beyond, where its buffers and pins are. The long buses between it and the lanes then run
  over the banks, where M6 is nearly free, and not through the egress bands.
* The AHB slave, the fabric reset synchronizer and counters 4 take the rest of the column, north
  and south of it.
* The counters of slice k sit in two boxes 12.96 um wide at the middle of the slice, one in each
  band, between the egress queues of its children. Without them the placer drew the counters of
  every slice toward the collector, and that pile pushed egress queues 0, 1, 3 and 9 east.
* Each egress queue sits in one box in the half of its band under its child's pins, which the
  script finds from the placed pins. The box leaves a strip of 2.16 um (eight rows) on every side:
  toward the pins for the port buffers, toward the counters box and the next slice, and toward the
  middle band for the repeaters of the lane result bus. The boxes are 24.19 um wide (x = 34.34 to
  58.54 and 75.82 to 100.01 um in slice 0, and 69.98 um further east in each following slice), from
  y = 77.76 to 103.14 um in the north band and 4.32 to 29.16 um in the south band. A queue's
  335 um2 of cells (release 1.2) fill 54% of a north box and 56% of a south one. These regions are
  inclusive: the queue must lie in its box, and repeaters, hold and repair buffers may join it
  there. Exclusive boxes kept those cells out, and the tree and the lane result paths behind them
  missed setup at 1.1 GHz by 19 ps (runs/egress-regions-1-3.rst).
* The west column regions start 2.16 um east of the parent buffers' halo, so that the port buffers
  of the west pins, which belong to no module, stay beside their pins. The repeaters of every bus
  have no region. In the bands they keep about 4,200 um2 outside all regions, where release 1.2
  placed 865 um2 of cells that belong to no region (repeaters, hold, clock and port buffers).

Every other region is exclusive, like the lane channels, and none overlaps another. ``make
check_stations`` fails when the centre of a station lies outside its planned part (for an egress
queue, outside its half), when the plan names a station that the layout lacks or lacks one that it
has, when a part in the north or south band names no half, when a pattern matches nothing and when
a file cannot be read. It runs on ``STATIONS_DEF`` (the routed ``msr_final.def`` by default), and
``make place`` runs it on the global placement, so CI checks the places by location. On the routed
layout of release 1.2 it passes 116 of 119 stations and fails on egress queues 0, 7 and 15, which
the egress regions hold in their halves from the next placement. ``make check_stations_negative``
shows it failing with egress queue 1 planned in slice 3
(``tests/cases/station_parts_wrong_slice.sed``), with egress queue 5 planned in the west half of
its band (``tests/cases/station_parts_wrong_half.sed``), with a collector pattern that matches
nothing and without a layout.


Latency by bus
--------------

A latency is counted from the edge of the input transfer (edge 0) to the edge of the output
transfer, with ready held high and nothing else in flight. Every register on the way adds one
cycle, and a bus adds one cycle for each segment between two of its stations. The interface
document (Cormorant-MSR interface, section Latency) lists the edges one by one. Grouped by bus and
unit, they add up as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part of the path (edges)
     - Child to child
     - Parent to child
     - Child to parent
   * - child link in, pins to the ingress queue (edge 0)
     - 0
     -
     - 0
   * - parent link in, input register (edge 0)
     -
     - 0
     -
   * - receive buffer write, read and read data register (edges 1 to 3)
     -
     - 3
     -
   * - ``parent_dispatch``, read data register to the lane parent-slot register (edge 4)
     -
     - 1
     -
   * - lane: grant and bank address, entry register, lane result register
     - 3 (edges 1 to 3)
     - 3 (edges 5 to 7)
     - 3 (edges 1 to 3)
   * - ``lane_result``, lane result register to the egress queue
     - 1 (edge 4)
     - 1 (edge 8)
     -
   * - ``up``, lane result register to the up station and the up station to the merge queue
       (edges 4 and 5)
     -
     -
     - 2
   * - transmit buffer write, read and output register (edges 6 to 8)
     -
     -
     - 3
   * - ``child_link`` or parent link out, output register to the transfer
     - 1 (edge 5)
     - 1 (edge 9)
     - 1 (edge 9)
   * - **Planned latency**
     - **5**
     - **9**
     - **9**
   * - Bound of the specification
     - 9
     - 10
     - 10

A copy that finds its egress queue empty goes straight into the output register at the egress
write, which is why the lane result bus and the child link out take one cycle each. The table write
and counter read buses lie on no path between ports. A table write takes two cycles from the write
register to the banks (one to the lane write register and one to the bank in the grant cycle), and
a counter read takes one cycle from the select register to the slice select registers, one to the
slice read registers and one more from there to the collector.

Each path keeps at least one spare cycle (4, 1 and 1), so one station can still be added to any of
the long buses. The planned latency then grows by one, and this table, the specification and the
testbench change with it.


What the testbench measures
---------------------------

The testbench counts rising edges of ``clk`` in ``cycle``. At every edge it first samples the
links and then increments the count, so an input transfer and an output transfer taken at edges
``N`` and ``M`` are recorded as ``N`` and ``M``. The reference model stores the input edge with each
accepted event and, for every copy that leaves a port, computes::

    latency = int'(cycle - records[serial].accept_cycle);

It keeps the least and the largest value of each kind (child to child, parent to child and child to
parent). At the end of the latency run (``+test=latency``) the testbench prints the largest as
``FIGURE child_to_child_cycles``, ``parent_to_child_cycles`` and ``child_to_parent_cycles``, and
fails the run on any of::

    if (board.latency_samples[kind] == 0)
      mismatch($sformatf("no %s sample", latency_name(kind)));
    else if (measured > latency_bound(kind))
      ...
    if (board.latency_min[kind] != planned_latency(kind) || measured != planned_latency(kind))
      ...

``planned_latency`` returns 5, 9 and 9 and ``latency_bound`` returns 9, 10 and 10, the two rows at
the foot of the table above. Because the least and the largest must both equal the plan, the run
checks that every copy takes exactly the planned number of cycles, not only that it stays inside
the bound. The run sends an event from every child to every child, to the parent both by table
entry and by the header's ``up`` bit, and parent events alone and in pairs in both dispatch phases,
each one alone in the block with ready held high. Its output on the RTL at commit 5c6ab94 (the
latency run of ``make bench``) is::

    FIGURE child_to_child_cycles 5
    FIGURE parent_to_child_cycles 9
    FIGURE child_to_parent_cycles 9
    BENCH PASS

The simulation runs on the RTL, so it checks the register count of each path but not the layout.
Wire never adds a cycle, because a path that does not fit its cycle fails timing instead.


Routed length on the layer pair
-------------------------------

The specification requires at least 80% of each planned bus's routed length on its layer pair, and
``make check_bus_layers`` measures it on the routed layout. We count the wire of a bus segment by
segment, each segment running from one station to the next.

* From a station, a bit is followed through every buffer and inverter to its loads. A load is a
  register or macro pin of the next station, or the first logic gate on the way to one, which
  belongs to the station that its outputs reach. The nets behind such a gate are the next
  station's own logic and are not counted.
* An output pin is reached through the gate that enables it, because the port enable gate stands
  between the port register and the pin by design.
* The wire of each net is walked as a tree from its driver, and each piece counts for every
  segment whose loads lie beyond it. A trunk shared by several queues therefore counts in each of
  their segments, but only once in the bus. Pieces leading only to scan inputs or to other loads
  count nowhere.

A bus passes when at least 80% of its length lies on its pair. The check fails, and never passes
quietly, when it cannot read a file, when a station's pattern matches nothing, when a station
register reaches no load, when a station of the plan is reached by no segment, or when a load's
wire does not reach its pin. ``make check_bus_layers_negative`` shows it failing three ways: with
``counter_read`` planned on M6/M7 (``tests/cases/bus_plan_wrong_pair.csv``), with a collector
pattern that matches no register (``tests/cases/bus_stations_unmatched.csv``) and without a layout.

The flow sets each pair on the nets from the launch registers (and, for ``table_write``, the lane
write registers) through buffers and inverters up to the first gate, once before global placement
and again before global routing. The second time takes in the buffers and inverters that repair
added in between, which drive nets of their own and carry most of each long bus. Before that
second pass, the lane results had only 32.9% of their length on M6/M7. The table below gives
launch and repeater nets apart.

.. include:: bus_stations.rst
   :start-after: .. begin summary
   :end-before: .. end summary

.. image:: buses.png
   :width: 900

The picture shows each bus's measured wire, blue on its layer pair and orange elsewhere, with the
orange drawn on top. It comes from the same run as the tables.


Stations in the layout
----------------------

The tables give each station's place in the routed layout and the length of every segment. A
station's centre is the mean of its cells, and its extent covers the middle 90% of them in each
direction, so that a few cells placed far from the rest move the centre but leave the extent. The
last two columns give the planned part from ``flow/station_parts.csv`` and the part that holds
the station's centre in the layout, in bold where the two differ. The outline runs from west (x = 0) to east, with the west column below about x = 32 um and the four
lane slices of about 70 um after it. The table banks fill the middle band from about y = 32 um to
y = 74 um, with the north band above it and the south band below.

Lane result
~~~~~~~~~~~

.. include:: bus_stations.rst
   :start-after: .. begin lane_result
   :end-before: .. end lane_result

Parent dispatch
~~~~~~~~~~~~~~~

.. include:: bus_stations.rst
   :start-after: .. begin parent_dispatch
   :end-before: .. end parent_dispatch

Up copies
~~~~~~~~~

.. include:: bus_stations.rst
   :start-after: .. begin up
   :end-before: .. end up

Table write
~~~~~~~~~~~

.. include:: bus_stations.rst
   :start-after: .. begin table_write
   :end-before: .. end table_write

Counter read
~~~~~~~~~~~~

.. include:: bus_stations.rst
   :start-after: .. begin counter_read
   :end-before: .. end counter_read

Child links
~~~~~~~~~~~

.. include:: bus_stations.rst
   :start-after: .. begin child_link
   :end-before: .. end child_link


What is not checked
-------------------

* Wire behind the first logic gate of a load is not counted. Where the placer puts that gate near
  the launching station, part of the long wire escapes the measure. Output pins are the exception
  named above.
* The station check judges a station by the centre of its cells, and the part by slice and band
  (for an egress queue and its output register, by the half of the band as well), so a few cells
  far from the rest pass unseen.
* The latency run checks the register count on the RTL only. The routed netlist is simulated by
  the sign-off bench runs, not by ``make bus_plan``.
* The specification's target applies to each bus as a whole. The shares of single segments are
  given to show where a bus leaves its pair, and no segment fails on its own.
