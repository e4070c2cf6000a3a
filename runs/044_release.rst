Run 044: release 1.8
====================

Release 1.8 is commit 5630a38. It adds revision E at 1,250 MHz (``celle_alf_1250_reve``) to the eleven configurations of release 1.7, and hand-off timing views that agree with the block. The run took a fresh clone beside the locked specification, with an empty build folder. The clone was made at commit 2d282e1, whose flow, constraints and sources for every stage up to the final layout are those of 5630a38, and rebuilt the twelve configurations there; it was then moved to 5630a38, where every make of the twelve found its stages current (16.3 s), and the sign-offs ran on that commit. Between the two commits only the Makefile's view rules, the view scripts, the read-back and the integration notes changed, none of them an input of a layout stage; the patched copies of the revisions were made again with the new Makefile, and their RTL did not change, so no synthesis ran again.

============================================================================= ====== ===============
Step                                                                          Exit   Time
============================================================================= ====== ===============
``make gds``, ``make gds GRADE=1250``                                         0, 0   97.6, 93.9 s
``make eco ECO=1``, ``make eco ECO=1 GRADE=1250``                             0, 0   14.7, 15.9 s
``make gds REV=B``, ``make gds REV=B GRADE=1250``                             0, 0   96.9, 128.9 s
``make eco ECO=2 REV=B``, ``make eco ECO=2 REV=B GRADE=1250``                 0, 0   14.4, 16.1 s
``make gds REV=C``, ``make gds REV=D``, ``make gds REV=E``                    0      119.8, 120.2,
                                                                                     513.0 s
``sha256sum -c runs/release_1.7.sha256``                                      0      0.9 s
``make gds REV=E GRADE=1250``                                                 0      262.9 s
the same thirteen makes on commit 5630a38                                     0      16.3 s
``make signoff REV=E GRADE=1250 SIGNOFF_ARGS="--record -j 4"``                0      3,222.8 s
``signoff run ... celle_alf_1250_reve.toml --release``                        0      2,387.4 s
``make equivalence REV=E GRADE=1250``                                         0      13.4 s
``make drc-draws REV=E GRADE=1250``                                           0      4,193 s
read-back of revision E at 1,250 MHz                                          0      503.0 s
============================================================================= ====== ===============

The whole sign-offs ran up to seven side by side, with ``-j 4`` each, so every time above is longer than on a machine of its own. Two steps of the first schedule overlapped for about 45 s when it was rearranged: a second ``make signoff REV=C`` built revision C's views beside the kept one and was stopped, and ``make equivalence REV=E GRADE=1250`` ran twice (13.4 and 19.9 s, both EQUIVALENT).

The eleven released configurations
----------------------------------

Every released configuration rebuilt into the final netlist and DEF recorded for release 1.7: ``sha256sum -c runs/release_1.7.sha256`` gave OK for all 22 files. Since release 1.7 the detail route and ECO stages read the settings file, which the released settings leave without route fault rounds, and the shift constraints changed (run 041). No layout stage reads the shift constraints, so the layouts did not change, but every one of the eleven configurations has new constraints, and its whole sign-off ran again with ``--record``. The timed and excepted endpoints of the shift mode changed by the gates' test enables (run 041), and every other figure equals its row of release 1.7:

============================ =============== ====================== =============== ==================
Configuration                Whole sign-off  Setup SS, hold FF (ps) Timed endpoints Excepted endpoints
============================ =============== ====================== =============== ==================
``celle_alf``                PASS, 28 passed +39.5, +15.7           48094 to 48342  700 to 720
``celle_alf_1250``           PASS, 28 passed +19.3, +15.1           48094 to 48342  700 to 720
``celle_alf_eco1``           PASS, 29 passed +39.5, +15.7           48126 to 48374  716 to 736
``celle_alf_1250_eco1``      PASS, 29 passed +19.4, +14.0           48126 to 48374  716 to 736
``celle_alf_revb``           PASS, 29 passed +24.4, +16.4           48270 to 48518  716 to 736
``celle_alf_1250_revb``      PASS, 29 passed +24.0, +15.1           48274 to 48522  716 to 736
``celle_alf_revb_eco2``      PASS, 29 passed +24.5, +16.4           48282 to 48530  724 to 744
``celle_alf_1250_revb_eco2`` PASS, 29 passed +23.9, +15.1           48286 to 48534  724 to 744
``celle_alf_revc``           PASS, 28 passed +20.3, +16.7           48268 to 48516  724 to 744
``celle_alf_revd``           PASS, 28 passed +37.6, +16.6           48276 to 48532  724 to 746
``celle_alf_reve``           PASS, 28 passed +42.1, +9.8            48276 to 48532  724 to 746
============================ =============== ====================== =============== ==================

