Routing at egress depth 11 (route-d11, route-d11-global, route-d11-abutted, route-d11-shift)
============================================================================================

The placement with stitched scan chains went through the tree of cts-d11, global routing,
detailed routing with antenna repair, filler cells, extraction and the GDS merge, with
``make gds PLACE_DIR=build/route_try NUM_CORES=6``. From floorplan to GDS the stages took
about 3 minutes of wall time, of which the tree and its repair took 43 s, global routing 21 s,
detailed routing 23 s and the GDS merge 17 s. Restarting from the tree took under 2 minutes,
and a second run from the tree with the same settings gave the same final DEF byte for byte.

Global routing
--------------

Global routing ended without overflow. On 26 gcell edges the demand is 26 tracks over the derated
capacity, and every one of them still has free tracks. The tightest place, at (141.4, 74.1) um,
is 90% full of what detailed routing can use, and no part of the die is over 100%.

Most of these edges lie on M6 along the top edge of the bank row, over the back-to-back pair B1 and
B2 of lane 1 and, fewer, of lane 0, where wires from both channels of a lane pass over the pair
beside the lane result spine. A few lie at its bottom edge. Usage is 33% on M4 and 31% on M6 and at
most 22% on the other layers. Repair on the global routes added 1,850 hold buffers and left setup
at +35.2 ps, so we went on to detailed routing. In route-d11-shift the same figures were 29 edges,
30 tracks and +17.4 ps.

Detailed routing
----------------

Detailed routing reached no violations in its own count after five passes, and then reported 28
markers that it cannot clear, seven Metal Spacing markers on each of M1 to M4, four of them at
(67.17, 32.40) to (67.18, 74.40) um and the rest at six like places.

Each marker is the full height of a bank and 10 nm wide. They lie at the seven places where two
banks stand back to back, B1 against B2 in each lane and B3 against the next lane's B0. The macro
placement puts B1 and B3 on the site grid (0.054 um), and the bank width of 8.36 um is no whole
number of sites, so each pair is left 10 nm apart. The obstructions of the two banks on M1 to M4
then break the spacing rule against each other.

In a trial (route-d11-abutted) we placed B1 and B3 exactly one bank width west of their neighbour,
so that the pairs abut. Everything else was the same, and detailed routing ended with no marker::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

That change belongs to the macro placement, which this run leaves as it is. Until it is made, the
final layout has the 28 markers.

Antenna repair found nothing to repair. The technology LEF of ASAP7 has no antenna rules and the
cells have no gate areas, so ``check_antennas`` reports 0 net and 0 pin violations by
construction.

Hold in shift mode
------------------

Sign-off's slack check on route-d11 failed hold in mode shift at every corner, on 68 endpoints
and one scan output::

    fail hold/shift/SS: -0.17854 ns (at least 0), u_ahb_slave.held_entry[31]$_DFF_P_/QN to u_parent_rx.write_entry[31]$_DFF_P_/D; 68 of 25125 endpoints miss, by 7.936 ns in all
    fail output_hold/shift/SS: -0.054946 ns (at least 0), u_ahb_slave.read_data_q[29]$_DFFE_PP_/QN to scan_out[15]; 1 of 16 endpoints miss, by 0.05495 ns in all

These are the table write and counter read crossings from hclk into clk. The fabric tree has
about 64 ps of insertion at the slow corner and the main tree about 275 ps, so a path launched by
hclk reaches a clk register about 200 ps before that register's clock. In mode func the crossings
have no hold check, and the flow repaired that mode alone. The same holds for the scan output
behind the last flop of the fabric chain, whose output delay counts from the main clock's mean
arrival.

In route-d11-shift the hook after the tree reads the shift constraints as a mode of their own once
the functional repair is done, repairs hold alone there with the same margin, and then reads the
functional constraints back for the rest of the flow. That added 632 hold buffers::

    worst slack min -191.45
    [INFO RSZ-0046] Found 70 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 632 hold buffers.
    worst slack min 15.00

Delaying the fabric tree by about 200 ps would mend the same paths with a few buffers in place of
632. We did not try it, because the builder has no setting for it and a chain of our own would
have to track the main tree over three corners.

Results
-------

