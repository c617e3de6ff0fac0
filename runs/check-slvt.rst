SLVT share of the cells (check-slvt)
====================================

The specification holds SLVT to 28% of cells. ``scripts/slvt_share.py`` counts the ASAP7 cells of
a flat Verilog netlist or of a DEF's COMPONENTS by the suffix of their names (``_SL``, ``_L``,
``_R``) and fails when SLVT is above the limit. Fill, tap and decap cells are left out of every
count, because they hold no logic and their number follows the free area. Macros have no
threshold suffix and are left out as well. A file that can't be read, or that holds no ASAP7
cell, fails too.

``make slvt`` runs it on ``build/synth/msr.v`` and on the newest DEF under ``build/place*/`` (any
folder of ``build/`` when there is none). ``SLVT_INPUTS`` replaces both.

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - SLVT
     - LVT
     - RVT
     - Not counted
     - SLVT share
     - Verdict
   * - ``build/synth/msr.v`` (depth 8)
     - 452
     - 12,434
     - 29,598
     - 18 macros
     - 1.1%
     - pass
   * - Netlist of the current RTL (depth 11)
     - 543
     - 14,811
     - 33,715
     - 18 macros
     - 1.1%
     - pass
   * - Netlist with the module paths kept (depth 11)
     - 765
     - 14,532
     - 34,058
     - 18 macros
     - 1.5%
     - pass
   * - ``build/place_try/runG/msr_placed.def``
     - 2,537
     - 6,932
     - 45,797
     - 4,732 taps, 18 macros
     - 4.6%
     - pass
   * - ``tests/cases/slvt_over_limit.v``
     - 3
     - 3
     - 4
     - 3 fill, tap and decap
     - 30.0%
     - fail
   * - ``tests/cases/slvt_over_limit.def``
     - 2
     - 1
     - 2
     - 3 fill and tap
     - 40.0%
     - fail

The counts of the synthesized netlist agree with the synthesis summary (452 SLVT, 42,502 cells
with the macros). The placed DEF is the newest of ``build/place*/`` at the time of the run, and
its share of 4.6% is still far below the limit. The two test inputs fail with exit code 1::

    $ make slvt SLVT_INPUTS="tests/cases/slvt_over_limit.v tests/cases/slvt_over_limit.def"
    FAIL  SLVT 30.0% of 10 cells, limit 28%
    FAIL  SLVT 40.0% of 5 cells, limit 28%
    make: *** [Makefile:131: slvt] Error 1

Unchecked
---------

A hierarchical netlist is refused, since its counts would be per module and not per instance.
Cells of other kits are counted as other instances and never fail the check.
