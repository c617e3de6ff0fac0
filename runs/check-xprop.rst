Control outputs after reset from an unknown start (check-xprop)
===============================================================

``make xcheck`` runs ``tests/msr_xcheck_tb.sv`` in the simulator in four states, once on the RTL
(``xcheck_rtl``) and once on the synthesized netlist (``xcheck_netlist``). Nothing is initialized,
so every register and macro word starts at X. Both resets are held low for 16 ``clk`` cycles
(8 ``hclk`` cycles) with the clocks running, ``hresetn`` is released after a rising ``hclk`` edge
and ``rst_n`` half a cycle later. After 100 quiet cycles the bus master writes one table entry
(tag 5, children 0, 5, 10 and 15, up) and reads ``CHILD_IN[0]``, every child sends one event
(child 3 with the header's up bit), the parent sends one pair, and the bus master reads the counter
again. Data inputs are X whenever their valid is low.

From the fourth reset cycle to 400 ns, the control outputs are sampled at the falling edge of
their own clock: ``child_in_ready``, ``child_out_valid``, ``parent_in_ready``,
``parent_out_valid`` and ``scan_out`` on ``clk``, ``ahb_hreadyout`` and ``ahb_hresp`` on ``hclk``.
Any X or Z bit is counted, and the run ends with ``XCHECK PASS`` or an error with ``XCHECK FAIL``.
The make target passes only on exit code 0 and the pass line.

The netlist runs with the kit's cell models and without their specify blocks. The kit has RVT
models only, so ``scripts/cell_models.py`` writes them once more under the LVT and SLVT names
into ``build/xcheck/models/``. The macros use our own models in ``tb/models``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - Unknown samples
     - Copies to children
     - Events to the parent
     - Verdict
   * - RTL
     - 0 of 2,376
     - 64
     - 14
     - pass
   * - Netlist of the current RTL (depth 11, 49,087 cells)
     - 0 of 2,376
     - 64
     - 14
     - pass
   * - Netlist with the module paths kept (49,373 cells)
     - 0 of 2,376
     - 64
     - 14
     - pass
   * - RTL with the ingress occupancy reset removed
     - 747 of 2,376
     - 0
     - 0
     - fail
   * - Netlist of that RTL
     - 1,121 of 2,376
     - 8
     - 0
     - fail

The faulty copy was made from ``tests/cases/xcheck_ingress_no_reset.patch``, which deletes
``filled <= '0`` in ``msr_ingress_queue``. The ready flop keeps its reset but is loaded from the
next occupancy, so it turns X at the first edge after the synchronous reset ends::

    23.0 ns: child_in_ready first unknown, xxxxxxxxxxxxxxxx
    30.0 ns: parent_out_valid first unknown, 00000000000000xx
    child_in_ready unknown in 377 samples
    parent_out_valid unknown in 370 samples
    2376 samples of the control outputs, 747 unknown
    ERROR: tests/msr_xcheck_tb.sv:260: XCHECK FAIL

The commands were::

    make xcheck_rtl
    make xcheck_netlist XCHECK_NETLIST=build/xcheck/synth/msr.v
    mkdir -p build/xcheck/bad_rtl && cp -r rtl build/xcheck/bad_rtl/
    patch -d build/xcheck/bad_rtl -p1 < tests/cases/xcheck_ingress_no_reset.patch
    make xcheck_rtl XCHECK_RTL="$(ls build/xcheck/bad_rtl/rtl/*.sv)"

The netlists were synthesized with the project's synthesis script into ``build/xcheck/synth``,
``build/xcheck/bad_synth`` and, after the script began to keep the module paths, into
``build/xcheck/synth_new``. The netlist in ``build/synth`` was left alone, because it dates
from the RTL before the egress depth became 11. It also passes with no unknown sample, but
delivers 52 copies instead of 64, as the RTL does with ``EGRESS_DEPTH`` 8. Each of the four
children in the mask gets a burst of 16 copies, and queues of 8 drop some of them.

Unchecked
---------

The data outputs and ``ahb_hrdata`` are not checked. Lookups of table entries that were never written give X masks, so the traffic uses one
written tag only. Scan shift (``scan_en`` high) and a reset in the middle of traffic are not run.
``xcheck_rtl`` takes the RTL's default egress depth, whatever ``EGRESS_DEPTH`` make is given.
