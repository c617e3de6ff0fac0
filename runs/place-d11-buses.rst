Planned buses on their layers (place-d11-buses)
===============================================

The plan gives each long bus a layer pair: M6/M7 for the lane results, parent dispatch, up copies
and table writes, M4/M5 for the counter reads and M5/M4 for the child links. OpenROAD has no
command that sets the layers of single nets, so ``flow/bus_nets.tcl`` only finds each bus's nets
in the bus plan and a hook of the router sets their layers. This run repeated place-d11 with such
a hook sourced before global placement, from our own scratch folder::

    bus lane_result 192 M6-M7
    bus parent_dispatch 68 M6-M7
    bus up 172 M6-M7
    bus table_write 43 M6-M7
    bus counter_read 164 M4-M5
    bus child_link 1088 M4-M5

The placer then prices these nets with the resistance of their own layers (0.012 ohm/um on M6
against 0.032 for the mean signal wire), and both paths that bound place-d11 moved well clear:

=========================================== ========== ================
Path                                        place-d11  place-d11-buses
=========================================== ========== ================
rst_n to child_in_ready[7]                  -15.8 ps   135.1 ps
u_lane[0] entry check                       2.9 ps     183.8 ps
Entry check of lanes 1 to 3                 105.5 ps   149.7 ps
WNS                                         -15.8 ps   69.8 ps
Hold, fast corner                           -9.9 ps    -9.6 ps
Cells                                       55,266     55,502
=========================================== ========== ================

The worst path of this run comes in on ``child_in_data[41]`` with its 400 ps budget and computes
the payload parity of ingress queue 1 of lane 0 through two ``FAx1`` cells, the first taking
201 ps at a slew of 249 ps.

Part of the gain is the new placement rather than the layers, because the entry check of lane 0
in place-d11 was far worse than the same path in lanes 1 to 3. One run of each does not separate
the two. The hook stays wanted for routing, whatever its share here.

Unchecked
---------

The hook is not in the project yet. Whether the layers survive the removal of synthesis buffers
at the start of global placement was not looked at. Routing will show whether the buses keep 80%
of their length on their pairs.