============================== ========== ============ ========== =============== =================
Figure                         after tree global route route-d11  route-d11-shift route-d11-abutted
============================== ========== ============ ========== =============== =================
Setup WNS, slow corner         +16.0 ps   +35.2 ps     +48.0 ps   +19.1 ps        +30.7 ps (global)
TNS                            0          0            0          0               0
Worst hold, fast corner (func) +14.2 ps   +15.0 ps     +10.5 ps   +2.6 ps         +15.0 ps (global)
Overflow                                  0            0          0               0
Router markers                                         28         28              0
Cells (no fill)                61,040     68,345       68,345     69,076
Hold buffers, cumulative       5,053      6,903        6,903      7,613           6,954
Cell area (no fill, taps)                              10,209 um2 10,292 um2
============================== ========== ============ ========== =============== =================

The first three columns are route-d11, before the shift-mode repair. route-d11-shift is the
layout in build/route. Its setup slack came out 29 ps lower than route-d11's at the same
placement. The 632 buffers sit in the west column, and the worst path is now there, from
``u_parent_tx.station_valid[1]`` to ``u_parent_tx.merge_count[3]``. We did not look further into it.

The final figures come from the flow's report on the extracted SPEF, with both corners loaded. It
finds no slew, capacitance or fanout violation, and no setup or hold violation::

    worst slack max 19.07
    max slew violation count 0
    hold violation count 0

The cell area without fill, taps and macros is 10,292 um2, and the utilization with macros is
51%. Routing used 550,700 um of wire and 767,059 vias, with no wire on M8 or M9.

Clock tree on the routed layout
-------------------------------

``make check_clock_tree`` measures the main clock on the final DEF and SPEF, with each corner's
libraries, over all 12,958 register clock pins and the 20 SRAM clock pins::

    corner     pins    mean_ps     max_ps     min_ps    skew_ps   result
    slow      12978      277.3      294.5      246.3       48.2     pass
             20 SRAM clock pins from 262.6 to 288.8 ps
    typical   12978      213.9      228.6      190.5       38.0     pass
             20 SRAM clock pins from 202.7 to 226.8 ps
    fast      12978      180.5      194.9      157.3       37.6     pass
             20 SRAM clock pins from 171.1 to 194.6 ps

The SRAMs are clocked within the spread of the registers (246 to 295 ps at the slow corner), so
their own buffers beside the leaves did what they were meant to. route-d11 measured 291.9 ps and
44.5 ps of skew at the slow corner.

The top levels of the tree (clk and the nets of the first four levels) are routed on M6 (481 um)
and M7 (174 um), as the plan asks for the trunk.

Sign-off timing
---------------

``signoff run signoff/msr.toml --only slack,electrical,clocks -j 5`` on route-d11-shift passed
all three checks in 24 minutes, most of it in the clock check::

    PASS  electrical   13 of 13 items passed, 434 s
    PASS  slack        39 of 39 items passed, 436 s
    PASS  clocks       16 of 16 items passed, 1450 s
    figures: period_ns=1 setup_slack_ns=0.027786 hold_slack_ns=0.003286

Its worst slacks, from the reports under ``build/signoff_timing/timing``:

====== ====== ========== ==========
Mode   Corner Setup      Hold
====== ====== ========== ==========
func   SS     +27.8 ps   +17.8 ps
func   TT     +134.3 ps  +14.6 ps
func   FF     +192.4 ps  +3.3 ps
shift  SS     +4.59 ns   +17.8 ps
shift  TT     +4.68 ns   +14.6 ps
shift  FF     +4.73 ns   +3.3 ps
====== ====== ========== ==========

The worst setup path is the one of the flow's final report, from
``u_parent_tx.station_valid[1]`` to ``u_parent_tx.merge_count[3]``, 8.7 ps better at sign-off.
The same run on route-d11 had failed hold in mode shift, as above, and ``port_buffers`` on the 16
scan inputs, which met logic with no buffer between. The shift-mode hold repair put buffers behind
those inputs, so that item now passes too, though by accident rather than by a buffer at each port.

Unchecked
---------

The flow's grid analysis reports a worst static drop of 8.3% on VDD and 4.2% on VSS with its own
source points, against 2% in the plan. That is for the grid's owner to judge with the real bumps.
Our own script does not measure the clock-pin slew at the typical corner. Sign-off's clock check,
which passed, holds it to 60 ps. The sign-off checks of routing, antennas, DRC and LVS were not
run, and routing would fail on the 28 markers until the banks abut. Whether the buses keep 80% of
their length on their layer pairs was not measured.
