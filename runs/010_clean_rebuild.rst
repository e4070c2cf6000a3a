Run 010: rebuild from an empty build folder
===========================================

``make signoff`` was run on the RTL with the cloned fan-out registers, from an empty build folder (``BUILD=/var/cache/celle_alf/pd2``), with the grid of run 008 and the gap density of run 009. It built the netlist, the layout to GDS and the hand-off views, ran the whole sign-off and then every one of the project's own checks. It was run twice, because the first run found a port without a buffer, and the clock tree was then repaired once more.

First run
---------

::

    FAIL  electrical   12 of 13 items passed, 184 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: in1_first

Setup repair at placement had taken the buffer of ``in1_first`` out where it rebuilt the logic behind it (``RSZ-0059 Removed 542 buffers``). The repair stage now marks each port's buffer and its wire to the pin as not to be touched. A first try that marked the wire alone let repair swap the buffer for a delay cell (HB1xp67).

The own checks stopped at the first that failed, so the Makefile now runs them with ``make -k``.

Second run
----------

::

    PASS  electrical   13 of 13 items passed, 184 s
    FAIL  clocks       14 of 16 items passed, 632 s
            fail slew/func/TT: 61.712 ps (at most 60), u_picture1.u_window.samples_s2[12]$_DFF_P_/CLK; 14 of 11049 pins over
    PASS  ir           2 of 2 items passed, 980 s
    SIGNOFF FAIL celle_alf (not signed off): 24 passed; failed: bench, coverage, gatesim, clocks

The leaf ``clknet_leaf_155_clk`` drove 24 registers and the clock pins of two SRAMs, the delay line and row store 0 of picture 1, which the clock tree stage had both hung on the same nearest leaf. That stage now puts each SRAM on a leaf of its own. The flow was run again from the clock tree, and ``signoff run --only clocks,slack,electrical`` passed on that layout with a clock slew of 43.9 ps.

Bench, coverage and gatesim failed in one bench run, ``test=ctu`` (``slot 1 made no progress for 6000 edges``), on the RTL and both netlists alike, while the testbench was being changed in the working tree. Mutants passed at this run. Of the project's own checks, fanout (worst 22 loads), SLVT share (5.5%), gate-level latency (11 cycles in RTL and netlist), scan shift (17 chains) and the six bad inputs passed. The four-state check failed on the RTL: ``out0_band_end``, ``out1_band_end``, ``out0_picture_end`` and ``out1_picture_end`` stay unknown after reset.

Figures
-------

============================= ===================== ===================== =====================
Figure                        Run 007               Run 010, second run   After the tree fix
============================= ===================== ===================== =====================
Setup slack, func SS          +40.9 ps              +36.2 ps              +21.1 ps
Hold slack                    +11.8 ps              +15.7 ps              +14.8 ps
Clock slew, TT                47.8 ps               61.7 ps               43.9 ps
Clock skew                    34.2 ps                                     37.8 ps
Port register skew            22.0 ps                                     23.8 ps
Global route overflow         0                     1 track               1 track
Router violations             0                     0                     0
DRC (judged rules)            0                     0                     not run
Static drop, VDD and VSS      2.84%                 1.62% and 1.65%       not run
Power                         95.4 mW               94.3 mW               not run
Cell area                     7,543.6 um2           7,657.9 um2
Wire length                   473,759 um            506,556 um
Utilization                   55.8%                 56.0%
============================= ===================== ===================== =====================

Wire length rose 7% because the logic that left the gap between the row stores runs longer wires to it, so ``runs/signoff.csv`` must be recorded again. It was not, because the bench was failing in the working tree when this run ended.

Not checked: a whole sign-off run on the layout after the tree fix (only clocks, slack and electrical were run on it), and a build from a fresh clone, since the changes were not committed. The hand-off views were built in both runs.
