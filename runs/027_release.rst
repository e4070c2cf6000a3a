Run 027: release 1.4
====================

The release commit is 9fd5efa. It holds the six configurations of release 1.3 unchanged and ECO 2 on revision B of both grades, ``celle_alf_revb_eco2`` and ``celle_alf_1250_revb_eco2`` (run 026). In a fresh clone of it, beside the locked specification, with an empty build folder, one step after the other:

========================== ============================================================== =========== =========================================
Step                       Command                                                        Time        Result
========================== ============================================================== =========== =========================================
build 1,125 MHz            ``make gds``                                                   62 s        done
build 1,250 MHz            ``make gds GRADE=1250``                                        64 s        done
ECO 1, 1,125 MHz           ``make eco ECO=1``                                             10 s        done
ECO 1, 1,250 MHz           ``make eco ECO=1 GRADE=1250``                                  11 s        done
revision B, 1,125 MHz      ``make gds REV=B``                                             67 s        done
revision B, 1,250 MHz      ``make gds REV=B GRADE=1250``                                  77 s        done
hashes of release 1.3      ``sha256sum -c runs/release_1.3.sha256``                       0 s         12 of 12 OK
ECO 2, 1,125 MHz           ``make eco ECO=2 REV=B``                                       9.4 s       done, start hashes OK
ECO 2, 1,250 MHz           ``make eco ECO=2 REV=B GRADE=1250``                            10.2 s      done, start hashes OK
sign-off, ECO 2, 1,125     ``make signoff ECO=2 REV=B SIGNOFF_ARGS=--record``             842 s       SIGNOFF PASS, 29 passed; own checks pass
sign-off, ECO 2, 1,250     ``make signoff ECO=2 REV=B GRADE=1250 SIGNOFF_ARGS=--record``   712 s       SIGNOFF PASS, 29 passed; own checks pass
release run, ECO 2, 1,125  ``signoff run signoff/celle_alf_revb_eco2.toml -D build=build   635 s       SIGNOFF PASS, 30 passed
                           --release``
release run, ECO 2, 1,250  ``signoff run signoff/celle_alf_1250_revb_eco2.toml -D         750 s       SIGNOFF PASS, 30 passed
                           build=build/1250 --release``
equivalence, ECO 2         ``make equivalence ECO=2 REV=B`` and ``GRADE=1250``            76 s, 75 s  INCONCLUSIVE (exit 2), both
drc draws, ECO 2, 1,125    ``make drc-draws ECO=2 REV=B``                                 1,395 s     seeds 1 to 4 PASS
drc draws, ECO 2, 1,250    ``make drc-draws ECO=2 REV=B GRADE=1250``                      1,385 s     seeds 1 to 4 PASS
========================== ============================================================== =========== =========================================

Released configurations
-----------------------

The six configurations of release 1.3 rebuilt into final netlists and DEFs with the hashes that run 024 recorded::

    build/final/celle_alf.v: OK
    build/final/celle_alf.def: OK
    build/1250/final/celle_alf.v: OK
    build/1250/final/celle_alf.def: OK
    build/eco1/final/celle_alf.v: OK
    build/eco1/final/celle_alf.def: OK
    build/1250/eco1/final/celle_alf.v: OK
    build/1250/eco1/final/celle_alf.def: OK
    build/revb/final/celle_alf.v: OK
    build/revb/final/celle_alf.def: OK
    build/1250/revb/final/celle_alf.v: OK
    build/1250/revb/final/celle_alf.def: OK

None differs, so their sign-off was not run again, and their rows of ``runs/signoff.csv`` stand. ``make eco ECO=2 REV=B`` compared revision B's layout with the same hashes again before the stage ran.

ECO 2
-----

Both whole sign-offs passed, with antenna, rebuilt, levels and faults not applicable, and record writing the new levels' rows to ``runs/signoff.csv`` (17 figures each). Frozen kept ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``, and the goals held 0 cells added, removed, resized and moved, 90 and 87 nets rerouted (bound 150) and the latency of 11 cycles. The own checks in ECO 2's copy passed on both final layouts::

    fanout: PASS, worst 23 loads, limit 24
    slvt: PASS, SLVT share 6.8%, limit 28%              (7.5% at 1,250 MHz)
    four_state: PASS, 12 control outputs known at every edge after reset
    gate_latency: PASS, latency 11 cycles in RTL and netlist
    scan_shift: PASS, 256 bits through each of 17 chains
    9 passed, 0 failed                                  (bad inputs)
    spares: PASS
    spares: inventory done, 943 unused and 37 used spares in 56 groups   (962 and 35 in 57)

The release runs passed with record compared (19 of 19 items), and nothing open. ECO 2's final netlists and DEFs are byte-identical to the development builds of run 026. ``runs/release_1.4.sha256`` holds their hashes with the twelve of release 1.3, for the next release to compare with.

Worst sign-off slack in ps (shift hold equals functional hold at each corner):

=============== ============ ============ ============ ============ ============ ============
Configuration   setup SS     setup TT     setup FF     hold SS      hold TT      hold FF
=============== ============ ============ ============ ============ ============ ============
ECO 2, func     +24.5        +172.7       +220.3       +37.7        +23.1        +16.4
ECO 2, shift    +4,564.0     +4,664.4     +4,722.4     +37.7        +23.1        +16.4
ECO 2 1250 func +23.9        +111.9       +155.9       +33.4        +20.5        +15.1
ECO 2 1250 sh.  +4,553.8     +4,656.7     +4,717.0     +33.4        +20.5        +15.1
=============== ============ ============ ============ ============ ============ ============

TNS is 0 everywhere. The drc check passed the default draw in each sign-off and four more draws of each layout::

    seed 1: PASS  drc          3 of 3 items passed, 1337 s      (1,250 MHz: 1353 s)
    seed 2: PASS  drc          3 of 3 items passed, 1331 s      (1324 s)
    seed 3: PASS  drc          3 of 3 items passed, 1341 s      (1341 s)
    seed 4: PASS  drc          3 of 3 items passed, 1393 s      (1383 s)

Each draw sees 107 of the die's 532 windows. LVS passed in each sign-off, by tracing the metal to the cells' pins.

The project's own equivalence proof did not decide on either ECO 2 netlist::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

It stays a listed miss (run 026 gives the settings tried); sign-off's equiv and rtl checks passed in both whole sign-offs.

CI (``.ci/run`` with ``CI=true`` and an empty ``HOME``, in a fresh clone of 9fd5efa beside the locked specification) passed in 779 s while the release run shared the machine: model tests, unit benches, the bench of both 1.1 grades, the flow through scan stitching with equivalence and early sign-off in both grades, revision B's bench, flow, spare check, equivalence and early sign-off in both grades, and ECO 2's bench in both grades, with mutants (96.7%, control 100%) and coverage on its copy at 1,125 MHz.
