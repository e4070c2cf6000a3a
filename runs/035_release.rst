Run 035: release 1.6
====================

Release 1.6 is commit 9d5e319. It adds revision D at 1,125 MHz (``celle_alf_revd``) to the nine configurations of release 1.5. The run took a fresh clone of 9d5e319 beside the locked specification, with an empty build folder, and ran one step after the other, each timed:

============================================================================= ====== ========
Step                                                                          Exit   Time
============================================================================= ====== ========
``make gds``, ``make gds GRADE=1250``                                         0, 0   78.9, 80.8 s
``make eco ECO=1``, ``make eco ECO=1 GRADE=1250``                             0, 0   12.9, 13.2 s
``make gds REV=B``, ``make gds REV=B GRADE=1250``                             0, 0   87.4, 107.5 s
``make eco ECO=2 REV=B``, ``make eco ECO=2 REV=B GRADE=1250``                 0, 0   14.0, 15.5 s
``make gds REV=C``                                                            0      108.0 s
``sha256sum -c runs/release_1.5.sha256``                                      0      0.7 s
``make gds REV=D``                                                            0      104.5 s
``make signoff REV=D SIGNOFF_ARGS=--record``                                  0      903.2 s
``signoff run signoff/celle_alf_revd.toml -D build=build --release``          0      756.4 s
``make equivalence REV=D``                                                    0      12.6 s
``make drc-draws REV=D``                                                      0      1,617.5 s
============================================================================= ====== ========

The nine released configurations
--------------------------------

Every released configuration rebuilt into the final netlist and DEF recorded for release 1.5, so none of their sign-offs was run again:

::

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
    build/revb/eco2/final/celle_alf.v: OK
    build/revb/eco2/final/celle_alf.def: OK
    build/1250/revb/eco2/final/celle_alf.v: OK
    build/1250/revb/eco2/final/celle_alf.def: OK
    build/revc/final/celle_alf.v: OK
    build/revc/final/celle_alf.def: OK

Since release 1.5, the clock tree stage handles a clock gate in front of an SRAM clock pin, which no released configuration has, and the Makefile has grown revision D's parts. The released configurations still rebuilt with the same hashes.

Revision D
----------

Revision D's final netlist and DEF equal the development build of run 034 byte for byte. The whole sign-off with ``--record`` passed and wrote the level's 17 rows into ``runs/signoff.csv``:

::

    figures: bench_samples_per_cycle=1.752 bench_latency_cycles=11 bench_cycles=34975 synth_cells=36225
    die_area_um2=40875 core_area_um2=39113 cell_area_um2=7499 wire_length_um=3.8828e+05 power_mw=71.833
    period_ns=0.889 setup_slack_ns=0.037645 hold_slack_ns=0.016607 latency_spread_cycles=0
    SIGNOFF PASS celle_alf_revd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed in the patched copy after it: fan-out (worst 23 loads, limit 24), SLVT (7.1%, limit 28%), four-state (12 control outputs known at every edge after reset), gate-level latency (11 cycles in RTL and netlist), scan shift (256 bits through each of 17 chains) and the bad inputs (11 passed, 0 failed). Then the spare check passed (40 complete groups, 815 cells, 1.21% of the cell area, largest distance 25.89 um), the compact outline's targets found 0 failures, and the comparison with revision C passed on both final netlists:

::

    compare_revisions: PASS in netlist, 13 runs, 691959 transfers equal cycle by cycle, 42 s

The release run passed with the record compared:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS celle_alf_revd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slack of the whole sign-off, in ps:

============= ========== ========== ==========
Mode, check   SS         TT         FF
============= ========== ========== ==========
func setup    +37.6      +192.5     +237.2
func hold     +43.1      +28.1      +16.6
shift setup   +4,448.5   +4,593.0   +4,675.0
shift hold    +43.1      +28.1      +16.6
============= ========== ========== ==========

TNS is 0 in every mode and corner. The static drop is 1.90% on VDD and 1.88% on VSS, and the power at the workload 71.83 mW against the goal of 75.0 mW, both estimates on the macros' typical views. ``make equivalence REV=D`` proved the final netlist equal to the patched RTL with ``scan_en`` at 0: EQUIVALENT (exit 0), in 12.6 s.

``make drc-draws REV=D`` ran the drc check on four more draws of the final layout's windows, side by side, and every draw passed:

::

    seed 1: PASS  drc          3 of 3 items passed, 1540 s
    seed 2: PASS  drc          3 of 3 items passed, 1615 s
    seed 3: PASS  drc          3 of 3 items passed, 1558 s
    seed 4: PASS  drc          3 of 3 items passed, 1560 s

The hand-off views of the development build (run 034), with the same final netlist and DEF, were read back with ``PIN_ORDER=flow/revc/pin_order.txt PIN_CENTRE=39.792 runs/views_readback/run.sh build/revd`` and passed: 7 runs of the pin order with 319 pins on their sides in order, 321 labels in the GDS and 56 M7 straps in the abstract and the GDS, and port slacks under the view SDC within 1.05 ps of the source constraints' at SS (max) and 0.87 ps at FF (min). As in the released read-back, the view SDC's hold checks at SS are too strict, because every ``-min`` value takes the early arrival at FF.

Hashes
------

``runs/release_1.6.sha256`` holds the sha256 of the final netlists and DEFs of all ten configurations: the eighteen of ``runs/release_1.5.sha256``, unchanged, and revision D's two, for the next release to compare.

CI
--

``.ci/run`` with ``CI=true`` and an empty ``HOME``, in a fresh clone of commit 348af27 (the release's records and README), passed in 691 s, both halves with exit 0. Its first half now holds revision D's landing checks, which gave:

::

    layout targets: 0 failures
    spares: PASS
    compare_revisions: PASS in rtl, 13 runs, 691959 transfers equal cycle by cycle, 23 s
    equivalence of the stitched netlist: EQUIVALENT (exit 0)
    SIGNOFF PARTIAL celle_alf_revd (not signed off): 5 passed

The same run on commit 8c664a4, before the release, took 737 s while the views read-back shared the machine.
