Run 021: release 1.2
====================

The release commit is 94ebc5b. It holds the two configurations of release 1.1, ``celle_alf`` (1,125 MHz) and ``celle_alf_1250`` (1,250 MHz), unchanged, and ECO 1 on each of them, ``celle_alf_eco1`` and ``celle_alf_1250_eco1`` (run 020). In a fresh clone of it with an empty build folder, one step after the other:

=============================================================== ======== ============================================
Step                                                            Time     Outcome
=============================================================== ======== ============================================
``make gds views``                                              100.1 s  built from the RTL
``make gds views GRADE=1250``                                   94.8 s   built from the RTL
``make signoff SIGNOFF_ARGS=--record``                          754 s    SIGNOFF PASS, 28 passed; own checks 6 of 6
``make signoff GRADE=1250 SIGNOFF_ARGS=--record``               714 s    SIGNOFF PASS, 28 passed; own checks 6 of 6
``make eco ECO=1``                                              11.1 s   62 cells added
``make eco ECO=1 GRADE=1250``                                   11.1 s   62 cells added
``make signoff ECO=1 SIGNOFF_ARGS=--record``                    766 s    SIGNOFF PASS, 29 passed; own checks 6 of 6
``make signoff ECO=1 GRADE=1250 SIGNOFF_ARGS=--record``         885 s    SIGNOFF PASS, 29 passed; own checks 6 of 6
``signoff run signoff/celle_alf_eco1.toml --release``           694 s    SIGNOFF PASS, 30 passed
``signoff run signoff/celle_alf_1250_eco1.toml --release``      686 s    SIGNOFF PASS, 30 passed
``make drc-draws ECO=1``                                        1,580 s  PASS in each of seeds 1 to 4
``make drc-draws ECO=1 GRADE=1250``                             1,657 s  PASS in each of seeds 1 to 4
=============================================================== ======== ============================================

The --record runs left the rows of the 1.1 configurations in ``runs/signoff.csv`` unchanged and added those of the two ECO configurations. The final DEF of each 1.1 configuration and of each ECO is byte-identical to the development builds of run 020. Each own check ran on its configuration's final netlist and DEF, the ECO's in the patched copy, and each of the six also failed on its bad input.

The ECO's report at 1,125 MHz::

    PASS  bench        16 of 16 items passed, 108 s
    PASS  frozen       5 of 5 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  rtl          6 of 6 items passed, 214 s
    PASS  mutants      2 of 2 items passed, 555 s
            note: survivor 30 (all): .../eco1/tree/rtl/coef_loader.sv:339: u_picture0.u_loader.write_request stuck at 1 ...
    PASS  ir           2 of 2 items passed, 657 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: bench_samples_per_cycle=1.752 bench_latency_cycles=11 bench_cycles=34975 synth_cells=35903 die_area_um2=51970 core_area_um2=49980 cell_area_um2=7688.6 wire_length_um=5.2797e+05 power_mw=95.482 period_ns=0.889 setup_slack_ns=0.039544 hold_slack_ns=0.015707 timed_endpoints=48126 exceptions=16
    SIGNOFF PASS celle_alf_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The release run of it::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS celle_alf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of the ECO at 1,125 MHz, alike at 1,250 MHz but for the SLVT share (9.0%)::

    fanout: PASS, worst 23 loads, limit 24
    slvt: PASS, SLVT share 7.7%, limit 28%
    four_state: PASS, 12 control outputs known at every edge after reset
    gate_latency: PASS, latency 11 cycles in RTL and netlist
    scan_chains: PASS, 17 chains hold all 10859 scan flops
    scan_shift: PASS, 256 bits through each of 17 chains
    6 passed, 0 failed

Slack
-----

Worst sign-off slack in ps, at each corner and in each mode. Hold in the ``shift`` mode equals hold in ``func`` in every configuration.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14

   * - Figure
     - ``celle_alf``
     - ``celle_alf_1250``
     - ``celle_alf_eco1``
     - ``celle_alf_1250_eco1``
   * - setup, func, SS
     - +39.5
     - +19.3
     - +39.5
     - +19.4
   * - setup, func, TT
     - +180.2
     - +113.2
     - +178.7
     - +113.5
   * - setup, func, FF
     - +230.6
     - +160.6
     - +230.4
     - +159.4
   * - hold, func, SS
     - +43.2
     - +33.9
     - +43.2
     - +33.6
   * - hold, func, TT
     - +25.2
     - +18.9
     - +25.2
     - +18.9
   * - hold, func, FF
     - +15.7
     - +15.1
     - +15.7
     - +14.0
   * - setup, shift, SS
     - +4,562.9
     - +4,572.8
     - +4,562.6
     - +4,573.1
   * - setup, shift, TT
     - +4,665.9
     - +4,668.7
     - +4,665.8
     - +4,668.8
   * - setup, shift, FF
     - +4,717.3
     - +4,721.6
     - +4,717.6
     - +4,722.8
   * - placed cells
     - 46,950
     - 47,878
     - 47,012
     - 47,940
   * - synthesized cells
     - 36,024
     - 37,165
     - 35,903
     - 37,182
   * - cell area, um2
     - 7,681.1
     - 7,725.8
     - 7,688.6
     - 7,733.3
   * - power, mW (estimate)
     - 95.5
     - 101.2
     - 95.5
     - 101.2

CI
--

``.ci/run`` with ``CI=true`` and an empty ``HOME``, in a fresh clone of 585b12c (the release commit with the ECO's sign-off rows), passed in 10 minutes 46 seconds, beside the 1,125 MHz drc draws: model tests, unit benches, lock, design, bench, coverage and mutants of the 1.1 RTL, the flow through scan stitching with equivalence (EQUIVALENT) and early sign-off in both grades, and the ECO's bench on the patched copy in both grades (16 of 16 each).

Not run
-------

The release runs of the two 1.1 configurations were not repeated: their --record sign-offs passed on the same layouts as run 019. The project's own equivalence proof of the ECO netlists did not decide (run 020) and is listed as open.
