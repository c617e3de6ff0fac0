Parent ready at 63 words (release 1.2)
======================================

In release 1.1 the ready register counted every word being taken as if it would need room in the
receive buffer, so with 63 words buffered a word with two bad slots held ``parent_in_ready`` low
for one cycle (design review E1). In 1.2 the word counts only when one of its slots has good
parity, and the parity is read at the port on the way to the ready register (commit 7d6707b).

The directed run ``test=parity_drop`` checks the exact rule while table writes hold the buffer at
its limit: after every edge, ready must be high when the words held plus the word just taken with
a good slot stay under 64, and a word with no good slot taken at 63 words must leave ready high.
We ran it on the 1.2 RTL and on a copy of it with the 1.1 ready rule put back (one line of
``msr_parent_rx``), in the simulator at commit 7d6707b::

    1.2 RTL:  NOTE words taken with 63 in the receive buffer: 162 with no good event, 170 stored
              BENCH PASS
    1.1 rule: MISMATCH at 12747000 ps: parent_in_ready is 0 after edge 7233 with 63 held, expected 1
              BENCH FAIL: 93 mismatches

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``test=parity_drop``
     - 1.1 ready rule
     - 1.2 RTL
   * - Verdict
     - fail, 93 mismatches
     - pass
   * - Words with no good slot taken at 63 words
     - ready low for one cycle after each
     - ready stays high

The twelve runs of ``design.json`` pass on the 1.2 RTL as well (``make bench``). The cost of the
rule is two 12-bit parity trees on the parent data pins' path to the ready register; its timing is
in the release run.
