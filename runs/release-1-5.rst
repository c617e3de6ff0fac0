Release run of 1.5
==================

``make signoff SIGNOFF_BARS=--release THREADS=8 SIGNOFF_LEVEL_THREADS=4`` ran on a clean clone of
commit bc05655 with an empty ``HOME``, on a new machine with an empty build folder and a 24 GB
swap file. It synthesized the RTL, built the base layout to GDS (routed DEF MD5 63cb4d03, as the
record run of the base), made the release 1.5 ECO on it with the clock rule's margins held
(routed DEF MD5 c4714223, as the clean clone of 56ffe72 before it), and then ran sign-off of the
four levels side by side, four threads each, followed by every own check of both layouts. The
two layouts were ready 8 minutes after the start, and the whole run took 1 hour 49 minutes
(6,513 s, 20:25 to 22:14 UTC). It ended::

    SIGNOFF PASS msr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS msr_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS msr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS msr_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    every own check passed

The ECO stage logged ``hold: 64521 nets held as special wiring, 20 left to route, 2985 rule
margins on 28 nets with a non-default rule``, and the clock rule check of the rerouted nets::

    20 nets checked: 935 shapes, 98 more inside their own pins
    PASS ndr_spacing: no checked shape lies within the spacing of rule CTS_NDR_0

The own checks of the base (17, the gate enable listing among them) and of release 1.5 (13: the
patched bench, the equivalence checker on the ECO netlist, the spares with the used list, the
clock rule spacing of the rerouted nets, scan shift on the ECO netlist, clock tree, bus layers,
views, stations, pins, Vt classes, SLVT share and four-state) all passed. The spare check counts ``ahb_slave: 18 spare cells and 8 used``.

=================== ==================================================== ==========
Level               Verdict                                              Sign-off
=================== ==================================================== ==========
``msr``             SIGNOFF PASS, 29 passed, record 21 of 21             1 h 05 min
``msr_fast``        SIGNOFF PASS, 29 passed, record 21 of 21             1 h 19 min
``msr_eco``         SIGNOFF PASS, 30 passed, record 21 of 21, goals 12   1 h 20 min
``msr_fast_eco``    SIGNOFF PASS, 30 passed, record 21 of 21, goals 12   1 h 29 min
=================== ==================================================== ==========

The ECO levels pass the frozen check (base layers, pins, pin order, outline and clock tree) and
their own targets::

    PASS  frozen       5 of 5 items passed, 384 s
    PASS  goals        12 of 12 items passed, 0 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 20

Figures
-------

========================================= ================ ================
Figure                                    Base             Release 1.5
========================================= ================ ================
setup at 1.0 GHz (``msr``, ``msr_eco``)   +118.4 ps        +118.4 ps
setup at 1.1 GHz (grade)                  +27.4 ps         +27.4 ps
hold, both levels                         +8.8 ps          +8.8 ps
power at 1.0 GHz / 1.1 GHz                87.67 / 96.14 mW 87.67 / 96.14 mW
drop VDD at 1.0 GHz / 1.1 GHz             1.27% / 1.40%    1.27% / 1.40%
drop VSS at 1.0 GHz / 1.1 GHz             0.83% / 0.91%    0.83% / 0.91%
routed wire                               636,314 um       636,620 um
DRC violations (71 of 352 windows)        0                0
mutants, all / control                    100% / 95%       100% / 95%
coverage, lines / branches                99.8% / 99.4%    99.8% / 99.4%
========================================= ================ ================

The new gates are not on the worst paths of either clock, so the slack of each level is that of
the base. Their own worst path has +185.7 ps at SS with ``hclk`` at 1.818 ns (run record "Fit of
the release 1.5 change on the spares of the base layout"). The workload reads no zero window, so
the eight spares add no measurable power. The mutant draw of the ECO levels has the same survivor
as the base (93, in the parent transmit path).

Machine
-------

The four levels ran side by side in the machine's 47 GB with a 24 GB swap file. Memory was not
logged through the run; two readings gave 35 GB in use with no swap (at 21:14) and 28 GB in use
with 1 GB of swap (at 21:45). The run of commit 8b0b026 below had peaked at 47.3 GB and 8.7 GB of
swap. A machine without swap should run the base and the ECO levels one pair after the other
(``SIGNOFF_LEVELS``).

Earlier run of commit 8b0b026 (superseded)
------------------------------------------

The same command on a clean clone of commit 8b0b026 gave SIGNOFF PASS at all four levels with
the same counts and figures, in 2 hours 20 minutes (8,388 s; sign-off of the four levels 1 h 33
to 1 h 54 min), and every own check of the time passed. Its ECO layout (routed DEF MD5 525e6915)
had one rerouted net 24 nm from a clock via stack on M4, where the clock nets' rule asks for
48 nm; neither sign-off's routing check, which holds such nets to the LEF's spacing, nor an own
check of the time looked at it (run record "Clock rule spacing at the release 1.5 nets"). The ECO
stage was mended and the layout built again, and the run above replaces that one.
