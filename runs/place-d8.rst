Lane fences need module names (place-d8-anonymous, place-d8)
==============================================================

Each lane's own logic (arbiter, ingress queues, bank address and mux, entry and result registers)
is fenced into the two channels between its banks. The fence takes every cell whose flat name
begins with ``u_lane[L].``. Both runs placed the depth 8 netlist of commit 3bfd986 through
detailed placement with the same flow settings.

In the first run (place-d8-anonymous) synthesis named only the registers after their module. The
other logic cells were ``_12345_`` at the top, 72% of all cells, so each fence held 834 cells and
the exclusive fence kept the lane's own logic out of its channels. The floorplan check passed
anyway, since it only counted the cells it could name.

For the second run (place-d8) we synthesized the same RTL with the hierarchy kept across its
borders and written flat with module paths, so that every cell is named like
``u_lane[0]._1063_``. Each fence then held about 1,665 cells. The bank address paths gained
14 ps:

=================== ======== ======== ======= ======== ========== ========
Run                 Fenced   WNS ps   TNS ps  Hold ps  Cells      Area um2
=================== ======== ======== ======= ======== ========== ========
place-d8-anonymous  834      38.3     0       -15.2    49,089     8,151
place-d8            1,665    52.6     0       -10.4    47,547     8,034
=================== ======== ======== ======= ======== ========== ========

Slacks are at the slow corner with ideal clocks and placement parasitics, hold at the fast one.
Cells and area are without macros and tap cells. The worst ends of place-d8-anonymous were the
bank addresses (``u_lane[1].u_bank[0].u_ram/addr_in[3]``, 38.3 ps), those of place-d8 the grant
register ``u_lane[1].grant_event[10]`` (52.6 ps) and the counter read registers.

Changes
-------

The synthesis step is asked to keep the hierarchy across borders and to write cell names with
their module path. The floorplan check now fails when more than 5% of the netlist's cells carry
no module path (1.0% in place-d8, the top's own glue logic).

Unchecked
---------

The equivalence check has not been run on a netlist written with module paths.
