Run 048: release 1.9
====================

Release 1.9 is commit 09087c1. It adds revision F (``celle_alf_revf``) to the twelve configurations of release 1.8. The run took a fresh clone of that commit beside the locked specification, with an empty build folder, and ran each step once, in three lanes: revision F's build first, then the rebuild of the twelve released configurations beside revision F's whole sign-off, and revision F's measurements once that sign-off had ended (``/var/cache`` script, not kept).

============================================================================= ====== ===============
Step                                                                          Exit   Time
============================================================================= ====== ===============
``make gds REV=F``                                                            0      131.7 s
``make gds``, ``make gds GRADE=1250``                                         0, 0   92.9, 91.3 s
``make eco ECO=1``, ``make eco ECO=1 GRADE=1250``                             0, 0   17.1, 14.1 s
``make gds REV=B``, ``make gds REV=B GRADE=1250``                             0, 0   103.7, 125.7 s
``make eco ECO=2 REV=B``, ``make eco ECO=2 REV=B GRADE=1250``                 0, 0   15.8, 15.5 s
``make gds REV=C``, ``make gds REV=D``, ``make gds REV=E``                    0      114.3, 108.5,
                                                                                     455.9 s
``make gds REV=E GRADE=1250``                                                 0      262.4 s
``sha256sum -c runs/release_1.8.sha256``                                      0      0.8 s
``make signoff REV=F SIGNOFF_ARGS="--record -j 4"``                           0      2,877.7 s
``signoff run signoff/celle_alf_revf.toml ... --release``                     0      2,320.5 s
``make equivalence REV=F``                                                    0      12.4 s
``make hold-buffers``, ``macro-clocks``, ``power-table`` with ``REV=F``       0      3.1, 8.9, 2.7 s
``make clock-slews REV=F``                                                    2      2.8 s
``make stream-power REV=F``                                                   0      601.9 s
``make picture REV=F``                                                        0      3.4 s
``make drc-draws REV=F``                                                      0      1,820.0 s
read-back of revision F's views                                               0      436.2 s
``make check-pins REV=F``                                                     0      1.5 s
============================================================================= ====== ===============

The twelve released configurations
----------------------------------

Every released configuration rebuilt into the final netlist and DEF recorded for release 1.8: ``sha256sum -c runs/release_1.8.sha256`` gave OK for all 24 files. Since release 1.8 the layout scripts read the macro set from ``SRAM_MACROS``, revision C's floorplan and pin scripts take a least width and north run centres where a revision gives them, the spare plan has a fallback where channels leave no room and reaches the sides that ``SPARE_EDGES`` names, and the route fault rounds can read a fresh check, each of which leaves the released configurations' settings and results as they were. No released constraint file or sign-off configuration changed, and no final netlist or DEF differs, so no released configuration's whole sign-off ran again.

Revision F
----------

The final netlist and DEF equal those of run 047's build. The whole sign-off with ``--record`` passed and wrote the level's 17 rows into ``runs/signoff.csv``:

::

    figures: bench_samples_per_cycle=1.752 bench_latency_cycles=11 bench_cycles=34975 synth_cells=35976
    die_area_um2=40875 core_area_um2=39113 cell_area_um2=7469.2 wire_length_um=4.3174e+05 power_mw=73.785
    period_ns=0.889 setup_slack_ns=0.02775 hold_slack_ns=0.008351 timed_endpoints=48698 exceptions=16
    excepted_endpoints=746 max_delays_ns=14.889 latency_spread_cycles=0
    SIGNOFF PASS celle_alf_revf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run then passed every release bar:

::

    SIGNOFF PASS celle_alf_revf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks after the whole sign-off passed in the copy: fan-out worst 23 loads, SLVT 16.8%, four-state 12 control outputs known, latency 11 cycles in RTL and netlist, 256 bits through each of 17 chains, 15 bad inputs failing as they should. The spare check passed (53 groups, 1,050 cells, 1.55% of the cell area, farthest logic cell 28.08 um), the compact outline's targets with ``--halves`` found 0 failures, and the comparison with revision C passed on both final netlists, 13 runs and 691,959 transfers equal cycle by cycle, with the clock checks on all twelve halves. The own equivalence proof gave EQUIVALENT with 15 macros compared at their pins. Each of the four drc draws passed (seeds 1 to 4, 1,740 to 1,818 s each, side by side).

