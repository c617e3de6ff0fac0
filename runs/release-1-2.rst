Release run of 1.2
==================

``make signoff`` from a clean checkout of commit 63810b4, with ``build/`` an empty folder, an empty
``HOME`` and eight threads, took 40 minutes. It synthesized the RTL, built the layout to GDS, ran
sign-off with ``--record`` and then every own check. It ended::

    SIGNOFF PASS msr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS, and every own check passed

The routed DEF (MD5 6f0e59599f032e578b1b9e8efc00e332) is byte for byte the one that a clean
checkout of edb7ecc built 25 minutes earlier, and the one from which the station tables of the
bus plan and the layout pictures were written. ``signoff run signoff/msr.toml --release`` on that
build then gave ``SIGNOFF PASS msr: 29 passed`` with ``record 21 of 21``, in 28 minutes. CI (``.ci/run``) passed on a clean clone of 63810b4 in 24 minutes
33 seconds, beside the two release runs, and
on one of f15969b (documents only after 63810b4) in 22 minutes 57 seconds.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1 (release run of e263b70)
     - 1.2
   * - Setup, SS, functional mode
     - +14.8 ps (1.0: +37.1 ps)
     - +44.8 ps
   * - Hold, FF (shift, func), TT, SS
     - +12.5, +12.5, +23.8, +32.1 ps
     - +10.1, +12.8, +16.1, +25.9 ps
   * - Static IR drop, VDD and VSS
     - 1.63%, 1.06%
     - 1.63%, 1.06%
   * - Main clock insertion (SS, TT, FF), own check
     - 307.2, 237.5, 204.8 ps
     - 300.5, 230.9, 195.7 ps
   * - Main clock skew (SS, TT, FF), own check
     - 64.4, 49.1, 44.8 ps
     - 44.3, 34.0, 32.9 ps
   * - Cells synthesized, placed and routed
     - 49,617 (1.0), 59,554
     - 49,379, 60,767
   * - Hold buffers (``make hold_report``)
     - not counted on 1.1
     - 4,117 (input ports 2,499, SRAM inputs 712, scan hops 671)
   * - SLVT share, routed
     - 4.9%
     - 5.3%
   * - Buses on their pair
     - 87.9% to 99.8%
     - 93.2% to 99.7%
   * - Stations in their planned parts
     - 12 of 114 outside
     - 119 of 119
   * - Global routing overflow after the repairs
     - 5,585 gcell edges (layout of 1.0)
     - none
   * - Liberty views against the layout's timing, 31 figures a corner
     - derates and reset bounds missing
     - all pass, within 0.62 ps (SS), 0.60 (TT), 0.48 (FF)
   * - Pins against the table of 1.0 (DEF and abstract)
     - equal
     - equal, 1,359 pins and 1,930 shapes
   * - Mutants (first draw), coverage of lines and branches
     - 30 of 30, 20 of 20; 99.8%, 99.4%
     - 30 of 30, 20 of 20; 99.8%, 99.4%
   * - Power at TT, estimate
     - 127.9 mW (1.0)
     - 128.5 mW, 112.2 mW of it in the macros
   * - Wire length
     - 546,020 um (1.0)
     - 598,443 um

The own checks were ``scan_sim`` (16 chains of 817 flops and a lockup latch, shift through each on
the routed netlist), ``check_clock_tree``, ``check_bus_layers``, ``slvt``, ``xcheck`` (RTL and
synthesized netlist), ``clock_gates``, ``check_views`` (abstract and Liberty at SS, TT and FF),
``hold_report``, ``equivalence`` of the routed netlist with the RTL, ``parity_drop``,
``check_stations``, ``check_pins`` and ``check_global_route``.

What went unchecked: sign-off's DRC ran on 71 of the die's 352 windows; timing and power through
the macros rest on their typical-only views; the second draw of mutants ran outside this run, on
the same RTL and testbench (run record "Mutants and coverage of release 1.2").
