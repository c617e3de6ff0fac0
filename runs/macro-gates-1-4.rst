Macro clock gates and the layout of release 1.4
===============================================

The power baseline (run record "Power baseline of release 1.4") put 56.2 mW of the 128.5 mW of
``msr`` on clock edges of the macros, most of them at banks that were not enabled. The RTL now
gates each macro clock pin by the macro's own enable (``msr_table_bank``, ``msr_parent_buffer``),
and the flow hangs those 20 gates on the register tree as it did the SRAM clock buffers of 1.3.
Each layout below was built by ``make gds`` at eight threads from the working tree; the timing
figures are the flow's own reports after the hold ECO (functional mode at 909 ps, setup at the slow
corner, hold at the fast one), and the skew is ``make check_clock_tree`` at SS.

Runs
----

=== ======================================== ======== ======= ======= =========== ==========
Run Change                                   Setup ps Hold ps Skew ps Hold bufs   Result
=== ======================================== ======== ======= ======= =========== ==========
a   gate alone at the SRAM pin, one level up -48.5    +13.4   --      --          slew 380-401 ps at the 20 gate outputs (limit 320), ``addr_in[7]`` of lane 0 bank 1 misses
b   gate and buffer, gate two levels up      +26.7    +12.7   84.6    --          skew over 80 ps: SRAMs 227.9 to 279.8 ps, latest register 312.5 ps
c   level chosen from placement estimates    +37.3    +11.9   68.3    4,736       estimates put the latest register 40 ps late, so every gate went to the leaf's input; SRAMs 290 to 313 ps, the latest pins
d   gate and buffer, gate one level up       +25.4    +12.4   71.0    4,370       power 88.10 mW (``msr``) and 96.61 mW (``msr_fast``)
e   d with the spare cells                   --       --      --      --          global routing overflow of 2 on M4 at the top corner of lane 0 bank 1 (59.3, 74.1)
f   gate four rows below its buffer          +14.5    +3.6    61.2    4,978       routes clean, but sign-off's hold at FF is -14.1 ps (below)
=== ======================================== ======== ======= ======= =========== ==========

Run a showed that an ``ICGx1`` cannot drive the 25 fF clock pin of a macro, so each gate drives
its pin through a buffer of the leaf buffers' size. Run b put the gate where 1.3 put its buffer's
input, one level higher than the buffer, and the earliest SRAM then came 85 ps ahead of the latest
register. Run c tried to choose the level of each gate from the placement estimates against the
latest register minus 60 ps, but those estimates read the latest register about 40 ps later than
routing gave, so we dropped it. Run d hangs every gate on the net that fed the SRAM buffer in 1.3;
gate and buffer take about 30 ps more than that buffer alone, so the SRAMs are clocked with their
registers rather than a stage ahead, and their inputs, with 50 ps of hold time, asked for about
1,000 more hold buffers than 1.3.

With the spares in, run e left two gcell edges over capacity on M4 at the top corner of bank 1 of
lane 0, where that bank's clock pin sits and the macro blocks M1 to M4. Gate and buffer stood side
by side in that row. Run f puts the gate four rows below the buffer, toward the channel's logic,
and global routing ends with no overflow.

Hold at the ports
-----------------

Sign-off's slack check on the layout of run f (``signoff run signoff/msr.toml --only slack``)
failed hold in the functional mode::

    fail hold/func/TT: -0.004178 ns (at least 0), parent_in_data[9] to u_parent_rx.ready_q$_SDFF_PP0_/D
    fail hold/func/FF: -0.014067 ns (at least 0), parent_in_data[9] to u_parent_rx.ready_q$_SDFF_PP0_/D; 3 of 27266 endpoints miss

The flow's ECO had read this end at +3.6 ps, so on port input paths its extraction and port
budgets now read hold about 18 ps better than sign-off (1.3: 2 ps). The ECO therefore pads every
path from an input port to a margin of 20 ps, after the general repair at 3 ps, skipping pins on
the port nets that the repairs must keep.

With that margin the ECO added 59 buffers on port paths and left one end (``ready_q``, +19.9 ps)
that no pin on its path could take a buffer for. Its report reads +14.8 ps of setup and +10.7 ps of
hold, with 5,037 hold buffers in all. That layout (routed DEF MD5 b7c7e6b4) is the one signed off
(run record "Sign-off of release 1.4"), where sign-off read hold at +2.1 ps at FF. The hold buffers
are 1,700 more than in 1.3, which the release had aimed to cut; that stays open.