Worst slack in ps, sign-off's release run:

=================== =========== =========== ===========
Mode, check         SS          TT          FF
=================== =========== =========== ===========
func setup          +27.8       +124.9      +175.7
func hold           +21.8       +13.0       +8.4
shift setup         +3,033.5    +3,668.1    +4,022.5
shift hold          +21.8       +13.0       +8.4
=================== =========== =========== ===========

TNS is 0 in every mode and corner. Setup at SS ends on the ``rst_n`` bound (run 047). The worst register path at SS, ``out0_ready`` to picture 0's scan, keeps +90.0 ps, and shift setup ends on ``scan_en`` at a half's gate's test enable.

Measurements
------------

Hold buffers by class (``make hold-buffers REV=F``), against revision E (run 040): row stores 0 (0), delay lines 0 (0), coefficient store read 0 (0), write 4 (3), register D 257 (292), register SI 1,898 (1,418), other 38 (16), register SI and other 4 (1), register D and other 0 (1); 2,201 in all (1,731), 154.8 um2 and 0.126 mW.

SRAM clock arrivals against the register mean (``make macro-clocks REV=F``), ps:

=============================== ================= ================= =====================
SRAM                            FF                SS                Revision E, FF
=============================== ================= ================= =====================
row store halves                -50.8 to -58.6    -81.7 to -89.1    -43.7 to -54.3
delay lines                     -57.9, -59.7      -93.8, -95.6      -58.0, -65.6
coefficient store, read port    -58.3             -79.4             -53.5
coefficient store, write port   -3.5              +0.5              -0.8
=============================== ================= ================= =====================

Register clock skew 25.0 ps, port register skew 9.9 ps, clock slew at the register pins 30.9 ps at TT, clock insertion 300.1 ps at SS. ``make clock-slews REV=F`` finds one clock pin over 60 ps at TT, ``clkbuf_leaf_146_clk/A`` at 63.66 ps, and so fails, as in run 047.

Power by component (``make power-table REV=F``, estimates): row store halves 1.683 mW (revision E's row stores 0.842), delay lines 6.430, clock tree buffers 6.233 (6.038), lane registers 6.300 (5.719), lane logic 2.818 (2.600), macro figures of the specification 39.500, total 73.785 mW. The stream (``make stream-power REV=F``): the method reads 73.708 mW at the workload against sign-off's 73.785 mW (-0.10%), 75.720 mW with both slots busy (scan busy 99.97 and 99.99%) and 74.775 mW over one period of the stream (revision E: 73.686 and 72.780 mW, run 039). Static drop 2.36% on VDD and 2.21% on VSS, at picture 1's delay line branch buffer on the south edge.

The read-back of the views (``runs/views_readback/run.sh`` with revision F's pin order, constraints and macros) passed in both modes at all three corners: worst setup and hold at the ports +38.2 and +22.1 ps at SS under the view SDCs, crossings +737.7 ps from ``clk`` to ``pclk`` and +671.5 ps back at SS, and the abstract's 56 M7 supply straps equal to the GDS's. A second read-back, started by hand while the run's own began, overlapped it for about two minutes in the same folder and was stopped; the run's own read-back then ran to its end. ``make check-pins REV=F`` found the 321 pins of revision F's stitched layout equal to revision E's, 0 differences.

Hashes
------

``runs/release_1.9.sha256`` holds the hashes of all thirteen configurations' final netlists and DEFs: release 1.8's 24 unchanged and revision F's two.

CI
--

``.ci/run`` in a fresh clone of commit 09087c1, with an empty ``HOME`` and ``CI=true``, passed in 1,094 s (18.2 minutes), within the 20 minutes that CI aims at. Revision F's landing checks ran in the first half after revision E's: the layout targets with ``--halves`` (0 failures), the spare check, ``check-pins`` (0 differences), equivalence of the stitched netlist and ``signoff run --early`` on the stitched DEF (SIGNOFF PARTIAL, 5 passed). The first minutes overlapped the end of this release run's read-back, so the time is somewhat longer than on an idle machine. Release 1.8's landing was not measured, so there is no figure to compare with. Commit 66f5c15 and later change only documents and run records, which no CI step reads.

What was not run
----------------

No released configuration's whole sign-off ran again, because none of their files, constraints or sign-off configurations changed.
