Run 034: revision D's sign-off, against revision C
==================================================

Revision D with the gates of run 033 was built with ``make gds REV=D`` and signed off with ``make signoff REV=D``. The figures come from that whole sign-off's ``report.json``, the views' clock figures, ``make macro-clocks`` at SS and FF, ``make power-table`` and the own checks. Revision C's come from its release run (run 031) and run 030, and its power table and SRAM clocks from its rebuild with release 1.5's hashes (run 032, ``make views REV=C``, ``make macro-clocks REV=C``). Every power and drop figure is an estimate, because the SRAMs have typical views only.

Sign-off
--------

::

    figures: bench_samples_per_cycle=1.752 bench_latency_cycles=11 bench_cycles=34975 synth_cells=36225
    die_area_um2=40875 core_area_um2=39113 cell_area_um2=7499 wire_length_um=3.8828e+05 power_mw=71.833
    period_ns=0.889 setup_slack_ns=0.037645 hold_slack_ns=0.016607 latency_spread_cycles=0
    SIGNOFF FAIL celle_alf_revd (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
    rebuilt, levels, faults

Every check passed but ``record``, which found no rows of the level in ``runs/signoff.csv`` before the release run writes them. The goal of at most 75.0 mW passed with 71.833 mW. The own checks passed in the patched copy: fan-out (worst 23 loads), SLVT (7.1%), four-state (12 of 12), gate-level latency (11 cycles in RTL and netlist), scan shift (256 bits through each of 17 chains) and the bad inputs (11 passed, 0 failed). The spare check passed, and the compact outline's targets found 0 failures. The comparison with revision C then stopped at a fault of make (a rule for revision C's copy that called itself), fixed in commit 74f994a, and ``make compare-revc REV=D COMPARE=netlist`` passed on both final netlists:

::

    compare_revisions: PASS in netlist, 13 runs, 691959 transfers equal cycle by cycle, 37 s

Power
-----

=================================== ============ ============ ============ ============
Component (mW)                      Revision C   Revision D   Saved        Planned
=================================== ============ ============ ============ ============
Row stores (6)                      18.941       0.842        18.099       18.09
Coefficient store                   3.829        0.168        3.661        3.66
Delay lines (2)                     6.433        6.445        -0.012
Clock tree buffers                  6.317        5.943        0.374
Clock gates (248, and 8 more in D)  1.291        1.354        -0.063       -0.05
Registers                           13.385       13.294       0.091
Logic                               4.273        4.284        -0.011
Macro figures of the specification  39.500       39.500       0
Total                               93.968       71.833       22.135       21.70
Workload energy                     2,921.8 nJ   2,233.5 nJ
=================================== ============ ============ ============ ============

The two built measures saved what the Liberty energies gave, within 0.01 mW. The clock tree saved 0.37 mW more, because the SRAMs' 25 fF clock pins left the leaf nets for the gates' 6 fF pins.

Timing and clocks
-----------------

=========================================== ===================== =====================
Figure                                      Revision C            Revision D
=========================================== ===================== =====================
Setup at SS, TT, FF (func)                  +20.3, +151.4,        +37.6, +192.5,
                                            +204.8 ps             +237.2 ps
Hold at SS, TT, FF (func)                   +37.6, +28.5,         +43.1, +28.1,
                                            +16.7 ps              +16.6 ps
Setup at SS, TT, FF (shift)                 +4,550.2, +4,653.1,   +4,448.5, +4,593.0,
                                            +4,711.0 ps           +4,675.0 ps
Hold in shift                               as func               as func
Mean ``clk`` arrival at SS, FF (views)      215.3, 134.4 ps       223.1, 140.1 ps
Mean ``pclk`` arrival at SS, FF (views)     94.0, 56.0 ps         103.0, 61.4 ps
Clock skew, ``clk``                         31.5 ps               39.1 ps
Port register skew, ``clk``, SS             20.4 ps               21.1 ps
SRAM clocks less the mean, FF               +6.5 to +24.3 ps      -8.8 to +11.4 ps
SRAM clocks less the mean, SS               +14.8 to +28.7 ps     -8.8 to +17.8 ps
Hold buffers                                5,034                 4,871
=========================================== ===================== =====================

TNS is 0 in every mode and corner of both. The worst setup path of revision D is a lane's ALF sum (``u_picture1.lanes[1]``, ``product_s6`` to ``group_s7``), in the lanes as in revision C, and no path through a gate or into a macro is among the worst. At FF the gated SRAMs are clocked 3 to 26 ps earlier against the registers' mean than revision C's, and the delay lines, whose clocks are not gated, keep their place on the leaves.

Layout
------

=========================================== ===================== =====================
Figure                                      Revision C            Revision D
=========================================== ===================== =====================
Die, core                                   40,875.4, 39,112.7    the same
                                            um2
Synthesized cells                           36,132                36,225
Placed cells                                45,306                45,415
Cell area                                   7,498.7 um2           7,499.0 um2
SLVT share                                  7.9%                  7.1%
Wire length, vias                           385,194 um, 427,638   388,283 um, 421,520
Tightest global-route area                  97%                   111%
Static drop, VDD and VSS                    1.99%, 1.95%          1.90%, 1.88%
Spares: groups, cells, share, reach         43, 870, 1.29%,       40, 815, 1.21%,
                                            28.59 um              25.89 um
=========================================== ===================== =====================

The drop fell by less than the power, because its worst place is a clock leaf buffer west of picture 0's delay line at the south edge, (45.7, 7.8) um, 37 um below the feed row at y = 45 um, where the current did not change. The spare plan placed 40 groups for revision D's netlist, three grid groups fewer than for revision C's, and every logic cell is within 25.89 um of a complete group, ECO 1's and ECO 2's kinds included.

Not measured: the power of a stream of pictures at the full rate (review row D3), and the drop at the chip's own feeds.
