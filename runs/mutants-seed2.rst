Mutants of the second draw
==========================

Sign-off draws its mutants from the text of the RTL, and ``--seed 2`` gives a second set. With
the testbench of commit 5c6ab94 the first draw was caught in full, and the second left four of
the 30 mutants over all modules alive::

    signoff run signoff/msr.toml --only design,bench,mutants -j 4 --seed 2

    PASS  mutants      2 of 2 items passed, 423 s
            note: survivor 10 (all): rtl/msr_sync.sv:29: bit 0 of a constant inverted in 'stage[STAGES-1]', in the logic of u_ahb_slave.u_main_reset_sync.data_out
            note: survivor 15 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_ahb_slave.u_request_sync.stage
            note: survivor 24 (all): rtl/msr_counters.sv:37: 'step != 3'd0' stuck at 1, in the logic of u_counters[1].u_core.g_counter[6].count_enable
            note: survivor 25 (all): rtl/msr_egress_queue.sv:81: 'out_valid & port_enable' stuck at 1 in 'out_valid & port_enable & child_out_ready', in the logic of u_egress[15].transfer

Diagnosis
---------

**Mutant 10** takes the main reset into the fabric domain through one flop instead of two, so
the slave sees each edge of the main reset one ``hclk`` edge early. The testbench only held the
slave to the bound of the interface (an access within 8 ``hclk`` cycles of the release may still
get ERROR), and one edge fits inside it.

**Mutant 15** moves the clear of the request synchronizer's first stage to its second stage.
A table write whose request sits in the first stage when the main reset arrives keeps it through
the reset. At the first edge after the synchronous reset ends, the stale request reaches the
scheduler, and the write lands in the banks at the ninth ``clk`` edge after ``rst_n`` rises, long
after the access ended with ERROR. We probed the entry only once, well after the reset, where
either outcome passed. The fabric reset alone cannot show this mutant, because it reaches the
``clk`` side through two flops just as the request does, so a request always reaches the
scheduler before the reset stops the synchronizer.

**Mutant 24** clocks the counter of ``CHILD_DROP[10]`` in every cycle. With no increment and no
pending carry the counter loads its own value, so no port differs, and only the gated clock shows
it. Sign-off's bench may not reach inside the design (its design check fails
``bench/inside: 1 places where the bench reaches inside the design`` on a single hierarchical
reference), so the gated clock is watched by a bench of its own.

**Mutant 25** lets child 15's transfer term follow ``child_out_ready`` alone. While the queue is
empty the hold and send outcomes give the same next state, so it acts only while ``rst_n`` is low
and the synchronous reset has not yet cleared the queue. In those two ``clk`` edges child 15 pops
up to two events inside the block. The queue, the lane results and the counters are cleared at
the next edge, before a changed drop count can reach a counter's read register. The only port
that differs is ``child_out_data[15]``, in the three cycles after ``rst_n`` falls, while
``child_out_valid[15]`` is low. The interface leaves the data of an output without valid free,
so no test may ask for it. Holding every child's ready low behind a full queue, as below, does
not show it either, because a low ready gives a low transfer term in both designs.

Tests added
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Check
     - Run
     - Seen to fail on
   * - Ready outputs low after each of the first four ``clk`` edges after ``rst_n`` rises and all
       high after the fifth, no child output valid before the tenth edge and no parent output
       before the fourteenth
     - every run (power-on release), ``main_reset`` (seven releases)
     - second draw: mutant 9 (``u_main_reset.port_enable`` inverted, ready high after edge 2),
       94 (``child_in_ready[15]`` low after edge 5), 21 and 92 (outputs valid early)
   * - Events waiting at a release are taken at the sixth edge, and their copies are valid after
       the tenth edge (children 1, 9 and 14) and the fourteenth (child 6 from the parent, and the
       parent link)
     - ``main_reset``
     - second draw: mutant 108 (``u_lane[1].write_pending`` inverted, parent link low after edge
       14) and 99
   * - A counter read sampled at the second ``hclk`` edge after the ``clk`` edge that ends the
       main reset gets ERROR without a wait state, one sampled at the third edge is served
     - ``main_reset``
     - mutant 10
   * - A table write caught by ``rst_n`` is probed at the first transfer after the reset and again
       long after, and both probes must agree
     - ``main_reset``
     - mutant 15
   * - The same for a write caught by ``hresetn``, probed as ``hresetn`` rises and again later
     - ``fabric_reset``
     - the probe of the row above (shared code)
   * - Every child holds ready low while its egress queue holds ``EGRESS_DEPTH + 1`` events, then
       takes them, child 15 first, with nothing lost, added or reordered
     - ``backpressure``
     - second draw: mutant 20 (``u_egress[15].out_load[0]`` inverted, ``child 15 received
       03ba05b4, which no accepted event explains``), 3, 30, 95, 96, 101 and 103
   * - Clock gate bench: no edge at any of the 331 clock gate cells in 200 idle cycles, and with
       traffic on lane 0 alone one edge per count at lane 0's ``CHILD_IN`` counters and
       ``PARENT_OUT``, none at any other counter
     - ``make clock_gates`` (``tests/msr_clock_gate_tb.sv``)
     - mutant 24 on sign-off's mutated netlist, and the patch
       ``tests/cases/clock_gate_counter_always_on.patch`` (``make clock_gates_negative``)

The exact edges come from the specification, section Clocks and resets: ``port_enable`` rises
two edges after the reset input, the synchronous reset ends two edges later, and the other domain
sees it through two flops. The interface gives only bounds for them (ready within 8 cycles, ERROR
possible within 8 ``hclk`` cycles).

The clock gate bench counts rising edges at the ``GCLK`` pin of every ``ICGx1_ASAP7_75t_R`` by a
counter bound into that cell, and files each count under the instance path without escapes. The
RTL and a flat netlist therefore give the same names, and a counter gate that the bench cannot
find fails it. It passed on the RTL, on the synthesized netlist and on the final netlist of the
routed layout, and on sign-off's mutated netlist with no mutant on.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (commit 5c6ab94)
     - After
   * - First draw, all modules
     - 30 of 30 (100%)
     - 30 of 30 (100%)
   * - First draw, control logic
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * - Second draw, all modules
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
   * - Second draw, control logic
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * - Coverage, lines and branches
     - 99.8% and 99.4%
     - 99.8% and 99.4%
   * - Simulated time of the 12 runs
     - 75 us
     - 77 us
   * - Wall time of the 12 runs in sign-off's build (``rtl_simulation_s``)
     - 4.7 and 5.8 s
     - 3.1 and 3.7 s

In the second draw, two further mutants were proved equivalent and one set aside by sign-off in
both runs. Every run passes in the simulator (``make bench``) and in sign-off's build. The wall
times vary with the load of the machine and stay far below the budget of 40 s.

Open
----

Mutants 24 and 25 survive in sign-off's count, which the bar allows (26 of 30). Mutant 24 is caught
by the clock gate bench, which sign-off does not run. An attempt to prove it changes no port,
with the equivalence checker on the RTL whose counter gates are always open, ended without an
answer after 10 minutes, because the checker compares the clock gate cells at their pins. Mutant
25 shows only in data that the interface leaves free. The early probe under ``hresetn`` has no
bad input of its own, since mutant 15 cannot act there.
