Release run of 1.5
==================

``make signoff SIGNOFF_BARS=--release THREADS=8 SIGNOFF_LEVEL_THREADS=4`` ran on a clean clone of
commit 8b0b026 with an empty ``HOME``. It synthesized the RTL, built the base layout to GDS
(routed DEF MD5 63cb4d03, as the record run of the base), made the release 1.5 ECO on it (routed
DEF MD5 525e6915, as the ECO's trial and the clean clone before it), and then ran sign-off of the
four levels side by side, four threads each, followed by every own check of both layouts. The
two layouts were ready 11 minutes after the start, and the whole run took 2 hours 20 minutes
(8,388 s). It ended::

    SIGNOFF PASS msr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS msr_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS msr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS msr_fast_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    every own check passed

The own checks of the base (17, the gate enable listing among them) and of release 1.5 (12: the
patched bench, the equivalence checker on the ECO netlist, the spares with the used list, scan
shift on the ECO netlist, clock tree, bus layers, views, stations, pins, Vt classes, SLVT share
and four-state) all passed. The spare check counts ``ahb_slave: 18 spare cells and 8 used``.

=================== ==================================================== ==========
Level               Verdict                                              Sign-off
=================== ==================================================== ==========
``msr``             SIGNOFF PASS, 29 passed, record 21 of 21             1 h 33 min
``msr_fast``        SIGNOFF PASS, 29 passed, record 21 of 21             1 h 46 min
``msr_eco``         SIGNOFF PASS, 30 passed, record 21 of 21, goals 12   1 h 49 min
``msr_fast_eco``    SIGNOFF PASS, 30 passed, record 21 of 21, goals 12   1 h 54 min
=================== ==================================================== ==========

The ECO levels pass the frozen check (base layers, pins, pin order, outline and clock tree) and
their own targets::

    PASS  frozen       5 of 5 items passed, 515 s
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

The four levels side by side took up to 47.3 GB of the machine's 47 GB, and up to 8.7 GB of a swap
file added for this run. A run of two levels had peaked at about 25 GB. A machine without swap
should run the base and the ECO levels one pair after the other (``SIGNOFF_LEVELS``).
