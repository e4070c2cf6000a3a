Run 014: closure at RTL freeze
==============================

``make signoff SIGNOFF_ARGS=--record`` was run in a fresh clone of commit 1b93389 with an empty build folder. The commit holds the RTL freeze of run 011 with the tail register removed (run 012), the locked limits with the die area as a goal, coverage in the landing checks, and the equivalence target's new name. The run built the netlist, the layout to GDS and the hand-off views, ran the whole sign-off in both modes and at every corner, and then every own check. It wrote ``runs/signoff.csv``.

Sign-off report
---------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  bench        16 of 16 items passed, 87 s
    PASS  crossings    6 of 6 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  macros       15 of 15 items passed, 105 s
    PASS  electrical   13 of 13 items passed, 173 s
    PASS  parasitics   3 of 3 items passed, 175 s
    PASS  corners      11 of 11 items passed, 179 s
    PASS  slack        39 of 39 items passed, 181 s
    PASS  rtl          6 of 6 items passed, 202 s
    PASS  lvs          7 of 7 items passed, 261 s
    PASS  routing      5 of 5 items passed, 381 s
    PASS  constrained  19 of 19 items passed, 507 s
    PASS  clocks       16 of 16 items passed, 507 s
    PASS  exceptions   3 of 3 items passed, 507 s
    PASS  sdc          21 of 21 items passed, 508 s
    PASS  gatesim      24 of 24 items passed, 595 s
    PASS  power        4 of 4 items passed, 708 s
    PASS  drc          3 of 3 items passed, 733 s
    PASS  mutants      2 of 2 items passed, 751 s
    PASS  ir           2 of 2 items passed, 922 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS celle_alf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals check holds the new outline goal:

::

    bench_samples_per_cycle | 1.752 (at least 1.42)
    bench_max_latency_cycles | 11 (at most 15)
    latency_spread_cycles | 0 (at most 0)
    die_area_um2 | 51970 (at most 51971)

Own checks
----------

::

    fanout: PASS, worst 22 loads, limit 24
    slvt: PASS, SLVT share 8.8%, limit 28%
    four_state: PASS, 12 control outputs known at every edge after reset
    gate_latency: PASS, latency 11 cycles in RTL and netlist
    scan_chains: PASS, 17 chains hold all 10839 scan flops
    scan_shift: PASS, 256 bits through each of 17 chains
    6 passed, 0 failed            (each check on its bad input, which it must fail)

Timing
------

==== ====== ============ ===========
Mode Corner Setup slack  Hold slack
==== ====== ============ ===========
func SS     +39.9 ps     +34.1 ps
func TT     +177.3 ps    +21.2 ps
func FF     +227.9 ps    +16.2 ps
shift SS    +4,549 ps    +34.1 ps
shift TT    +4,666 ps    +21.2 ps
shift FF    +4,721 ps    +16.2 ps
==== ====== ============ ===========

Each figure is the worst of register and port paths. The worst setup path at SS runs inside the ALF unit of lane 0 of picture 0, from ``select_s4[2]`` to ``high_s5[28]``, and the worst hold path at FF runs from ``csr_wdata[5]`` to its input register. Total negative slack is 0 everywhere. Setup slack at SS is 13.4 ps better than in run 011. Paths through the SRAMs rest on their typical views and are estimates.

Layout
------

============================== ================ ================
Figure                         Run 011          Run 014
============================== ================ ================
Synthesized cells              36,329           35,863
Registers                      11,049           10,843
Placed cells                   46,810           45,585
Cell area                      7,695.9 um2      7,544.3 um2
Utilization                    56.1%            55.8%
Die                            51,970 um2       51,970 um2
Wire length                    527,108 um       494,725 um
Tightest global-route area     119%             121%
Router violations              0                0
DRC (judged rules)             0                0
Static drop, VDD and VSS       1.63%, 1.66%     1.63%, 1.53%
Power (estimate)               95.4 mW          94.8 mW
Clock skew                     35.5 ps          34.1 ps
Clock insertion, SS            255 ps           234 ps
Clock slew, TT                 45.3 ps          49.0 ps
Mutants (all, control)         93.3%, 100%      96.7%, 100%
============================== ================ ================

The layout equals that of run 012, which ran the same RTL and scripts. The tightest global-route area is on the pin edge of picture 1's row store 0 (run 013). Power and drop rest on the SRAMs' typical views and the specification's macro powers, so they are estimates. The drc deck ran on 107 of the die's 532 windows, as sign-off draws them.

CI
--

``.ci/run`` was run in a fresh clone of 1b93389 with an empty HOME and passed in 7 minutes 54 seconds: model tests, unit benches, lock, design, bench, coverage and mutants, the flow through scan stitching with its landing checks, equivalence, and the early sign-off.
