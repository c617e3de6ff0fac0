Mutants and coverage of release 1.2
===================================

Release 1.2 carries the parity drop of 1.1 in its RTL and a new ready rule at the parent port: a
word taken while the receive buffer holds 63 words counts toward its room only when one of its
slots has good parity, read at the port (``port_good`` in ``msr_parent_rx``). We ran sign-off's
mutants and coverage checks with both draws, each into its own folder::

    signoff run signoff/msr.toml -j 4 --only mutants,coverage --out build/h_mutants/draw1
    signoff run signoff/msr.toml -j 4 --only mutants,coverage --seed 2 --out build/h_mutants/draw2

The RTL moved while they ran. Sign-off reads the sources when it starts, and the elaborated
design in each run's ``mutants/rtl.json`` shows which ones it took. The first draw read the RTL of
commit 7d6707b (the 1.2 commit), and the second that of fc84f3f, which also loads every event
taken into the free ingress entry and registers the counter select in each slice. The runs after
the new test below read fc84f3f, both draws side by side with ``-j 2`` each (folders
``draw1_after`` and ``draw2_after``).

The first draw caught everything. The second left the same two survivors as on 1.0::

    PASS  mutants      2 of 2 items passed, 1342 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 24 (all): rtl/msr_counters.sv:38: 'step != 3'd0' stuck at 1, in the logic of u_counters[1].u_core.g_counter[6].count_enable
            note: survivor 25 (all): rtl/msr_egress_queue.sv:81: 'out_valid & port_enable' stuck at 1 in 'out_valid & port_enable & child_out_ready', in the logic of u_egress[15].transfer

Survivors
---------

Both are the mutants of the run record "Mutants of the second draw", and the reasons given there
still hold. To check them on this RTL we ran each mutant in lockstep with the RTL: a copy of the
testbench drove a second, mutated copy of the design with the same inputs and compared every
output in the middle of each phase of ``clk`` and ``hclk``, over all thirteen runs (the twelve
and ``test=parity_drop``, with the testbench of fc84f3f). This copy is not kept in the
repository, because sign-off's bench may hold the design once only. An unmutated copy gave no
difference in any run.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - What it changes
     - Outputs that differ from the RTL, over the thirteen runs
   * - 24
     - The clock of ``CHILD_DROP[10]`` runs in every cycle. With no increment and no pending carry
       the counter loads its own value, so only its gated clock differs.
     - none. ``make clock_gates_rtl`` on the mutated RTL fails (``counter 6 of slice 1 had 130
       edges, expected 0``) and passes on the RTL.
   * - 25
     - Child 15's transfer term follows ``child_out_ready`` alone. It acts only in the two ``clk``
       edges after ``rst_n`` falls and before the synchronous reset clears the queue, when the
       valid output is already low.
     - ``child_out_data[15]`` alone, with ``child_out_valid[15]`` low, in 20 ``clk`` cycles of
       ``test=main_reset``, after each of its seven falls of ``rst_n`` and at most 3.6 periods
       after it

No test can catch mutant 24 at the ports, since the bench may not reach inside the design. Mutant
25 shows only in data that the interface leaves free while valid is low, so a check there would
hold the block to something the interface does not promise. The bar allows both (26 of 30).

A new test for the parent ready rule
------------------------------------

Neither draw put a mutant into the new ready rule, so we mutated it by hand in copies of the RTL
of fc84f3f and ran the twelve runs and the drop run on each. Every mutant that changes the rule
was caught, but only by ``test=parity_drop``, whose check of ``parent_in_ready`` at 63 words is
the only one that takes bad words at the limit. That run is an extra bench, which sign-off does
not count at a release.

``test=table_write`` now ends with the same check: once its traffic has stopped, the parent
streams words of every kind while 400 table writes keep the receive buffer at its limit, and
``parent_in_ready`` is compared edge by edge with the rule of the interface. The run then takes
about 170 good words and 150 to 160 bad ones at 63 stored words, and it passes in sign-off's
build in half a second. The drop run is unchanged. Every run passes in the simulator (``make
bench parity_drop``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Change in ``msr_parent_rx``
     - Before: runs that fail
     - After: runs that fail
   * - ``port_good`` stuck at 1 (the rule of 1.1)
     - ``parity_drop``
     - ``table_write``, ``parity_drop``
   * - ``port_good`` stuck at 0
     - ``parity_drop``
     - ``table_write``, ``parity_drop``
   * - ``parent_in_valid[1]`` stuck at 1 in ``port_good``
     - ``parity_drop``
     - ``table_write``, ``parity_drop``
   * - slot 0 term of ``port_good`` stuck at 0
     - ``parity_drop``
     - ``table_write``, ``parity_drop``
   * - slot 1 term of ``port_good`` stuck at 0
     - ``parity_drop``
     - ``table_write``, ``parity_drop``
   * - slot 1 parity inverted in ``port_good``
     - ``parity_drop``
     - ``table_write``, ``parity_drop``
   * - ``transfer`` dropped from ``transfer & port_good``
     - ``parity_drop``
     - ``table_write``, ``parity_drop``
   * - limit after a good word 62 instead of 63
     - ``parity_drop``
     - ``table_write``, ``parity_drop``
   * - limit otherwise 65 instead of 64
     - none
     - none

The last one cannot be caught, because the buffer never holds 64 words. A table write holds one
read, and the next write needs a whole handshake, so reads are never held at two consecutive
edges. To reach 64, a good word must be written at an edge whose read is held, with 63 words
stored after the edge before. That edge read a word, so it also wrote one, taken while 63 words
were stored. That word held ``parent_in_ready`` low, so no word was taken to be written at the
held read. The comparison with 64 is therefore always true, and a drawn mutant of it would
survive whatever the test.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Before (draw 1 on 7d6707b, draw 2 on fc84f3f)
     - After (both on fc84f3f)
     - Bar
   * - First draw, all modules
     - 30 of 30 (100%)
     - 30 of 30 (100%)
     - 26 of 30
   * - First draw, control logic
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - 14 of 20
   * - Second draw, all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 26 of 30
   * - Second draw, control logic
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - 14 of 20
   * - Lines
     - 99.8% (508 of 509, and 513 of 514)
     - 99.8% (513 of 514)
     - 90%
   * - Branches
     - 99.4% (167 of 168, and 169 of 170)
     - 99.4% (169 of 170)
     - 90%

In the second draw, sign-off proved two mutants equivalent and set aside one in each group, and
drew others in their place. The percentages are the same for the design's own bench alone, which is
what binds at a release. The one line and branch not reached is the empty default arm of the
slave's wait-state case (``rtl/msr_ahb_slave.sv:187``), which runs only when another slave holds
``ahb_hready`` low while this one is idle. The bench has no other slave.

Not checked
-----------

The first draw was not run on the old testbench with the RTL of fc84f3f, so its before figures
rest on the RTL of 7d6707b. The hand mutants were run in the simulator and not in sign-off's
build, and the lockstep comparison is a scratch bench outside the repository. Mutant 24 is still
caught only by ``make clock_gates``, which sign-off does not run.
