Clock rule spacing at the release 1.5 nets
==========================================

Part of the clock trees is routed with the non-default rule ``CTS_NDR_0``, which doubles the
kit's spacing on most layers. In the routed DEFs 28 of the 1,452 clock nets carry it.

===== ============ ============
Layer Width (nm)   Spacing (nm)
===== ============ ============
M1    18           36
M2    18           36
M3    18           36
M4    24           48
M5    24           48
M6    32           47
M7    32           64
===== ============ ============

Release 1.5 routed its 20 changed nets on a scratch copy in which every other net, the clock
nets included, was held as special wiring (run record "Release 1.5 ECO"). Special wiring carries
no rule, so the router kept only the kit's spacing from the clock wires. The DRC deck of
sign-off checks the kit's spacing alone, so nothing so far measured the rule at the new wires.

Check
-----

``scripts/check_ndr_spacing.py`` reads the technology LEF, the cell and macro LEFs and a routed
DEF. It builds rectangles from the wires, vias and patches of every net with the rule and of
every net that it is told to check, and reports each place where a checked shape on a layer
lies closer to a rule shape than the rule's spacing on that layer. The distance is Euclidean
between rectangles. Hits of one layer and net pair whose gaps touch count as one violation. The
check prints a ``VIOLATION`` line for each, a summary, and ``FAIL`` with a non-zero exit on any
violation, on a rule, net or layer that the inputs lack, or on anything it cannot read.

Two choices decide what counts:

* A segment, via or patch that the DEF marks ``TAPER`` uses the default rule by the DEF's own
  definition, so tapered clock wiring is held to the kit's spacing only. The router writes such
  tapers at the clock pins. ``--tapered`` holds them to the rule as well.
* Pins of cells and macros are not wiring. A shape that lies wholly inside a pin that its own
  net connects to (a via's M1 on its pin, for example) is skipped, on both sides. On these two
  layouts no figure below changes when this is turned off.

``make ndr_spacing`` checks every net whose statement differs between the base's routed DEF and
the ECO's, which are exactly the 20 rerouted nets. ``NDR_SPACING_NETS`` selects other nets
(``--all-signal``, ``--nets FILE``). ``make ndr_spacing_negative`` passes only when the check
fails on each of three bad inputs for its own reason: a signal wire 20 nm from a clock wire on
M3, a net that the DEF lacks, and a rule that it lacks. The first case
(``tests/cases/ndr_spacing_close.def``) also holds wires exactly at the rule on M3 and M4 and a
via inside its own pin 18 nm from a clock wire on M1, and exactly one violation must come out.

Figures
-------

Base routed DEF MD5 63cb4d03, ECO routed DEF MD5 525e6915 (before the fix below).

============================================== ============ ============ ==================
Nets checked                                   Layout       Violations   With ``--tapered``
============================================== ============ ============ ==================
the 20 rerouted nets                           ECO          1 (M4)       1
the 12 of them that the base has               base         0            0
every signal net (63,081)                      base         0            39 (M2 26, M3 13)
every signal net                               ECO          1 (M4)       40
============================================== ============ ============ ==================

The full router honors the rule. Over all 2.6 million signal shapes of the base no shape comes
within the rule's spacing of a non-tapered clock shape, and the closest on M4 and M6 are 50 nm
away, against 48 and 47 nm. The 39 hits with ``--tapered`` are at 18 nm on M2 and M3 (one at
32 nm), beside tapered clock wiring, which the router writes at pins under the default rule as
the DEF asks. The eight new nets have no counterpart in the base, so the base figure covers 12
nets.

The ECO adds one violation::

    VIOLATION M4 net206 to u_ahb_slave._0064_: 0.024 um, rule 0.048 um, at ( 17.004 93.252 )
    20 nets checked: 923 shapes, 98 more inside their own pins
    FAIL ndr_spacing: 1 violation of rule CTS_NDR_0 (M4 1)

``net206`` is ``ahb_haddr[6]`` after its input buffer. The ECO moved it onto an M4 track at
y = 93.276 um, from x = 14.124 to 22.908 um. One track below, at x = 17.004 um, the clock net
``u_ahb_slave._0064_`` (from the clock gate ``u_ahb_slave.u_held_gate`` to the root buffer of its
tree) climbs from M3 to M5 through a via stack whose M4 part is 46 nm long. The gap is 24 nm,
the kit's spacing and half the rule's. The facing length is that of the via stack only, so the
added coupling is small, but the layout does not meet the rule there.

Fix
---

The ECO stage now gives the router the rule on its scratch copy. ``flow/eco_wires.py hold``
adds to each held net with a non-default rule one rectangle on the same net around each of its
untapered segments, vias and patches, wider on every side by the rule's spacing less the kit's
(18 nm on M1 to M3, 24 on M4 and M5, 15 on M6, 32 on M7). The router keeps the kit's spacing from
those rectangles, which is the rule's from the clock wire. Only the 20 nets' wiring is spliced
back, so the rectangles never reach the layout. The routed DEF of the ECO is now MD5 c4714223,
from a clean clone of commit 56ffe72 and again from one of bc05655 (the release run of 1.5)::

    hold: 64521 nets held as special wiring, 20 left to route, 2985 rule margins on 28 nets with a non-default rule
    20 nets checked: 935 shapes, 98 more inside their own pins
    PASS ndr_spacing: no checked shape lies within the spacing of rule CTS_NDR_0

``net206`` now runs one track further from the via stack, and the 20 nets have 388 um of wire as
before. The router's last check of the scratch copy counts 3,004 violations, all between held
shapes: the margins against their neighbours (wide-metal spacing tables, corner spacing, the
supply straps that the clock wires pass at the kit's spacing). None names one of the 20 nets,
and sign-off's DRC judges the spliced layout. ``make ndr_spacing`` is now one of the own checks
of release 1.5.

Commands and run time
---------------------

One thread each, on copies of both routed DEFs in the build folder::

    make ndr_spacing
    make ndr_spacing NDR_SPACING_DEF=build/route/msr_final.def \
      NDR_SPACING_BASE_DEF=build/read_zero/route/msr_final.def
    make ndr_spacing NDR_SPACING_DEF=build/route/msr_final.def NDR_SPACING_NETS=--all-signal
    make ndr_spacing NDR_SPACING_NETS=--all-signal
    make ndr_spacing_negative

The figures with tapers add ``--tapered`` to ``NDR_SPACING_NETS``. The 20 nets took 17 s, since
both DEFs are read, and all signal nets of one DEF took 40 s (49 s with ``--tapered``), at up to
1.3 GB.

Not checked
-----------

* The clock nets without the rule (1,424 of 1,452) and the power nets, and spacing among signal
  nets, which the DRC deck covers.
* Width rules, end-of-line and parallel run length spacing, and via cut spacing. The check
  measures the rule's plain spacing between metal rectangles.
* Pins described by polygons (the kit's LEFs have none) and cell obstructions.
* Only the DEF was read. The GDS was not compared with it.
* The base layout's own checks do not include it, since it measures nets that a change rerouted.
