Mutants of release 1.6
======================

Sign-off draws its mutants from the RTL that a level judges, so the patched RTL of 1.6 gives the
ECO levels a new draw. A run of ``signoff run signoff/msr_eco.toml --only mutants,coverage -j 2``
on commit b2b6fa5 passed, but with one survivor in the draw of all logic::

    PASS  mutants      2 of 2 items passed, 2803 s
        note: all: 96.7% by the design's own bench alone, which is what binds at a release
        note: survivor 13 (all): .../rtl/msr_egress_queue.sv:180: u_egress[14].rotated[5] stuck at 1
        in 'bypass[h] ? rotated[r-1] : rotated[r]', in the logic of u_egress[14].place
        (Yosys's $mux, pin A, bit 3 of 11)
        note: control: 95.0% by the design's own bench alone, which is what binds at a release
        note: survivor 93 (control): the skid register's clock gate enable, as in every release

Coverage in the same run was 98.7% of lines and 98.4% of branches.

The mutant sets one bit of a ring place of child 14's egress queue, so ring entry 3 also takes
the event of the lane of some rank. It shows only when several copies for child 14 arrive at one
edge and entry 3 is written for another rank. Which ``h`` and ``r`` the mux serves is not in the
note, so we built all twelve variants (``h`` HOLD or SEND, ``r`` 1 to 3, either mux input, bit 3
forced to 1 in queue 14 only) as copies of the RTL and ran the bench on each. The runs of the
testbench miss three of them, all with ``r`` 3, which needs four copies at one edge.

The patched testbench gets the task ``test_egress_ring`` (``eco/egress_ring_bench.patch``), which
runs at the end of the run ``backpressure``, since sign-off takes at most 12 runs: an entry
that sends only to child 14, 240 bursts of up to four same-edge copies from children 1, 3, 5 and
7 (one in each lane) with child 14's ready drawn again during each burst, and a sweep of 66 steps
that puts two, three and four copies at every write pointer position into an empty queue and
into one whose output register sends at that edge. The scoreboard checks every event. It takes
about 1.3 s. The table gives the task alone (``+test=egress_ring``). At the end of
``backpressure`` it fails on the four variants of rank 3 and on SEND, 1, ``rotated[r-1]``, the
five that we ran again there.

=================================== =============== ========================================
Variant (``h``, ``r``, input)       ``egress_ring`` Other runs that fail
=================================== =============== ========================================
HOLD, 1, ``rotated[r-1]``           fails           fabric_reset, table_write
HOLD, 1, ``rotated[r]``             fails           random (both seeds), main_reset
HOLD, 2, ``rotated[r-1]``           fails           main_reset, table_write
HOLD, 2, ``rotated[r]``             fails           random (both seeds)
HOLD, 3, ``rotated[r-1]``           fails           none
HOLD, 3, ``rotated[r]``             fails           none
SEND, 1, ``rotated[r-1]``           fails           main_reset, fabric_reset
SEND, 1, ``rotated[r]``             fails           workload, random, main_reset, fabric_reset
SEND, 2, ``rotated[r-1]``           fails           fabric_reset
SEND, 2, ``rotated[r]``             fails           workload, random, main_reset, fabric_reset
SEND, 3, ``rotated[r-1]``           fails           none
SEND, 3, ``rotated[r]``             fails           workload, random, main_reset
=================================== =============== ========================================

The run passes on the RTL. Pin A of Yosys's mux is its select-0 input, ``rotated[r]``, so the
survivor is most likely HOLD, ``r`` 3: four copies arriving while the output register holds.
The sweep of the output register sending meets its thinnest case (``rotated[r-1]``) 5 to 10
times with the fixed seed. Only queue 14 is aimed at, and the run does not check the order of
same-edge copies at child 14 beyond what the scoreboard checks per source. The mutant copies
were built for this run only and are not kept.
