Power baseline of release 1.4
=============================

Release 1.4 is to cut the power of both levels by 10% on the sign-off workload, to at most
115.6 mW at ``msr`` and 126.9 mW at ``msr_fast``. We measured 1.3 first, on its release layout
(routed DEF MD5 2c04dc31, rebuilt from commit 0c038e2 by ``make gds`` at eight threads), with
sign-off's power check alone and its per-instance table split by ``scripts/power_breakdown.py``::

    signoff run signoff/msr.toml -j 3 --only power --out build/base_power_msr
    signoff run signoff/msr_fast.toml -j 3 --only power --out build/base_power_msr_fast
    signoff run signoff/msr_mixed.toml -j 3 --only power --out build/base_power_mixed
    python3 scripts/power_breakdown.py build/base_power_msr

``signoff/msr_mixed.toml`` is ``msr`` with the bench's mixed-load run (``test=random``, first seed)
as the power workload. It is a figure of our own and no sign-off level.

Where the power goes
--------------------

=============================== ============ ============== ==============
Group (sign-off figures, mW)     ``msr``      ``msr_fast``   mixed load
=============================== ============ ============== ==============
Total                            128.47       140.99         125.64
Macros                           112.24       123.17         112.24
 of which the fixed estimate     56.00        61.60          56.00
 of which the macros' Liberty    56.24        61.57          56.24
Sequential                       5.53         6.08           4.54
Combinational                    6.91         7.58           5.46
Clock network                    3.79         4.16           3.40
Leakage (macros 2.32)            2.40         2.40           2.40
=============================== ============ ============== ==============

The fixed estimate is the configuration's 3.0 mW a bank and 4.0 mW a parent buffer (3.3 and 4.4
at 1.1 GHz). The rest of the macro power comes from the kit's Liberty, which charges 1.345 pJ on
each edge of every macro clock pin, with no condition on the enable. Every bank and both ports
of each parent buffer were clocked in every cycle, so that energy is 2.69 mW a clock pin at
1.0 GHz however seldom the macro is used. The logic and the clock tree take only 16.2 mW, not the
72.5 mW that one gets by taking the fixed estimate from the total, so a 10% cut of the total cannot
come from the logic alone.

By unit and cell class (``msr``, mW)::

    unit                 cells  internal switching   leakage  total mW
    SRAM banks              16    43.089     0.044     2.062    45.196
    parent buffers           2    10.764     0.022     0.258    11.044
    egress queues        30091     2.975     1.074     0.013     4.062
    repair buffers        5730     0.499     3.325     0.019     3.843
    clock tree            1042     1.162     2.373     0.030     3.565
    lane pipeline         3470     1.512     0.377     0.001     1.890
    counters              9233     0.732     0.057     0.008     0.797
    lane ingress          3150     0.417     0.043     0.001     0.462
    parent transmit       2280     0.326     0.101     0.001     0.428
    parent receive         820     0.271     0.079     0.001     0.351
    port buffers          1314     0.086     0.206     0.001     0.293
    hold buffers          3342     0.111     0.043     0.000     0.155
    AHB-Lite slave         431     0.062     0.002     0.000     0.063

    class                cells  internal switching   leakage  total mW
    macro                   18    53.853     0.066     2.320    56.239
    buffer                7939     1.737     4.792     0.041     6.570
    flop or latch        13081     5.091     0.437     0.004     5.532
    logic                31455     1.049     1.072     0.025     2.146
    inverter              8648     0.154     1.596     0.006     1.756
    clock gate             331     0.168     0.057     0.000     0.226

The macros' Liberty part is not counted under "clock network" by sign-off, but it is clock power
in all but name. The same table at 1.1 GHz scales by the clock (SRAM banks 49.46 mW, parent
buffers 12.11 mW), and the mixed load differs only in the logic (egress queues 2.83 mW, repair
buffers 3.07 mW).

Candidates judged
-----------------

* Macro clocks. A lookup enables one bank of four in its lane, so at four lookups a cycle three
  quarters of the bank clock edges find the bank disabled, and the parent buffers' ports are used
  in a fraction of the cycles. Gating each macro clock with the macro's own enable takes up to
  about 32 mW from the banks alone. This is the change of the release.
* Counters. The upper 24 bits could be clocked only on a carry, but all 56 counters take
  0.80 mW, and their clocks are already gated in idle cycles. At most about 0.3 mW is in the upper
  bits, so we left them as they are.
* Egress entries are already gated per entry, and the entry multiplexers are zero unless their
  copy is written. Egress queues take 4.06 mW in all.
* Lane pipeline registers (1.89 mW with their logic) hold an event in every cycle of the workload,
  so gating them would save nothing there.
* Hold buffers take 0.16 mW (3,342 cells) and repair buffers 3.84 mW (5,730 cells). They matter
  for the cell count more than for power, and are judged in the layout record of this release.
