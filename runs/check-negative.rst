Floorplan check on bad inputs (check-negative)
==============================================

``scripts/check_floorplan.tcl`` holds a placed DEF to the floorplan: utilization and outline,
macros, their orientation and keep-outs, the lane fences, pin sides and order, the supply pins and
grid, legal placement, scan flops, the routing layers, and the constraints. To see each part fail
once, we ran it on copies of the DEF of place-d8 and of ``constraints/msr_func.sdc``, each with
one fault, with the same inputs that ``make detail_place`` gives it. The unchanged copies passed
all 26 items. Every faulty one ended with exit code 1, on the item meant:

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - Item that failed
   * - ``u_lane[0].u_bank[0].u_ram`` turned from FN to N in the DEF
     - ``orientation``: u_lane[0].u_bank[0].u_ram R0
   * - ``u_lane[0].u_bank[1].u_ram`` moved onto bank 0
     - ``macros``: u_lane[0].u_bank[0].u_ram and u_lane[0].u_bank[1].u_ram
   * - ``( * VDD )`` taken out of the VDD special net
     - ``supply_pins``: 52,050 supply pins off their nets
   * - ``set_false_path -to [get_ports no_such_port]`` added to the SDC
     - ``constraints``: 1 name in the SDC matches nothing
   * - Output delays of ``child_out_valid`` and ``child_out_data`` taken out of the SDC
     - ``outputs``: 544 outputs without a delay or bound, and ``endpoints``: 512 unconstrained
       endpoints (rerun on the stitched placement of the run record "Scan chains stitched after
       global placement")
   * - The floorplan built at 35% instead of 47% (``set utilization 0.35`` in a copy of
       ``flow/floorplan.tcl``, judged on its floorplan DEF)
     - ``utilization``: 35.1% of the core (46 to 56); the outline of 359.15 x 119.88 um still
       passes as 3:1
   * - The SI connection of ``u_ahb_slave.held_index[0]`` taken out of the stitched DEF
     - ``chains``: 13,003 of 13,053 stitched, chain 15 not reaching ``scan_out``
   * - Input delays of ``child_in_valid`` and ``child_in_data`` taken out of the SDC
     - ``inputs``: 528 inputs without a delay or bound, and ``endpoints``: 2048

The edits were made with sed on the copies, for example ``sed -i 's/ FN ;/ N ;/'`` on the line of
bank 0. Note that ``check_power_grid`` passed the copy without ``( * VDD )``, because it looks at
the connection of the grid's shapes and not at the cells, so the check counts the supply pins of
every instance itself.

Unchecked
---------

Inputs without an input delay pass when a set_max_delay bounds their paths (``rst_n``,
``hresetn``) or while they drive nothing (``scan_in`` before stitching), and the open scan inputs
of unstitched flops are let go by name, as the early sign-off run does. Only the resets and the
scan ports may go without a port delay, and only while a set_max_delay bounds them. The chains
are traced from each ``scan_in`` port through scan inputs, lockup latches and the buffers that
repair put on a hop to a ``scan_out`` port; they must all arrive, hold every scan flop and lie
within 10% of each other in length.
