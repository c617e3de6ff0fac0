Bus layers on the routed layout (check-bus-layers)
==================================================

The specification asks for at least 80% of each planned bus's routed length on its assigned
layer pair. ``make check_bus_layers`` measures this on the final DEF in ``build/route``, which the
flow built at 4c984a8. ``scripts/bus_layers.tcl`` reads the bus plan, finds each bus's nets with
``bus_nets`` (from the launching registers or ports, through buffers, to the first logic) and
walks each net's routed wire in the database. Only the segments between route points count, on
the layer they are drawn on, so vias and patches add nothing. The check fails when a bus is below
80% on its pair, when it finds no nets, when one of its nets has no wire, or when a planned layer
is not a routing layer. It takes about 10 s and 400 MB.

Every bus passed::

    result bus              pair    nets    total_um  on_pair_um  share_%
    pass   lane_result      M6/M7    251      3533.2      3481.4     98.5
    pass   parent_dispatch  M6/M7    101      2310.1      2238.6     96.9
    pass   up               M6/M7    222      2361.6      2316.7     98.1
    pass   table_write      M6/M7     58       596.6       553.3     92.7
    pass   counter_read     M4/M5    191      1897.7      1878.3     99.0
    pass   child_link       M5/M4   3726     48886.5     48683.4     99.6

There is no wire on M1, because the router reaches the M1 pins with a via from M2, and M2 and
M3 carry about 1% of a bus at most. The rest off the pair lies on the layers between, for
parent_dispatch and table_write mostly on M5 (50 um and 35 um). The lengths by layer, in um:

=============== ===== ===== ======= ======= ======= =======
Bus             M2    M3    M4      M5      M6      M7
=============== ===== ===== ======= ======= ======= =======
lane_result     8.2   14.8  14.4    14.5    1563.7  1917.7
parent_dispatch 2.9   5.3   12.9    50.3    931.5   1307.1
up              6.9   12.5  12.5    13.0    869.6   1447.1
table_write     1.6   3.2   4.0     34.5    362.6   190.8
counter_read    7.3   12.1  997.4   880.9   0       0
child_link      72.0  131.1 15826.2 32857.2 0       0
=============== ===== ===== ======= ======= ======= =======

We checked the figures against a separate count made with a short script straight from the DEF
text of the same nets, and every length by layer agreed to 0.1 um.

Check on a bad plan
-------------------

``tests/cases/bus_plan_wrong_pair.csv`` is the bus plan with lane_result moved to M4/M5.
``make check_bus_layers_negative`` runs the check with it and must see it fail on lane_result
alone. It did, with exit code 1 from the check::

    FAIL   lane_result      M4/M5    251      3533.2        28.9      0.8
    FAIL  lane_result: 0.8% on M4/M5, at least 80%
    5 of 6 buses pass

The same plan can be given to the main target with
``make check_bus_layers BUS_PLAN=tests/cases/bus_plan_wrong_pair.csv``. A plan with a pattern
that matches nothing, a layer named M17 or a missing file failed as well.

Unchecked
---------

The check measures the nets that ``bus_nets`` returns and no others. Those stop at the first
logic behind the launching register, so most are short (3,533 um over 251 nets for lane_result,
and 15 of them over 50 um of half perimeter), and the wire beyond that logic towards the far
queues is not counted. Together the six buses hold at most 59,600 um of the 558,800 um of signal
and clock wire in the block. M6 and M7 carry 122,900 um, of which the M6/M7 buses take under
9,000 um, and we did not look at which other nets use them.
