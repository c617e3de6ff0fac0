Macro clock gate enables of release 1.4
=======================================

Release 1.4 gates the clock of every table bank and of each port of the two parent buffers, 20
macro clock gates in all. A late enable at one of them fails quietly, since the bank keeps its
last read data or the transmit buffer repeats a word (design review of release 1.4, R5). The
review's gate listing found no gate and stopped with an STA-0511 error, so its only figure per
gate was the lane 0, bank 0 path at +134.2 ps (909 ps, SS). This record gives the slack at every
gate enable on the base layout, the routed layout of run ``record-eco-view`` (routed DEF MD5
63cb4d03), and on the layout of release 1.4 (MD5 b7c7e6b4) for comparison.

Listing
-------

``make gate_enables`` runs ``scripts/gate_enables.tcl`` in the router's timer at each period of
the main clock (``MSR_CLK_PERIOD`` 1000 and 909 ps). It finds the gates by query: from the clock
pins of every ``fakeram7_256x32`` and ``fakeregfile_64x64`` instance it walks back through
buffers and inverters to the first clock gate. Each gate's ``ENA`` pin is then timed with the
functional constraints and the flow's extracted wires, read before and after the constraints
as sign-off reads them. Setup is read in a session with the slow corner's Liberty and hold in
another with the fast corner's, and the second session joins both into
``build/gate_enables/gates_<period>.txt``. The listing fails when a macro clock pin has no gate,
when it finds no gate or a number other than 20, and when a slack is missing, unconstrained,
unreadable or negative.

``make gate_enables_negative`` shows each failure on a bad input. It passes when every case fails
for its own reason::

    FAIL no macro clock gate found
    FAIL found 19 macro clock gates, expected 20
    FAIL u_lane[0].u_bank[0].u_gate.u_icg/ENA has no constrained setup path
    FAIL u_lane[0].u_bank[0].u_gate.u_icg/ENA setup slack -22.2 ps is negative
    FAIL u_lane[0].u_bank[0].u_gate.u_icg/ENA hold slack -185.2 ps is negative

The cases are a copy of the database with every macro clock pin off its net, a copy with only
that of ``u_lane[2].u_bank[1]`` off, a false path to one enable, a 700 ps period and a hold
uncertainty of 300 ps (``tests/cases``).

Figures
-------

Slack in ps at each enable pin on the base layout. The hold figures are the same at both
periods, since a hold check compares launch and capture at one edge.

======================================== ============ ============ ==========
Gate                                     Setup SS     Setup SS     Hold FF
                                         1.0 GHz      1.1 GHz
======================================== ============ ============ ==========
``u_lane[0].u_bank[0].u_gate``           +277.8       +186.8       +106.8
``u_lane[0].u_bank[1].u_gate``           +268.8       +177.8       +132.0
``u_lane[0].u_bank[2].u_gate``           +233.8       +142.8       +141.3
``u_lane[0].u_bank[3].u_gate``           +225.5       +134.5       +138.0
``u_lane[1].u_bank[0].u_gate``           +168.4       +77.4        +156.6
``u_lane[1].u_bank[1].u_gate``           +242.2       +151.2       +119.4
``u_lane[1].u_bank[2].u_gate``           +313.7       +222.7       +92.6
``u_lane[1].u_bank[3].u_gate``           +241.0       +150.0       +138.5
``u_lane[2].u_bank[0].u_gate``           +214.5       +123.5       +123.7
``u_lane[2].u_bank[1].u_gate``           +233.9       +142.9       +122.9
``u_lane[2].u_bank[2].u_gate``           +245.6       +154.6       +129.8
``u_lane[2].u_bank[3].u_gate``           +250.3       +159.3       +106.4
``u_lane[3].u_bank[0].u_gate``           +249.6       +158.6       +124.0
``u_lane[3].u_bank[1].u_gate``           +211.0       +120.0       +144.3
``u_lane[3].u_bank[2].u_gate``           +269.1       +178.1       +104.9
``u_lane[3].u_bank[3].u_gate``           +273.4       +182.4       +116.4
``u_parent_rx.u_buffer.u_read_gate``     +483.9       +392.9       +151.8
``u_parent_rx.u_buffer.u_write_gate``    +342.0       +251.0       +128.2
``u_parent_tx.u_buffer.u_read_gate``     +608.9       +517.9       +138.9
``u_parent_tx.u_buffer.u_write_gate``    +500.0       +409.0       +147.0
======================================== ============ ============ ==========

Every gate is the ``u_icg`` cell below the named wrapper and clocks one macro pin (``clk`` of the
bank, ``rclk`` or ``wclk`` of the buffer). The worst lines of the listing::

    worst setup at ss: u_lane[1].u_bank[0].u_gate.u_icg +77.4 ps from u_lane[1].u_ingress[0].read_pointer[1]$_SDFFE_PP0P_/QN
    worst hold at ff: u_lane[1].u_bank[2].u_gate.u_icg +92.6 ps from u_lane[1].write_tag_held[8]$_DFF_P_/QN

The worst setup gate, lane 1 bank 0, shares its enable net with the bank's ``ce_in``. The hold
repair put ``hold9380`` and the inverter pair ``rebuffer6851`` and ``rebuffer6852`` on that net
for the SRAM pin's 50 ps hold time, and they add 155 ps to the gate's enable as well, where the
gate itself has 156.6 ps of hold to spare. The other banks' gates have 120 ps or more at 909 ps.
The worst hold gate is reached by a table write, from the held tag to the bank enable.

Comparison
----------

The layout of release 1.4 lists the same gates within 0.3 ps of the base layout, with lane 0,
bank 0 at +186.7 ps at 909 ps. The review read +134.2 ps on that path. Its launch side agrees
with ours within 4 ps of clock and 9 ps of data, while the gate's clock pin is reached 46 ps
later here:

================================== ========= ==============
Lane 0, bank 0 at 909 ps, SS       Review    Base layout
================================== ========= ==============
Launch clock at the filled flop    307.3     311.3
Data path to ``ENA``               548       557.1
Clock at the gate's ``CLK`` pin    170.4     216.1
Slack                              +134.2    +186.8
================================== ========= ==============

We could not rerun the review's report, so the cause of the 46 ps is open. In the listing's view
(its Liberty, constraints and wires in one session a corner) the whole block reads +14.0 ps of setup at 909 ps and +10.4 ps of hold at FF, against sign-off's
+27.4 ps and +8.8 ps on the base layout, and the review's bound of +25.4 ps and +12.4 ps for the
gates. The worst gate has 63 ps more setup and 82 ps more hold than the block in the same view,
so it would keep about 31 ps even if the gates were clocked 46 ps earlier, as the review read them.

Commands
--------

The listing took 23 s for both periods at four threads, and the negative cases 46 s, with
``REC`` the build folder of run ``record-eco-view``::

    make gate_enables THREADS=4 GATE_ENABLES_DB=$REC/place/results/asap7/msr/eco/6_final.odb \
      GATE_ENABLES_SPEF=$REC/route/msr_final.spef
    make gate_enables_negative THREADS=4 GATE_ENABLES_DB=$REC/place/results/asap7/msr/eco/6_final.odb \
      GATE_ENABLES_SPEF=$REC/route/msr_final.spef

Not checked
-----------

The listing reads the flow's extracted wires at both corners, not sign-off's own extraction,
and it times the functional mode only. In shift every gate is open through its test enable, so
no enable is timed there. Setup at FF, hold at SS and the typical corner were not listed. The
listing is not among the own checks of ``make signoff``, and sign-off's timing remains the
sign-off of these paths.
