Fit of the release 1.5 change on the spares of the base layout
===============================================================

Release 1.5 answers a word read of the table or of counter words 56 to 63 with OKAY and zero
data. It is made as a metal-only change on the routed layout of the base (run
``record-eco-view``, routed DEF MD5 63cb4d03), so before any layout work we checked that the
change fits the spare cells next to the AHB-Lite slave and meets the AHB-Lite input budget.

Patch
-----

In the patched RTL a zero read outside a main reset is simply not taken as an access:
``new_access`` gets the term ``!(zero_read & !main_in_reset)``. Everything else follows from the
hready branch of the slave's response state, which already returns to idle with ``ready_q`` 1,
``response_q`` 0 and zero read data when no access is taken. Five registers change their next
state (``state[2:0]``, ``ready_q`` and ``response_q``), and no register is added.

We synthesized the patched RTL (``make read_zero_synth``, 50,614 cells against 50,584 for the base)
and traced the fan-in cones of those five registers back to registers and ports:

=============================== ===== ======= ===================================================
Netlist                         Cells Buffers Note
=============================== ===== ======= ===================================================
base, synthesized               50    0       AO332, AO331, OR4 and OR5 decode, 18 inverters
patched, synthesized            56    0       decode rebuilt around the new term
base, routed                    73    23      the synthesized cone plus input and hold buffers
=============================== ===== ======= ===================================================

Synthesis rebuilds the decode, so its cone cannot be copied gate for gate. The base's routed cone
already holds every term that the patch needs except the zero-read window itself, so the change
is built by hand from the base's nets:

=========================== =================================================================
Base net                    Meaning
=========================== =================================================================
``u_ahb_slave._0303_``      OR4: not a word access with ``ahb_haddr[1:0]`` and ``[13]`` zero
``u_ahb_slave._0306_``      OR5: not a read of the counter words below 64
``u_ahb_slave._0312_``      AND3: the access strobe (``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hready``)
``u_ahb_slave._0056_``      QN of the second main reset synchronizer flop: main domain running
input buffers               ``ahb_haddr[5]``, ``[6]``, ``[7]``, ``[12]``, ``[14]``, ``[15]``, ``ahb_hwrite``
=========================== =================================================================

Eight gates make the term and gate the strobe. All come from the AHB-Lite slave's cluster (two
full clusters' worth, 22 gates and 4 flops), which lies about 20 um south of the slave's decode
in the west column. The other west column clusters are farther away and are not needed.

======== =============================================== ==============================================
Spare    Function                                        Output
======== =============================================== ==============================================
NOR2     haddr[14] nor haddr[15]                         upper bits zero
NOR2     hwrite nor haddr[12]                            a read in the table region
NAND2    haddr[5] nand haddr[6]
NOR2     ``_0306_`` nor that                             counter read below word 64, haddr[6:5] ones
AOI22    (both of the first two) or (that and haddr[7])  outside both zero windows
NOR2     ``_0303_`` nor that                             zero read
NAND2    zero read nand ``_0056_``                       keep the access
AO22     strobe and keep, second pair on TIELO           new access strobe, takes both loads
======== =============================================== ==============================================

This takes all four NOR2, two of four NAND2, one of two AOI22 and one of two AO22. Left in the
cluster: two NAND2, one AOI22, two OAI22, four inverters, two buffers, two XOR2, one AO22 and
four flops. The change touches 20 nets: the 8 new outputs, the 11 base nets that the spares tap
or whose loads move, and the cluster's TIELO net. That is the plan for ``nets_rerouted``.

Timing
------

The new path runs from the address pins through the base's OR4 and OR5, five x1 RVT spares, the
strobe's hold buffer and the state logic. Sign-off's own parasitics of the ECO layout, timed
with the sign-off constraints at the slow corner (``scan_en`` held low), give:

================================ ========== ==============================================
Mode                             hclk       Worst setup slack through the new gates
================================ ========== ==============================================
func                             2.0 ns     +367.7 ps, ``ahb_haddr[14]`` to ``state[0]``
workload (speed grade)           1.818 ns   +185.7 ps, the same path
================================ ========== ==============================================

The path has the AHB-Lite input budget of 1.0 ns at the port. The five spares take 172 ps of it,
and the AO22 drives 3.8 fF (the hold buffer and an AND2) with a 50 ps slew. Hold at the slow
corner through the new strobe is +133.7 ps. The change fits, so the work went on to the ECO stage
(run record "Release 1.5 ECO").
