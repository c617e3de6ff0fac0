Clock check on bad inputs (clock-check-negative)
================================================

``scripts/clock_tree.tcl`` reads the final DEF and SPEF of route-d11 with the slow, typical and
fast libraries, one corner at a time, and takes the rising-edge latency of the main clock at every
register clock pin and SRAM clock pin, midway between early and late. It fails when the latest pin
is over 350 ps or the skew (latest less earliest) is over 80 ps at any corner, and when it finds
no SRAM clock pin or a pin without an arrival. On the unchanged layout it passed with 291.9 ps and
44.5 ps at the slow corner.

We then ran it on bad inputs. A limit of 40 ps given through ``MSR_MAX_SKEW_PS`` failed the slow
corner with exit code 1. ``make check_clock_tree_negative`` resizes every buffer of the clock trees
to BUFx2 with ``tests/cases/clock_buffer_smallest.sed`` and must see the check fail. It failed at
every corner::

    corner     pins    mean_ps     max_ps     min_ps    skew_ps   result
    slow      12978      508.4      575.5      417.2      158.4     FAIL
    typical   12978      359.0      404.6      293.2      111.3     FAIL
    fast      12978      274.7      310.2      222.2       88.1     FAIL

A single buffer at BUFx2 was not enough to fail it, which shows how much room the tree has:

================================================= =========== ======== ======
Input, slow corner                                max latency skew     result
================================================= =========== ======== ======
route-d11 as routed                               291.9 ps    44.5 ps  pass
skew limit lowered to 40 ps                       291.9 ps    44.5 ps  FAIL
root buffer ``clkbuf_0_clk`` at BUFx2             317.1 ps    44.4 ps  pass
a second-level buffer at BUFx2                    320.1 ps    73.3 ps  pass
leaf buffer with the most registers (38) at BUFx2 302.0 ps    54.6 ps  pass
every tree buffer at BUFx2                        575.5 ps    158.4 ps FAIL
================================================= =========== ======== ======

The resized DEFs keep the routed SPEF, so the wires are as routed and only the cells differ.

Unchecked
---------

The check takes about 4 minutes, most of it in one arrival report for each pin and corner.
