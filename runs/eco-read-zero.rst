Release 1.5 ECO
===============

The ECO stage of release 1.5 (``make read_zero_eco``, ``flow/eco_read_zero.tcl``) starts from the
final database of the base (routed DEF MD5 63cb4d03), takes the eight spares that
``flow/spares_used.csv`` lists from the AHB-Lite slave's cluster, connects them as the run record
"Fit of the release 1.5 change on the spares of the base layout" plans, and routes the nets whose
pins changed. The frozen check of sign-off then compares the ECO's DEF with the base's. Two trials
decided the way the nets are routed. Both ran on a copy of the base's build at eight threads.

First trial: incremental route
------------------------------

The first version routed in the ECO's own session: ``global_route -start_incremental``, the
edits, the wires of the 20 changed nets destroyed, ``global_route -end_incremental`` and
``detailed_route``. It routed in 1.5 minutes with no violation, and the frozen check passed its
five items, but 66 nets had other wires than in the base::

    PASS  frozen       5 of 5 items passed, 246 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 66

A DEF comparison showed the 20 planned nets and 46 others, some of them in lane 2, far from the
west column. A run of the same steps with no edit at all rewired 40 nets, most of them the same.
The detailed router checks the whole die again and reroutes nets in small windows around the
markers that it finds (``Windows of 3 pitches: 4 markers left; solved ...``), so any incremental
route of this layout moves wires that the change never touched.

Second trial: held wiring
-------------------------

The stage now routes the changed nets on a scratch copy. After the edits it writes the DEF and
the list of changed nets. ``flow/eco_wires.py hold`` turns every other net into a special net
whose wires become special wiring (segments with their width and half-width ends, vias at their
points, patches as rectangles). The router then sees them as fixed shapes, and routes only the
20 regular nets (``flow/eco_route_changed.tcl``). ``eco_wires.py splice`` copies the wiring of those
20 nets into the ECO's DEF, and the stage's database is read back from it
(``flow/eco_finish.tcl``).

==================================== ============== ==============
Figure                               First trial    Held wiring
==================================== ============== ==============
nets with new wiring                 66             20
nets changed and not touched         46             0
detailed route violations at end     0              0
wire of the changed nets             not measured   388 um
frozen check                         5 of 5         5 of 5
==================================== ============== ==============

The scratch route left two violations after its first pass and none after the second. The base's
nets with a non-default rule (the clock nets, at twice the spacing) were first held at their
width, so the router kept only the kit's spacing from them, and one changed net (``net206`` on
M4) passed a clock via stack at 24 nm, where the rule asks for 48 (run record "Clock rule spacing
at the release 1.5 nets"). The stage now holds each untapered shape of those nets with a margin
of the rule's extra spacing around it, the ECO's routed DEF became MD5 c4714223, and ``make
ndr_spacing`` passes on it. Sign-off's DRC judges the kit's rules alone.

Checks on the trial layout
--------------------------

================================================ =========================================
Check                                            Result
================================================ =========================================
equivalence checker, ECO netlist and patched RTL EQUIVALENT
equivalence checker, base netlist and patched RTL NOT-EQUIVALENT, as it must
patched bench on the patched RTL                 12 of 12 runs and the parity drop passed
patched bench on the base RTL and netlist        failed, on zero reads, as it must
sign-off frozen, ``msr_eco``                     5 of 5, nets_rerouted 20
sign-off timing, ``msr_fast_eco``                slack 66 of 66, corners 14 of 14
================================================ =========================================

The equivalence checker's note on the base netlist names the decode
(``Verdict: NOT-EQUIVALENT (exit 1)``). The trial layout was not checked for DRC, LVS, antennas
or IR drop. Those are judged in the release run.
