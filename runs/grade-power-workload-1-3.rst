Power workload of the speed grade
=================================

Sign-off's power check runs the workload with the busiest clock at the constraints' period,
within 1%, and no other clock faster than its own period. The drop check takes the power of that
run. The locked testbench of 1.2 gives ``hclk`` a half period of 1.003 times the ``clk`` period
(0.997 in ``test=fabric_reset``), so a run with ``clk`` at 909 ps has ``hclk`` at 1.824 ns, 9%
faster than the 2.0 ns of the functional constraints. The first release run of 1.3 (commit
ead7d13) therefore left ``msr_fast`` open on power and drop, after two workloads:

============================ ============== ============== ===================================
Workload                     ``clk``        ``hclk``       Result
============================ ============== ============== ===================================
bench period 1.0 ns          1.0 ns         2.006 ns       134.1 mW, ``period/clk`` fails
``+period_ns=0.909``         0.909 ns       1.824 ns       141 mW, ``period/hclk`` fails
============================ ============== ============== ===================================

No third period helps, since ``clk`` within 1% of 909 ps puts ``hclk`` at 1.84 ns at most.

Workload mode
-------------

The testbench cannot slow ``hclk``, so we time the layout at the ``hclk`` that it runs. Level
``msr_fast`` has a third mode, ``workload``, which reads the functional constraints with
``MSR_CLK_PERIOD=909`` and ``MSR_HCLK_PERIOD=1818``. Every constraint, budget and uncertainty is
that of ``func``; only ``hclk`` is 1.818 ns, twice the grade's ``clk`` period, and the bound on the
crossings into ``hclk`` follows it. Power and drop are judged in that mode, with the workload
``test=workload +period_ns=0.909``. ``func`` keeps ``hclk`` at 2.0 ns, so the grade's own limits are
timed as before, and the layout is timed in addition at a fabric clock 10% faster than the
specification's.

The power is thus that of ``hclk`` at 1.824 ns, a little above what 500 MHz would give, as only the
AHB-Lite slave and the fabric side of the crossings run on ``hclk``. Nothing in the layout changed:
the flow reads the same constraints with their defaults, and the routed DEF is the one of the
first release run (MD5 2c04dc31b22cac708d91efca6c474b4c).

Results
-------

``signoff run signoff/msr_fast.toml --only constrained,power,ir,slack --record`` on the layout of
the first release run of commit 67cf350 (routed DEF MD5 2c04dc31, the same as before), eight
threads, 45 minutes::

    PASS  slack        66 of 66 items passed, 610 s
    PASS  power        4 of 4 items passed, 938 s
    PASS  ir           2 of 2 items passed, 1164 s
    figures: power_mw=140.99 period_ns=0.909 setup_slack_ns=0.023077 hold_slack_ns=0.00853 timed_endpoints=83912

The power check's items::

    period/clk   the workload test=workload +period_ns=0.909 runs clk at 0.91 ns, and the mode workload signs it off at 0.909 ns
    period/hclk  the workload test=workload +period_ns=0.909 runs hclk at 1.824 ns, and the mode workload signs it off at 1.818 ns
    drop/VDD     1.7866 % (at most 2), 12.5 mV at u_parent_rx.u_buffer.u_ram (6.34, 67.92)
    drop/VSS     1.1603 % (at most 2), 8.12 mV at u_parent_rx.u_buffer.u_ram (6.34, 67.92)

=============================== ============ ============ ============
Workload mode                   SS           TT           FF
=============================== ============ ============ ============
Setup                           +23.1 ps     +121.7 ps    +174.7 ps
Hold                            +17.1 ps     +12.4 ps     +8.5 ps
Removal, ``hresetn``            +58.3 ps     +32.6 ps     +18.7 ps
Recovery, ``hresetn``           +572.0 ps    +631.2 ps    +664.5 ps
=============================== ============ ============ ============

The worst setup and hold ends are those of ``func`` (``u_lane[0].result_mask[14]`` to
``u_egress[14].filled[4]``; a scan hop in lane 0's ingress at FF), so the faster ``hclk`` moves no
worst path. The mode adds its endpoints to the timed count (55,940 to 83,912) and its bounds to
the exception figures, so the record of ``msr_fast`` in ``runs/signoff.csv`` was written again by
sign-off's ``--record`` from this layout (constrained, power, ir, slack, then exceptions, which
gave ``exceptions=19 excepted_endpoints=46504 max_delays_ns=17.727`` in 30 minutes).

The power of 141.0 mW compares with 128.5 mW at 1.0 GHz and 134.1 mW for the workload at 1.0 ns
on this layout. The drop peaks at the same parent buffer as at 1.0 GHz (1.63% and 1.06%).

Not run here: the rest of sign-off, which the release run of 1.3 repeats on the whole.
