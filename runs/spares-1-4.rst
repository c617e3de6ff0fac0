Spare cells in the layout
=========================

Release 1.4 adds 607 spare cells for metal-only changes, with 96 tie cells, in 48 clusters beside
the control logic (specification, Spare cells). This run took the 1.3 RTL through synthesis,
placement and routing at four threads with the spares in, and asked sign-off whether it accepts
them: flops without a clock, outputs left open and tie cells with many loads.

The spares are added after global placement, once the chains are stitched, and legalized with
the rest. The placement log gives::

    Scan chains: 16 chains of 817 to 817 flops, 1 lockup latches, 35695 um of hops
    Spare cells: 607 in 48 clusters, with 96 tie cells

and ``make check_spares`` on the routed layout::

    pass  slice 2, middle: 65 spare cells, planned 65 (nand2 10, nor2 10, aoi22 5, oai22 5, inv 10, buf 5, xor2 5, ao22 5, dff 10)
    pass  west column: 91 spare cells, planned 91 (nand2 14, nor2 14, aoi22 7, oai22 7, inv 14, buf 7, xor2 7, ao22 7, dff 14)
    pass  607 spare cells and 96 tie cells: every input on its cluster's tie net, every output open, 94 flops without scan and clock; 0 faults
    Cells: 61682 without the spares, 607 spare cells, 96 tie cells of the spares (fill, tap, decap and macros not counted)
    62 passed, 0 failed

Every cluster landed in its planned part, and each lane's channels hold its 75 spare and tie
cells after legalization.

The floorplan check failed once on the first placement with spares. Its timer check counts
registers without a clock, and the 94 spare flops have their clock pin on a tie cell::

    Warning: There are 94 unclocked register/latch pins.
      spare_ahb_slave_dff_0/CLK
    FAIL  check_setup            unclocked registers, loops, generated clocks

The check now lets only spare flops go without a clock (``spare_*/CLK``), and the spare check holds
each of them to its tie net. It then passed with ``0 unclocked registers besides 94 spare flops``.

Sign-off accepts the spares. On the placed layout (``--early``)::

    PASS  exceptions   3 of 3 items passed, 656 s
    PASS  sdc          21 of 21 items passed, 658 s
    PASS  constrained  19 of 19 items passed, 659 s

and on the routed layout (``--only constrained,design,drc,lvs``, 43 min 41 s at four jobs)::

    PASS  design       14 of 14 items passed, 58 s
    PASS  lvs          7 of 7 items passed, 273 s
    PASS  constrained  19 of 19 items passed, 2517 s
    PASS  drc          3 of 3 items passed, 2615 s
            note: the deck ran on 71 of the die's 352 windows; --seed draws others

and ``--only structure,placement,routing`` (12 min)::

    PASS  placement    4 of 4 items passed, 82 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  routing      6 of 6 items passed, 716 s
    figures: die_area_um2=33773 core_area_um2=31969 cell_area_um2=10148 wire_length_um=6.1741e+05

The equivalence check proves both the placed and the final netlist, spares included, equal to
the RTL (``Verdict: EQUIVALENT``, 28 s each).

The layout without spares was built again in the same way from the main line (four threads),
and it is the release layout of 1.3 byte for byte (routed DEF MD5 2c04dc31). The spares change
the placement around their clusters, and everything after it follows:

====================================== ============= =============
Figure                                 without       with spares
====================================== ============= =============
Cells at detailed placement (flow)     61,403        62,106
Cell area at placement                 9,541 um2     9,625 um2
Utilization at placement               48.9%         49.1%
Worst setup slack at placement (909)   +6.5 ps       +6.1 ps
Legalized wire length                  474,151 um    474,522 um
Routed cells without fill and taps     61,454        61,682 + 703
Clock tree buffers                     1,042         1,074
Hold buffers                           3,342         3,423
SLVT share, routed                     6.1%          6.6%
Routed wire length                     609,058 um    617,270 um
Setup, func at 909 ps (flow, routed)   +17.5 ps      +35.8 ps
Hold, func and shift (after hold ECO)  +10.5 ps      +13.2 ps
Clock skew at SS (check_clock_tree)    71.9 ps       85.3 ps
====================================== ============= =============

The skew misses the specification's 80 ps at SS. ``make check_clock_tree`` gives::

    slow      12997      287.9      319.1      233.8       85.3     FAIL
    typical   12997      220.1      244.9      182.0       62.9     pass
    fast      12997      184.1      205.3      155.3       50.0     pass

The spares are off the tree, so this is the tree builder's answer to the new placement: the
earliest pins are still the SRAM clock pins (233.8 ps, 233 ps in 1.3) and the latest register is
later (319.1 ps, against 305.2 ps), an entry flop of egress queue 0. The other checks on the routed
layout pass: station places 119 of 119, bus layers 6 of 6, global routing without congestion, Vt
classes and SLVT share.

Unchecked
---------

The skew at SS is open. Neither level was signed off whole with the spares, so slack, clocks,
electrical, power and drop at sign-off were not seen, and ``msr_fast`` was not run. No metal-only change has been made
with the spares yet, and sign-off's frozen check on such a change is untried.
