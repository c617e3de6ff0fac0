Port hold in the view of the hold ECO
=====================================

On the layout of release 1.4 the hold ECO read port input paths up to 18 ps better at FF than
sign-off did, where 1.3 had shown about 2 ps. The ECO therefore pads every path from an input port
to 20 ps (run record "Macro clock gates and the layout of release 1.4"). This record finds the
cause, tries the fix on a copy of the 1.4 layout, and gives the record run of the layout that the
flow builds with it. The fix changes the layout, so it is not in release 1.4.

Cause
-----

The functional constraints count the port budgets from a register whose clock arrival is nearest
the mean arrival of the registers (the input delay has that register as ``-reference_pin``). The
register is chosen when the constraints are read, from the arrivals that the timer gives at that
moment. Sign-off loads one corner, reads the extracted wires and then the constraints. The ECO
read the constraints right after loading the routed database, before any wires, and with the slow
and the fast corner loaded, so it chose a register from arrivals without wires and from both
corners. Once the wires were read, that register was clocked later at FF than the one that
sign-off chooses, and every input path started that much later.

We timed one end, ``parent_in_data[9]`` to ``u_parent_rx.ready_q``, on the routed 1.4 layout (DEF
MD5 b7c7e6b4) with sign-off's FF parasitics, in three sessions of the timer with the project's
functional constraints. The sessions were probes and are not kept:

=================================== ================================================ ============= ========
Session                             Reference register                               FF arrival ps Slack ps
=================================== ================================================ ============= ========
FF alone, wires, then constraints   ``u_lane[1].write_entry_held[12]``               171.9         +8.52
slow and fast, constraints, wires   ``u_lane[2].u_ingress[2].g_entry[3].stored[19]`` 173.8         +18.18
slow and fast, wires, constraints   ``u_egress[0].g_entry[0].stored[28]``             164.4         +8.75
=================================== ================================================ ============= ========

The first session has sign-off's order, and its slack is the one sign-off reported for this end.
The arrival is the early one, which starts the input path in a hold check. The second has the
ECO's order and reads the end 9.7 ps better. The third has the ECO's two corners but the wires
first, and comes within 0.2 ps of sign-off. With both corners loaded the whole FF tree reads about
7 ps earlier (mean register arrival 179.0 ps against 186.5 ps), but launch and capture move
together, so the slack barely changes. We have not found why the tree reads earlier there.

Fix tried
---------

The ECO now extracts the wires first, reads the functional constraints, and reads the wires again
after them, as sign-off does. Its timing report does the same. With the ECO's view now matching
sign-off's, the margin for port input paths goes from 20 ps back to 5 ps. Run ``eco-view`` took
the stages up to the routed layout from the 1.4 build (eight threads) and ran the ECO and the GDS
at four threads. Sign-off then ran ``--only timing`` on it at both levels.

============================================ ============== ===============
Figure                                       1.4 (b7c7e6b4) Run ``eco-view``
============================================ ============== ===============
ECO before repair, setup / hold (flow view)  -9.8 / +8.6    +10.9 / +0.5
Hold buffers that the ECO took off setup     59             10
Hold buffers that the ECO added              224 + 59 + 26  7 + 1 + 26
Sign-off setup at SS, 1.0 GHz                +116.9         +118.4
Sign-off setup at SS, 1.1 GHz                +25.9          +27.4
Sign-off hold at FF, functional mode         +2.1           +8.8
Sign-off hold at FF, 1.1 GHz (all modes)     +2.1           +8.8
Hold buffers (``make hold_report``)          5,037          4,811
Of them at output ports                      216            0
Of them at input ports                       2,631          2,583
Of them between registers                    332            373
============================================ ============== ===============

The worst hold end at FF is still ``parent_in_data[8]`` to ``u_parent_rx.ready_q`` (+8.8 ps), and
the ECO read it 3.8 ps worse than sign-off. The 216 buffers on output port paths came, as far as
we can tell, from the same reference register, which made the hold of output paths look short too.

Record run
----------

The change then went into the flow. ``make signoff`` with the record bars on a clean clone of it
(flow files as in the commit that adds this section), with an empty ``HOME`` and eight threads,
built the same routed DEF as run ``eco-view`` (MD5 63cb4d03c3c741b3fcf2805eacc4110c) and ended::

    SIGNOFF PASS msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msr_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    every own check passed

and wrote ``runs/signoff.csv`` for this layout. Power is 87.67 mW at ``msr`` (1.4: 87.65) and
96.15 mW at ``msr_fast`` (96.12), the drop on VDD is 1.27% and 1.40%, as in 1.4, setup is
+118.4 ps at 1.0 GHz and +27.4 ps at 1.1 GHz, hold +8.8 ps, and skew at SS 61.2 ps. The own hold
report counts 4,811 hold buffers, and the run took 2 hours 35 minutes.

What is open
------------

This layout is not a release: it has had no release run, and release 1.4 stays the layout of
commit 46a728c. Most hold buffers are still placed by the repair after the clock tree (2,583 on
input ports, 914 at SRAM inputs), whose view was not examined here.
