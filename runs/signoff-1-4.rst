Sign-off of release 1.4
=======================

``make signoff`` with the record bars on the working checkout at commit e4a9ada (RTL, constraints
and flow of 58b6465), eight threads, the two levels side by side on four threads each. The layout
was the one that ``make gds`` had built from those files (routed DEF MD5 b7c7e6b4). Both levels
ended::

    SIGNOFF PASS msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msr_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote their figures into ``runs/signoff.csv``. The project's own checks ran on the same layout
beforehand (``make own_checks``, four threads) and all passed.

========================================= ================ ================
Figure                                    ``msr``          ``msr_fast``
========================================= ================ ================
Power (goal), mW                          87.65 (115.6)    96.12 (126.9)
Power of 1.3, mW                          128.47           140.99
Static drop VDD, VSS                      1.27%, 0.83%     1.40%, 0.91%
Setup at SS, ps                           +116.9           +25.9
Hold, worst mode and corner, ps           +2.1             +2.1
========================================= ================ ================

By unit and cell class at ``msr`` (``scripts/power_breakdown.py build/signoff/msr``, mW)::

    run build/signoff/msr: power_mw 87.64902565836957, instances 31.649 mW, macro estimate added by the configuration 56.000 mW
      clock_power_mw 3.648
      sequential_power_mw 5.519
      combinational_power_mw 7.197
      macro_power_mw 71.285
      internal_power_mw 21.153
      switching_power_mw 8.094
      leakage_power_mw 2.402
    unit                 cells  internal switching   leakage  total mW
    SRAM banks              16     6.768     0.011     2.062     8.841
    parent buffers           2     6.165     0.022     0.258     6.444
    egress queues        30561     2.995     1.183     0.018     4.196
    repair buffers        5220     0.477     3.444     0.015     3.936
    clock tree            1119     1.130     2.247     0.032     3.408
    lane pipeline         3465     1.511     0.369     0.001     1.882
    counters              9207     0.734     0.055     0.011     0.800
    lane ingress          3147     0.418     0.044     0.001     0.463
    parent transmit       2318     0.338     0.096     0.001     0.435
    parent receive         819     0.272     0.071     0.001     0.344
    hold buffers          4978     0.173     0.100     0.001     0.273
    port buffers          1314     0.053     0.207     0.001     0.261
    top and other          480     0.017     0.231     0.000     0.247
    AHB-Lite slave         439     0.062     0.001     0.000     0.063
    lane bank logic         64     0.014     0.008     0.000     0.022
    lane arbiter            29     0.017     0.002     0.000     0.019
    resets                  15     0.008     0.000     0.000     0.008
    scan                    17     0.001     0.004     0.000     0.005
    spare                  703     0.000     0.000     0.000     0.000
    class                cells  internal switching   leakage  total mW
    macro                   18    12.933     0.032     2.320    15.285
    buffer                9933     1.726     4.640     0.044     6.409
    flop or latch        13175     5.095     0.420     0.005     5.519
    logic                31723     1.035     1.065     0.027     2.128
    inverter              8713     0.182     1.880     0.006     2.068
    clock gate             351     0.183     0.057     0.000     0.240

Against 1.3 (run record "Power baseline of release 1.4") the SRAM banks fell from 45.20 to
8.84 mW and the parent buffers from 11.04 to 6.44 mW, while the repair buffers and
hold buffers rose a little with their counts.

Mutants and coverage on the 1.4 RTL: the first draw, in the run of ``msr``, caught 30 of 30 and 19 of 20 in control logic (survivor 93, the skid register's clock gate term of release 1.3, reasoned unreachable). The second draw alone
(``signoff run signoff/msr.toml --only mutants,coverage --seed 2``) caught 28 of 30 (93.3%) and 20
of 20 in control logic; its survivors are 24 (a counter's gated clock, which ``make clock_gates``
catches) and 25 (child 15's data while its valid is low after ``rst_n`` falls), as on 1.2 and 1.3.
Coverage was 99.8% of lines and 99.4% of branches, the one line not reached being
``rtl/msr_ahb_slave.sv:187`` as before.

Own checks on this layout: clock insertion 324.5 / 247.8 / 211.8 ps and skew 61.2 / 46.2 / 44.9 ps
at SS / TT / FF; 16 chains with 13,072 flops shift through; 5,037 hold buffers; SLVT 7.0% routed;
63,895 cells at their planned thresholds; 119 of 119 stations; buses 93.7% to 99.7% on their pair;
no overflow; pins equal to 1.0; spares 607 with 96 tie cells, every cluster to plan; both
netlists equivalent to the RTL.

Not run: the release bars (``--release``) from a clean checkout.
