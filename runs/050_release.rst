Run 050: release 2.0
====================

Release 2.0 is commit 9980cc8. It adds revision G (``celle_alf_revg``) to the thirteen configurations of release 1.9. The run took a fresh clone of that commit beside the locked specification, with an empty build folder, and ran each step once, in two lanes: revision G's build, then its whole sign-off with ``--record`` and its measurements, beside the rebuild of the thirteen released configurations, the release run of revision G's sign-off and the drc draws (``/var/cache`` script, not kept).

============================================================================= ====== ===============
Step                                                                          Exit   Time
============================================================================= ====== ===============
``make gds REV=G``                                                            0      125 s
``make gds``, ``make gds GRADE=1250``                                         0, 0   73, 77 s
``make eco ECO=1``, ``make eco ECO=1 GRADE=1250``                             0, 0   12, 12 s
``make gds REV=B``, ``make gds REV=B GRADE=1250``                             0, 0   76, 87 s
``make eco ECO=2 REV=B``, ``make eco ECO=2 REV=B GRADE=1250``                 0, 0   10, 11 s
``make gds REV=C``, ``make gds REV=D``                                         0, 0   81, 79 s
``make gds REV=E``, ``make gds REV=F``                                         0, 0   325, 94 s
``make gds REV=E GRADE=1250``                                                 0      175 s
``sha256sum -c runs/release_1.9.sha256``                                      0      1 s
``make signoff REV=G SIGNOFF_ARGS="--record -j 4"``                           0      2,602 s
``signoff run signoff/celle_alf_revg.toml ... -j 4 --release``                0      2,230 s
``make equivalence REV=G``                                                    0      10 s
``make hold-buffers``, ``macro-clocks``, ``power-table`` with ``REV=G``       0      2, 7, 2 s
``make clock-slews REV=G``                                                    2      2 s
``make picture REV=G``                                                        0      3 s
``make stream-power REV=G``                                                   0      480 s
``make drc-draws REV=G``                                                      0      1,287 s
read-back of revision G's views                                               1      358 s
============================================================================= ====== ===============

The released configurations
---------------------------

Every released configuration rebuilt into the final netlist and DEF recorded for release 1.9: ``sha256sum -c runs/release_1.9.sha256`` gave OK for all 26 files. Since release 1.9 the pin script takes a revision's own pin order, revision F's global placement can place the reset synchronizer beside ``rst_n`` where a revision asks for it, the spare plan takes a revision's record registers from ``SPARE_RECORDS``, the views' arrival measurement skips unclocked path copies and the stream power check takes its cases from the revision's copy, each of which leaves the released configurations' settings and results as they were. No released constraint file or sign-off configuration changed, and no final netlist or DEF differs, so no released configuration's whole sign-off ran again. ``runs/release_2.0.sha256`` holds the 26 hashes of release 1.9 and revision G's two.

Revision G
----------

The final netlist and DEF equal those of run 049's build. The whole sign-off with ``--record`` passed and wrote the level's 17 rows into ``runs/signoff.csv``:

::

    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed, 2137 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 13 (all): ... u_picture0.u_rows.access_write stuck at 1 at pin we_in of ... u_high_half
            note: survivor 24 (all): ... u_picture0.u_scan.pairs_sao[10] stuck at 0
    figures: ... power_mw=74.234 period_ns=0.889 setup_slack_ns=0.001329 hold_slack_ns=0.01052 ...
    SIGNOFF PASS celle_alf_revg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release run passed too, with ``record`` among its 29 items:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS celle_alf_revg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks in the copy passed: fan-out worst 21 loads, SLVT 13.7%, four-state 12 of 12, latency 11 cycles in RTL and netlist, 256 bits through each of 17 chains, the bad inputs 15 of 15. The spare check passed with 52 groups, 1.49% of the cell area and a reach of 22.4 um, and ``checks/layout_targets.py --compact --halves`` found 0 failures. The equivalence proof of the final netlist with the patched RTL decided EQUIVALENT, with 15 macros compared at their pins.

The worst setup path at SS is the reset's path through its gate to ``in0_ready``, +1.3 ps, and ``in1_ready`` has +1.4 ps. The register paths keep +83.9 ps, at an ALF product stage of picture 1, and the reset bound to its synchronizer +134.4 ps. Hold is +20.1, +12.0 and +10.5 ps at SS, TT and FF, and shift setup +3,742.3 ps at SS.

Hold buffers by class (``make hold-buffers REV=G``), against revision F (run 048): row stores 0 (0), delay lines 0 (0), coefficient store read 0 (0), write 1 (4), register D 432 (257), register SI 1,830 (1,898), other 11 (38), register SI and other 7 (4); 2,281 in all (2,201). SRAM clock arrivals against the register mean at FF (``make macro-clocks REV=G``): row store halves -34.4 to -44.0 ps, delay lines -41.4 and -46.9 ps, the coefficient store's read port -36.3 ps and its write port -21.8 ps.

``make clock-slews REV=G`` finds four clock pins over 60 ps at TT, three at the tree's third level (``clkbuf_3_0__f_clk/A`` 63.10 ps, ``clkbuf_3_1_0_clk/A`` 62.91 ps, ``clkbuf_3_5_0_clk/A`` 62.57 ps) and a delay line write gate (61.15 ps), and so fails. Register clock skew is 31.54 ps, port register skew 17.9 ps, clock slew at the register pins 31.0 ps at TT and clock insertion 264.2 ps at SS.

Power at the workload is 74.23 mW (estimate), 0.44 mW over revision F's. The stream (``make stream-power REV=G``): the method reads 74.120 mW at the workload against sign-off's 74.234 mW (-0.15%), 76.208 mW with both slots busy (scan busy 99.97 and 99.99%) and 75.292 mW over one period of the stream. Static drop 2.38% (estimate).

The drc draws of seeds 1 to 4 passed, each with 3 of 3 items, as did the draw of the whole sign-off. The stock markers that the deck does not judge stay in the 13 rules that stock blocks break too.

The release run's own read-back stopped in its model sessions, because the clone's top had no second band pins. The read-back was run again on the release build with the scripts of the commit that followed, with revision G's top (``TOP_VERILOG=runs/views_readback/top_revg.v``) and its two ready pins named as gated by ``rst_n`` (``PASS_THROUGH``). The abstract, the timing views at all three corners in both modes and the GDS passed, and the comparison with the block failed on one port alone:

::

    read-back: FAIL func slow max rst_n reads +213.51 ps looser in the view
    read-back: FAIL func typical max rst_n reads +156.12 ps looser in the view
    read-back: FAIL func fast max rst_n reads +126.45 ps looser in the view

The view SDCs time ``rst_n``'s check as a clocked input, because a timing view holds no register that the block's bound to its synchronizers could name, and the integration notes state the bound instead (``doc/integration.rst``, Revision G). The ready pins read within 0.9 ps of the block, the west inputs up to 9.0 ps and ``scan_en`` in shift up to 88.9 ps stricter, as in revision F. The failure stays open in the README.
