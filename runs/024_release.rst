Run 024: release 1.3
====================

The release commit is 4af01d1. It holds the four configurations of release 1.2 unchanged, ``celle_alf``, ``celle_alf_1250``, ``celle_alf_eco1`` and ``celle_alf_1250_eco1``, and revision B of both grades, ``celle_alf_revb`` and ``celle_alf_1250_revb`` (run 023). In a fresh clone of it, beside the locked specification, with an empty build folder, one step after the other:

========================== ======================================================== =========== =======================================================
Step                       Command                                                  Time        Result
========================== ======================================================== =========== =======================================================
build 1,125 MHz            ``make gds``                                             72 s        done
build 1,250 MHz            ``make gds GRADE=1250``                                  81 s        done
ECO 1, 1,125 MHz           ``make eco ECO=1``                                       16 s        done
ECO 1, 1,250 MHz           ``make eco ECO=1 GRADE=1250``                            15 s        done
hashes of release 1.2      ``sha256sum -c runs/release_1.2.sha256``                 0 s         8 of 8 OK
sign-off, B, 1,125 MHz     ``make signoff REV=B SIGNOFF_ARGS=--record``             1,059 s     SIGNOFF PASS, 29 passed; own checks pass
sign-off, B, 1,250 MHz     ``make signoff REV=B GRADE=1250 SIGNOFF_ARGS=--record``  902 s       SIGNOFF PASS, 29 passed; own checks pass
release run, B, 1,125 MHz  ``signoff run signoff/celle_alf_revb.toml -D build=build  669 s       SIGNOFF PASS, 30 passed
                           --release``
release run, B, 1,250 MHz  ``signoff run signoff/celle_alf_1250_revb.toml -D         635 s       SIGNOFF PASS, 30 passed
                           build=build/1250 --release``
equivalence, B             ``make equivalence REV=B`` and ``GRADE=1250``            9 s, 8 s    EQUIVALENT, both
drc draws, B, 1,125 MHz    ``make drc-draws REV=B``                                 1,429 s     seeds 1 to 4 PASS
drc draws, B, 1,250 MHz    ``make drc-draws REV=B GRADE=1250``                      1,380 s     seeds 1 to 4 PASS
========================== ======================================================== =========== =======================================================

Released configurations
-----------------------

The four configurations of release 1.2 rebuilt into final netlists and DEFs with the hashes that run 022 recorded::

    build/final/celle_alf.v: OK
    build/final/celle_alf.def: OK
    build/1250/final/celle_alf.v: OK
    build/1250/final/celle_alf.def: OK
    build/eco1/final/celle_alf.v: OK
    build/eco1/final/celle_alf.def: OK
    build/1250/eco1/final/celle_alf.v: OK
    build/1250/eco1/final/celle_alf.def: OK

None differs, so their sign-off was not run again, and their rows of ``runs/signoff.csv`` stand. ``make signoff REV=B`` rebuilt each grade's 1.1 layout as its frozen start and checked it against the same hashes before signing off.

Revision B
----------

Both whole sign-offs passed, with antenna, rebuilt, levels and faults not applicable, and record writing the new levels' rows to ``runs/signoff.csv`` (17 figures each). The own checks in the patched copy passed on both final layouts::

    fanout: PASS, worst 23 loads, limit 24
    slvt: PASS, SLVT share 6.8%, limit 28%              (7.5% at 1,250 MHz)
    four_state: PASS, 12 control outputs known at every edge after reset
    gate_latency: PASS, latency 11 cycles in RTL and netlist
    scan_shift: PASS, 256 bits through each of 17 chains
    7 passed, 0 failed                                  (bad inputs)
    spares: PASS

The release runs passed with record compared (19 of 19 items), and nothing open. Revision B's final netlists and DEFs are byte-identical to the development builds of run 023, so every figure of run 023 holds for the release. Their hashes, with those of the four older configurations, are in ``runs/release_1.3.sha256``, which the next release compares with.

Worst sign-off slack in ps (shift hold equals functional hold at each corner):

============= ============ ============ ============ ============ ============ ============
Configuration setup SS     setup TT     setup FF     hold SS      hold TT      hold FF
============= ============ ============ ============ ============ ============ ============
B, func       +24.4        +174.4       +221.0       +37.7        +23.0        +16.4
B, shift      +4,563.8     +4,664.3     +4,722.6     +37.7        +23.0        +16.4
B 1250, func  +24.0        +112.5       +156.5       +33.3        +21.5        +15.1
B 1250, shift +4,554.0     +4,655.6     +4,716.9     +33.3        +21.5        +15.1
============= ============ ============ ============ ============ ============ ============

TNS is 0 everywhere. The drc check passed the default draw in each sign-off and four more draws of each layout::

    seed 1: PASS  drc          3 of 3 items passed, 1382 s      (1,250 MHz: 1341 s)
    seed 2: PASS  drc          3 of 3 items passed, 1375 s      (1310 s)
    seed 3: PASS  drc          3 of 3 items passed, 1384 s      (1335 s)
    seed 4: PASS  drc          3 of 3 items passed, 1427 s      (1378 s)

Each draw sees 107 of the die's 532 windows, so the deck has still not seen the whole die. LVS passed in each sign-off, by tracing the metal to the cells' pins, since the kit has no LVS deck. The largest step took 10.1 GB of memory, so two sign-offs could have run side by side, but the release kept to one step at a time.

CI (``.ci/run`` with ``CI=true`` and an empty ``HOME``, in a fresh clone of 186974d, whose code the release commit keeps) passed in 12 minutes 32 seconds: model tests, unit benches, the bench of both 1.1 grades, the flow through scan stitching with equivalence (EQUIVALENT) and early sign-off in both grades, and for revision B in both grades the bench (with mutants and coverage at 1,125 MHz), the flow through the spare stage and stitching, the spare check (PASS), equivalence (EQUIVALENT) and early sign-off. That clone had no locked specification beside it, so its lock check was not applicable. The same run on 76fbc87, the last commit with a change to make (the one-time trial's target), beside the locked specification, passed in 11 minutes 43 seconds with the lock compared.
