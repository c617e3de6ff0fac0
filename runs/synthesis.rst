First synthesis and the egress depth
====================================

The plan sizes the block at about 50,000 cells and leaves the egress queue depth open between 4
and 12, to be set after a trial synthesis so that the cell count comes nearest that figure. We
synthesized the complete RTL of commit 3bfd986 flat at the planned depth of 8 and then at every
depth from 4 to 12, with the functional constraints and nothing else changed between runs.

Command
-------

Each run was the project's own synthesis step with the depth given on the command line::

    make synth EGRESS_DEPTH=8

The counts below come from ``build/synth/msr.summary.txt``. Cells include the 18 macros and
the clock gates that the RTL instantiates. Cell area is standard cells only. The macros add
5,962 um2 at every depth.

Results
-------

======= ======= ======= =========== ============== ========
Depth   Cells   Flops   Clock gates Cell area um2  SLVT %
======= ======= ======= =========== ============== ========
4       32,087  9,141   219         5,182          1.4
5       34,848  9,701   235         5,596          1.5
6       37,445  10,261  251         6,002          1.8
7       39,837  10,821  267         6,418          1.6
8       42,502  11,381  283         6,825          1.1
9       44,522  11,941  299         7,207          1.2
10      47,280  12,501  315         7,612          1.4
11      49,087  13,061  331         7,992          1.1
12      51,207  13,621  347         8,330          1.6
======= ======= ======= =========== ============== ========

Each step of depth adds one entry to each of the 16 egress queues, that is 560 flops and about
2,300 cells. At the planned depth of 8 the block is 7,500 cells short of the plan.
Depth 11 comes nearest (913 cells short, against 1,207 over at depth 12), and its 7,992 um2
of cell area matches the plan's estimate of about 8,000 um2.

Synthesis reports the clock as met at both depths by its estimate of the layout::

    depth 8:  42502 cells, 11381 of them registers, area 12787.1; the clock of 1000 ps is met with 5 ps to spare
    depth 11: 49087 cells, 13061 of them registers, area 13954.4; the clock of 1000 ps is met with 9 ps to spare

The netlists of depths 8 and 11 were both proven equal to the RTL by the equivalence check
(``make equivalence``), with the scan outputs taken off and ``scan_en`` held at 0.

Choice
------

We take an egress depth of 11. The parameter default in ``rtl/msr.sv`` must carry the same
value, because the testbench and sign-off elaborate the RTL at its default, and the Makefile
takes its default depth from there.

What is not settled
-------------------

Depths 11 and 12 lie on either side of 50,000, and a draft of the RTL a few edits earlier had
put 12 nearer. Changes before RTL freeze can move the counts by some hundreds of cells, so the
sweep is repeated on the frozen RTL before the outline is fixed.

The timing figures are estimates only. With ideal clocks and unbuffered fan-out, the timer of
synthesis finds its worst paths from ``child_out_ready`` into the egress queue's shift logic
(169 ps late at depth 11), because a ready input drives deep logic in the same cycle. Placement
will show whether repair closes them. Nothing after synthesis was run for this record.
