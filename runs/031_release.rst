Run 031: release 1.5
====================

Release 1.5 is commit db768ff. It adds revision C at 1,125 MHz (``celle_alf_revc``) to the eight configurations of release 1.4. The run took a fresh clone of db768ff beside the locked specification, with an empty build folder, and ran one step after the other with ``/usr/bin/time``:

============================================================================= ====== ========
Step                                                                          Exit   Time
============================================================================= ====== ========
``make gds``                                                                  0      77.6 s
``make gds GRADE=1250``                                                       0      86.5 s
``make eco ECO=1``, ``make eco ECO=1 GRADE=1250``                             0, 0   12.3, 12.6 s
``make gds REV=B``, ``make gds REV=B GRADE=1250``                             0, 0   89.2, 110.1 s
``make eco ECO=2 REV=B``, ``make eco ECO=2 REV=B GRADE=1250``                 0, 0   13.7, 14.8 s
``sha256sum -c runs/release_1.4.sha256``                                      0      0.5 s
``make gds REV=C``                                                            0      91.2 s
``make signoff REV=C SIGNOFF_ARGS=--record``                                  0      874.2 s
``signoff run signoff/celle_alf_revc.toml -D build=build --release``          0      639.7 s
``make equivalence REV=C``                                                    0      12.9 s
``make drc-draws REV=C``                                                      0      1,416.9 s
============================================================================= ====== ========

The eight released configurations
---------------------------------

Every released configuration rebuilt into the final netlist and DEF recorded for release 1.4, so none of their sign-offs was run again:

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

Since release 1.4, the spare stage and plan take their hot-spot file and two settings from make for revision C, with revision B's values as the defaults, and the Makefile, the layout targets check and the bad-input script have grown revision C's parts. Revision B and ECO 2 still rebuilt with the same hashes.

Revision C
----------

Revision C's final netlist and DEF equal the development build of run 029 byte for byte. The whole sign-off with ``--record`` passed and wrote the level's 17 rows into ``runs/signoff.csv``:

::

    figures: bench_samples_per_cycle=1.752 bench_latency_cycles=11 bench_cycles=34975 synth_cells=36132
    die_area_um2=40875 core_area_um2=39113 cell_area_um2=7498.7 wire_length_um=3.8519e+05 power_mw=93.968
    period_ns=0.889 setup_slack_ns=0.020337 hold_slack_ns=0.016693 latency_spread_cycles=0
    SIGNOFF PASS celle_alf_revc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed in the patched copy after it: fan-out (worst 23 loads, limit 24), SLVT (7.9%, limit 28%), four-state (12 control outputs known at every edge after reset), gate-level latency (11 cycles in RTL and netlist), scan shift (256 bits through each of 17 chains) and the bad inputs (10 passed, 0 failed), and then the spare check (PASS) and the compact outline's targets on the final layout (0 failures). The release run passed with the record compared:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS celle_alf_revc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slack of the whole sign-off, in ps:

============= ========== ========== ==========
Mode, check   SS         TT         FF
============= ========== ========== ==========
func setup    +20.3      +151.4     +204.8
func hold     +37.6      +28.5      +16.7
shift setup   +4,550.2   +4,653.1   +4,711.0
shift hold    +37.6      +28.5      +16.7
============= ========== ========== ==========

TNS is 0 in every mode and corner. The static drop is 1.99% on VDD and 1.95% on VSS, and the power at the workload 94.0 mW, both estimates on the macros' typical views. ``make equivalence REV=C`` proved the final netlist equal to the patched RTL with ``scan_en`` at 0: EQUIVALENT (exit 0), in 12.9 s.

``make drc-draws REV=C`` ran the drc check on four more draws of the final layout's windows, side by side, and every draw passed:

::

    seed 1: PASS  drc          3 of 3 items passed, 1344 s
    seed 2: PASS  drc          3 of 3 items passed, 1415 s
    seed 3: PASS  drc          3 of 3 items passed, 1363 s
    seed 4: PASS  drc          3 of 3 items passed, 1372 s

Each draw, like the one in the whole sign-off, covers a share of the die's windows, so the deck has still not seen the whole die.

CI
--

``.ci/run`` with ``CI=true`` and an empty ``HOME``, in a fresh clone of db768ff beside the locked specification, passed (exit 0) in 1,260 s while this run shared the machine. Revision C's landing checks in it proved the stitched netlist equivalent and passed the early sign-off. Run alone on commit db5a209, which adds the records of this run and the shared keep-out part of the layout targets check, it passed in 965 s.

The landing CI of commit 7db1aef (the records of this run) failed after 650 s: sign-off's bench, coverage and mutants on ECO 2's copy stopped while compiling the bench's precompiled header (``Vbench__pch.h.fast.gch``, make exit 2). That CI ran on this machine's disk while its build folders left 2.5 GB free; the compile log was not kept, so a full disk is the likely cause, not a seen one. With the old build folders removed (52 GB free), ``.ci/run`` in a fresh clone of commit b42c9c6 passed in 1,162 s, close to the 20 minutes allowed. CI now prints the free space when it fails (b42c9c6) and runs its landing checks in two halves side by side (c8c4a6f): in a fresh clone of c8c4a6f, with an empty ``HOME``, it passed in 570 s, with at most 9.6 GB of memory in use. All five equivalence proofs were EQUIVALENT, the spare check passed three times, the layout targets check found 0 failures four times, and every early sign-off and bench ended SIGNOFF PARTIAL with nothing failed.

Hashes
------

``runs/release_1.5.sha256`` holds the hashes of the final netlists and DEFs of all nine configurations, the sixteen of release 1.4 and revision C's two, for the next release to compare its rebuild with.
