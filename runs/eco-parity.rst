Release 1.1 layout ECO
======================

The ECO stage of release 1.1 (``make parity_layout``) was run five times on the released routed
database before its layout went to sign-off, and the sign-off of the first good layout sent it
back once more. Each run takes about five minutes at eight threads, most of it in the two
incremental detailed routes. Timing below is the flow's own view at the end of the stage (slow
corner for setup, fast for hold, extracted wires), unless it says sign-off.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 24

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Outcome
   * - 1
     - parity as four full adders and three gates per port, from the net behind each data
       pin's hold and input buffers, AND on the valid input
     - -320.1
     - -3.0
     - data reach the tree 180 ps late and the adders take 111 ps
   * - 2
     - four levels of SLVT exclusive-OR gates straight from the data pins (children), adders kept
       for the parent
     - -67.9
     - +6.2
     - parent ready register misses through the adders
   * - 3
     - parent trees as gates too, hold repair with a 3 ps margin (11 buffers)
     - +12.4
     - +6.3
     - sign-off: electrical (192 data pins drive logic without a buffer), parasitics (instances
       and nets of one name), hold -14.1 ps at FF on ``parity_error``
   * - 4
     - taps behind each pin's first buffer, last level folded into the valid gate, general hold
       repair with a 10 ps margin
     - -45.1
     - +10.8
     - the repair padded 202 endpoints with 210 buffers, most of them released paths: rejected
   * - 5
     - as 4 without the general repair, threshold swaps on the missing write paths, delay cells
       in front of the counter inputs short of 25 ps, sized by what is missing, last swap after
       the final route
     - +7.7
     - +12.3
     - sign-off: setup +14.8 ps, hold +12.5 ps, all 42 slack items pass

Run 1's worst path, from ``child_in_data[169]`` to ``u_lane[2].u_ingress[1].filled[1]``::

    703.4  input external delay
    828.0  three hold buffers
    889.2  input374 (input buffer, 14.3 fF)
   1012.7  eco_child5_parity_adder3 (FAx1, 111.2 ps)
   1207.6  join, even, valid gate
   1520.9  the queue's released write logic to filled[1]
   1200.8  required

The released path from ``child_in_valid[5]`` to the same flop had 135 ps of slack, so the parity
had to arrive within about 120 ps of the pin. Gates straight from the pins did that (run 3), but
sign-off wants only buffers on a port's net. Behind the first buffer the tree starts up to 57 ps
later, which run 4 won back in part by folding the last exclusive-OR into the valid gate
(``(a^b and valid and c) or (not a^b and valid and not c)``, with only ``a^b`` late). The 30 ps
that were still missing on 13 paths came from swapping 22 released cells of those paths to SLVT
in place. A delay cell put on the output of each child's ``taken_bad`` gate drove the long net
to both counter flops and took 164 ps, so the cells went in front of each counter input
instead, next to the flop.

The general hold repair of run 4 shows why the stage repairs only the new paths: with a margin
above the one that the released layout was closed to, it pads released endpoints too.

Not checked in these runs: IR drop and the bench on the layout, which the sign-off of 1.1 runs.
