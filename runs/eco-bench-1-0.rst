Testbench of 1.0 on the netlist of 1.1
======================================

To show that the change of release 1.1 is visible at the ports, the testbench of release 1.0
(``tb/`` and the twelve runs of ``design.json``, unpatched) was run once in the simulator on the
netlist of the ECO, with the kit's cell models and ``scan_en`` low (``make
parity_release_bench``, which is expected to fail). The same runs on the released netlist all
pass. The netlist was the routed netlist of 1.1 from the release run of commit e263b70; the
ECO's changed netlist before placement, run earlier, gave the same runs and first mismatches.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Run
     - 1.1 netlist
     - 1.0 netlist
     - First mismatch on the 1.1 netlist
   * - ``random``, seed 1
     - fail (19)
     - pass
     - ``end of run: CHILD_DROP[0] reads 2113, expected 2269``
   * - ``random``, seed 2
     - fail (21)
     - pass
     - ``copy of 2ac15525 for child 12 was dropped, but only 10 events left after it``
   * - ``main_reset``
     - fail (32)
     - pass
     - ``copy of event 032ad724 from child 14 to child 5 was lost``
   * - ``errors``
     - fail (32)
     - pass
     - ``48 expected copies did not arrive within 400 cycles``
   * - ``counters``
     - fail (32)
     - pass
     - ``CHILD_DROP[0] read 0 during traffic, expected 4240 to 4864``
   * - the other seven
     - pass
     - pass
     - they send no event with bad parity

The figure in parentheses counts the lines of the log that report a mismatch or error. Every
event that these mismatches name has odd parity in bits 11:0 (45 of 45 that were looked up in the
earlier run). The 1.0 model expects their copies, and in ``counters``, where every event is bad, no copy
reaches the stalled children, so ``CHILD_DROP`` stays 0. The seven runs that pass send only good
events, and pass because 1.1 routes good events as 1.0 does.