Each whole sign-off was ``make signoff`` of the configuration with ``SIGNOFF_ARGS="--record -j 4"``, and every own check passed after it in the configuration's copy. Revision B at 1,250 MHz was stopped by the kernel for lack of memory in its first attempt (exit 137), with six runs side by side, and passed when run again with fewer beside it.

Revision E at 1,250 MHz
-----------------------

The grade's final netlist and DEF equal those of run 043 (``sha256sum -c`` of run 043's hashes: OK for both). The whole sign-off with ``--record`` passed and wrote the level's 17 rows into ``runs/signoff.csv``:

::

    figures: bench_samples_per_cycle=1.752 bench_latency_cycles=11 bench_cycles=35547 synth_cells=37066
    die_area_um2=40875 core_area_um2=39113 cell_area_um2=7463.2 wire_length_um=3.7963e+05 power_mw=76.458
    period_ns=0.8 setup_slack_ns=0.026923 hold_slack_ns=0.008049 timed_endpoints=48536 exceptions=16
    excepted_endpoints=746 max_delays_ns=14.8 latency_spread_cycles=0
    SIGNOFF PASS celle_alf_1250_reve: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed in the patched copy after it: fan-out (worst 23 loads), SLVT (22.4%), four-state (12 control outputs known at every edge after reset), gate-level latency (11 cycles in RTL and netlist), scan shift (256 bits through each of 17 chains) and the bad inputs (13 passed, 0 failed). The spare check passed (42 complete groups, 851 cells, 1.26% of the cell area, largest distance 27.46 um), the compact outline's targets found 0 failures, and the comparison with revision C passed on both final netlists:

::

    compare_revisions: PASS in netlist, 13 runs, 692157 transfers equal cycle by cycle, 55 s

The release run passed with the record compared:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS celle_alf_1250_reve: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slack of the whole sign-off, in ps:

============= ========== ========== ==========
Mode, check   SS         TT         FF
============= ========== ========== ==========
func setup    +26.9      +113.4     +158.7
func hold     +19.9      +12.1      +8.0
shift setup   +3,549.8   +4,000.1   +4,256.5
shift hold    +19.9      +12.1      +8.0
============= ========== ========== ==========

TNS is 0 in every mode and corner. The register clock skew is 26.6 ps, the port register skew 11.8 ps, the clock insertion at SS 285.6 ps and the clock pin slew at TT 34.3 ps. The static drop is 2.25% on VDD and 2.20% on VSS, and the power at the workload 76.46 mW against the goal of 78.9 mW, both estimates on the macros' typical views. ``make equivalence REV=E GRADE=1250`` proved the final netlist equal to the patched RTL with ``scan_en`` at 0: EQUIVALENT (exit 0).

``make drc-draws REV=E GRADE=1250`` ran the drc check on four more draws of the final layout's windows, side by side, and every draw passed:

::

    seed 1: PASS  drc          3 of 3 items passed, 4100 s
    seed 2: PASS  drc          3 of 3 items passed, 4190 s
    seed 3: PASS  drc          3 of 3 items passed, 4039 s
    seed 4: PASS  drc          3 of 3 items passed, 4097 s

Views read back
---------------

``PIN_ORDER=flow/revc/pin_order.txt PIN_CENTRE=39.792 SDC_FUNC=constraints/celle_alf_1250_func.sdc runs/views_readback/run.sh build/1250/reve`` passed. The view SDCs read every port check of the block's netlist within 1.24 ps of its source constraints, in both modes and at all three corners (the largest on the ``rst_n`` bound at TT, stricter), and the crossings equal the source's: at SS 641.6 ps from ``clk`` to ``pclk`` and 512.7 ps from ``pclk`` to ``clk``. The timing views in a top read no port more than 0.10 ps looser than the block. They read the west inputs up to 14.6 ps stricter at hold (``in0_data[3]`` at SS) and ``scan_en`` in shift up to 244 ps stricter, because a timing view checks every scan flop's select, which the block holds at 1 (run 041). The pin order, the 321 labels of the GDS and its 56 M7 straps agree with the abstract.

The views of revision E at 1,125 MHz were read back the same way (``PIN_ORDER=flow/revc/pin_order.txt PIN_CENTRE=39.792 runs/views_readback/run.sh build/reve``) and passed: every view SDC check within the tolerance or stricter, the timing views at most 0.04 ps looser than the block, the west inputs up to 24.2 ps and ``scan_en`` in shift up to 280 ps stricter.

Hashes
------

``runs/release_1.8.sha256`` holds the sha256 of the final netlists and DEFs of all twelve configurations: the 22 of ``runs/release_1.7.sha256``, unchanged, and the two of revision E at 1,250 MHz, for the next release to compare.
