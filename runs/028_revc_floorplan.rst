Run 028: revision C, first floorplan
====================================

The first build of revision C's floorplan (``doc/revc.rst``) with the files of commit e0f92b1, made with ``make gds REV=C`` and ``make signoff REV=C`` in the development build folder. It holds the largest 3:2 outline within the limit, 602 rows and a die of 248.13 x 166.86 um (41,403.0 um2), the six row stores in one row flush north with three shared channels of 14.742 um, the pictures side by side in the band below, and the north pins at the released anchors and pitches, over the row stores.

Why not stacked pictures
------------------------

The released floorplan stacks the pictures, picture 0 north and picture 1 south. With the row stores in one row, the band below them is 78.53 um tall, so a stacked picture would have 39 um, which neither delay line (46.8 um) fits. The two delay lines would then need different x positions and would split each window from its lanes, and picture 1's row stores would stand 100 um and more from its window. That floorplan was not built. The side-by-side one keeps each picture's window, delay line and lanes below its own row stores.

Results
-------

The first global placement ran with the spare stage left out (``SPARES=``), to judge the floorplan before the spare plan was adapted. The spare plan then failed on the floorplan in two ways, both fixed before the figures below:

* A group needed 5 um of clearance from each pin edge, which leaves 0.7 um of a channel that takes two pin edges, so no group could stand in a channel and the registers and pin edges at the channels' tops were out of reach (150 pclk groups were tried). Revision C's groups now keep 2 um from a pin edge (``SPARE_PIN_EDGE_CLEARANCE``).
* The reach points of the north pins were stepped sideways off one row store and into its back-to-back neighbour, or out of the core. They now take the nearest free place below or beside the macros. Revision B's plan is unchanged, and its final netlist and DEF rebuilt with release 1.3's hashes.

================================= =================== ===================
Figure                            Without spares      With spares
================================= =================== ===================
Worst setup at global route (SS)  +16.3 ps            +13.0 ps
Worst hold at global route (FF)   +15.5 ps            +16.1 ps
Global route overflow, final      0                   0
Tightest global-route area        117%, 0.1% of the   116%, 0.1% of the
                                  die above 100%      die above 100%
Wire length at global route       480,804 um          484,301 um
================================= =================== ===================

The tightest area, (161.9, 45.6) to (164.2, 47.9) um, is on picture 1's delay line pin edge, and it went into ``flow/revc/hot_spots.txt``. Revision B's first build had 122% and 4.6% of its die above 100% at the same stage, with 586,301 um of wire.

The whole sign-off of the build with spares and the two gate groups passed every check but record, which has no rows for the level yet: 28 passed, and frozen, antenna, rebuilt, levels and faults not applicable.

::

    figures: bench_samples_per_cycle=1.752 bench_latency_cycles=11 bench_cycles=34975 synth_cells=36132
    die_area_um2=41403 core_area_um2=39629 cell_area_um2=7499.1 wire_length_um=3.9462e+05 power_mw=93.912
    period_ns=0.889 setup_slack_ns=0.021417 hold_slack_ns=0.015699 latency_spread_cycles=0
    SIGNOFF FAIL celle_alf_revc (not signed off): 28 passed; failed: record

Static drop was 1.95% on each rail (13.6 mV at ``clkbuf_leaf_231_clk``, (142.9, 7.3) um, between the coefficient store and picture 1's delay line, 38 um below the nearest feed row). Every own check passed in the patched copy: fan-out (worst 23), SLVT (8.0%), four-state, gate-level latency (11), scan shift through 17 chains and the bad inputs (9 of 9). The spare check passed with 42 groups and 851 cells.

Review
------

The review of the plan (``doc/design_review.rst``, C1 to C5) read this build. Its fourth finding was that the register port's input registers stood at the top of channel 2, 115 um and more from the pins at the west end of their run, because the run started at the west corner as in the released outline. The north runs were then centred on the channels that hold their registers (run 029).
