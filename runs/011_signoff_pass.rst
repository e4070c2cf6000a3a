Run 011: whole sign-off passes
==============================

``make signoff SIGNOFF_ARGS=--record`` was run from an empty build folder on commit c54d626, whose only design change against run 010 is the output queue's flags: ``out_queue`` now gives no band or picture end for a gap entry or an empty queue. In run 010 the four-state check found ``out0_band_end``, ``out1_band_end``, ``out0_picture_end`` and ``out1_picture_end`` unknown after reset, because every edge stores an entry, gaps included, and a gap's flags come from stages without a reset. The run built the netlist, the layout to GDS and the hand-off views, ran the whole sign-off in both modes and at every corner, and then every one of the project's own checks. It wrote ``runs/signoff.csv``.

Sign-off report
---------------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  crossings    6 of 6 items passed, 74 s
    PASS  macros       15 of 15 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  coverage     3 of 3 items passed, 93 s
    PASS  bench        16 of 16 items passed, 95 s
    PASS  parasitics   3 of 3 items passed, 115 s
    PASS  electrical   13 of 13 items passed, 115 s
    PASS  corners      11 of 11 items passed, 117 s
    PASS  slack        39 of 39 items passed, 118 s
    PASS  rtl          6 of 6 items passed, 131 s
    PASS  lvs          7 of 7 items passed, 161 s
    PASS  routing      5 of 5 items passed, 240 s
    PASS  constrained  19 of 19 items passed, 316 s
    PASS  clocks       16 of 16 items passed, 316 s
    PASS  exceptions   3 of 3 items passed, 316 s
    PASS  sdc          21 of 21 items passed, 316 s
    PASS  gatesim      24 of 24 items passed, 390 s
    PASS  power        4 of 4 items passed, 435 s
    PASS  drc          3 of 3 items passed, 482 s
    PASS  mutants      2 of 2 items passed, 510 s
    PASS  ir           2 of 2 items passed, 605 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS celle_alf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants check left two survivors, numbers 12 and 30. Both are explained in ``doc/verification.rst`` (Mutants): neither can reach a result, and survivor 12 shows that the delay line's tail register serves no result, a weakness that stays listed.

Own checks
----------

::

    fanout: PASS, worst 22 loads, limit 24
    slvt: PASS, SLVT share 7.7%, limit 28%
    four_state: PASS, 12 control outputs known at every edge after reset
    gate_latency: PASS, latency 11 cycles in RTL and netlist
    scan_chains: PASS, 17 chains hold all 11045 scan flops
    scan_shift: PASS, 256 bits through each of 17 chains
    6 passed, 0 failed            (each check on its bad input, which it must fail)

Timing
------

From the report's figures (setup and hold slack over register and port paths):

==== ====== ============ ===========
Mode Corner Setup slack  Hold slack
==== ====== ============ ===========
func SS     +26.5 ps     +35.6 ps
func TT     +175.7 ps    +22.9 ps
func FF     +222.7 ps    +15.4 ps
shift SS    +4,501 ps    +35.6 ps
shift TT    +4,616 ps    +22.9 ps
shift FF    +4,682 ps    +15.4 ps
==== ====== ============ ===========

The worst setup path at SS runs inside the ALF unit of lane 0 of picture 1, from ``product_s6[114]`` to ``group_s7[61]``. The worst hold path at FF ends at a write data pin of row store 1 of picture 1. Total negative slack is 0 everywhere. Paths through the SRAMs rest on their typical views and are estimates.

Layout
------

============================== ====================== ======================
Figure                         Run 010, after the fix Run 011
============================== ====================== ======================
Synthesized cells              36,445                 36,329
Placed cells                                          46,810
Cell area                      7,681.2 um2            7,695.9 um2
Utilization                    56.1%                  56.1%
Wire length                    506,170 um             527,108 um
Global route overflow          1 track                0
Router violations              0                      0
DRC (judged rules)             0                      0
Static drop, VDD and VSS       1.67%                  1.63% and 1.66%
Power                          95.0 mW                95.4 mW
Clock skew                     37.8 ps                35.5 ps
Clock slew, TT                 43.9 ps                45.3 ps
============================== ====================== ======================

The global route ended with an empty congestion report: the last extra iteration removed the last track of overflow, and the final report gives 0 on every layer. The tightest area, at (158.5, 114.0) um between the row stores, is at 119% of what the detailed router can fill, which it routed without a violation. Power and drop rest on the SRAMs' typical views and on the macro powers of the specification, so they are estimates. The drc deck ran on 107 of the die's 532 windows, as sign-off draws them.

CI
--

``.ci/run`` was run in a fresh clone of c54d626 with an empty HOME: it passed in about five minutes (model tests, unit benches, lock, design, bench and mutants, the flow through stitching with its landing checks, equivalence, and the early sign-off).
