Mutants and coverage of release 1.3
===================================

The RTL of release 1.3 changes three modules (``msr_parent_tx``, ``msr_parent_rx``,
``msr_ingress_queue``): late port inputs select at the last multiplexer, and the parent transmit
buffer is read whenever a ready input would let the read be taken. The testbench is the locked
one of release 1.2 and does not change in this release. Both draws of sign-off's mutants ran on
this RTL:

* the first draw in the whole sign-off run of level ``msr`` (``make signoff`` with the RTL and
  flow of commit 88f3e03, folder ``build/signoff/msr``), with coverage;
* the second draw alone::

      signoff run signoff/msr.toml --only mutants --seed 2 -j 4 -v --out build/so_mut_seed2

Results
-------

============ ============================ ============================ ======================
Draw         All mutants                  Control logic                Survivors
============ ============================ ============================ ======================
first        30 of 30 (100%)              19 of 20 (95%)               93
second       28 of 30 (93.3%)             20 of 20 (100%)              24, 25
============ ============================ ============================ ======================

Bars: 85% of all and 70% of control. Coverage (first run): 99.8% of lines (509 of 510) and 99.4%
of branches (180 of 181); the one line and branch not covered is ``rtl/msr_ahb_slave.sv:187``, as
in 1.2.

Survivors
---------

* 24 and 25 are the survivors of the second draw of 1.0 and 1.2, on lines that 1.3 does not
  change, with the reasons of the run record "Mutants and coverage of release 1.2": 24 only
  changes a counter's gated clock (``make clock_gates`` catches it), and 25 only changes child
  15's data while its valid is low in the two cycles after ``rst_n`` falls.
* 93 (first draw, control): ``rtl/msr_parent_tx.sv:258``, ``skid_valid | !out_free_if_ready``
  inverted in ``skid_enable_if_ready``, the skid register's clock gate enable when
  ``parent_out_ready`` is high. It is new with the 1.3 RTL, and no test can catch it: in every
  reachable state with ``port_enable`` high the two enables differ only where the skid register
  is empty and the output register free, where the mutant loads the skid register with a word that
  its valid flag (unchanged) ignores. The case where they would differ visibly, a full skid
  register while the read of the cycle before was issued, cannot be reached: a read issues only
  with fewer than two words held (three with a transfer), so a skid register that fills at an edge
  (no transfer, ``read_issued``) leaves no room for a read in that cycle, and one that stays full
  (a transfer with the skid register full and ``read_issued``) needs that same state a cycle
  earlier. The mutant therefore survives the locked bench for a reason that a better test cannot
  change. This is shown by reasoning on the RTL, not by a proof tool.

A review of the change (design review, Review of release 1.3, R12) found three more mutants of
the new transmit lines that the bench cannot catch; sign-off's draws did not take them.
