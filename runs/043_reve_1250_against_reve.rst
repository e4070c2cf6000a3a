Run 043: revision E at 1,250 MHz against revision E at 1,125 MHz
================================================================

``make signoff REV=E GRADE=1250`` on commit 0ba2c6e built the grade with the margins that run 042 measured (5, 6 and 4 ps) and the route fault rounds that stop on a fault left, and ran the whole sign-off, with the shift constraints under which OpenSTA times every register (run 041), and the own checks. The detailed router left no fault, so no round ran in either stage. Sign-off gave SIGNOFF FAIL with 28 checks passed, ``record`` alone failing because ``runs/signoff.csv`` has no row for ``celle_alf_1250_reve`` until the release run writes it. Every own check passed in the patched copy (fan-out worst 23 loads, SLVT 22.4%, four-state 12 of 12, latency 11 cycles in RTL and netlist, 17 chains shift, 13 bad inputs failed as they should), the spare check passed, the compact outline's targets found 0 failures, and the comparison with revision C passed on both final netlists:

::

    compare_revisions: PASS in netlist, 13 runs, 692157 transfers equal cycle by cycle, 40 s

``make equivalence REV=E GRADE=1250`` proved the final netlist equal to the patched RTL with ``scan_en`` at 0: EQUIVALENT (exit 0), in 9.5 s. The figures of revision E at 1,125 MHz are those of run 038, whose final netlist and DEF release 1.7 rebuilt.

Setup, predicted and measured
-----------------------------

The plan expected about +25 ps at SS, set by the reset bound and the gate inputs rather than by the ALF product stages (``doc/reve_1250.rst``, Setup at SS):

=============================== ============= ============= =============
Path class at SS                Plan          First build   This build
                                              (run 042)
=============================== ============= ============= =============
``rst_n`` bound                 +27.5         +26.2         +26.9
gate inputs                     +24           +29.7         +28.2
east ready                      repaired      +51.5         +36.5
ALF product stages              +30 to +40    +83.2         +83.0
=============================== ============= ============= =============

The prediction held for the two classes with budgets fixed in ps. The ALF stages beat it by over 40 ps, because synthesis at 800 ps sized them with SLVT cells, which the plan had not counted on: the SLVT share rose from 7.8% to 22.4%, under the limit of 28%. Revision B at 1,250 MHz ended at +24.0 ps on its ALF stages (run 023); this grade ends at +26.9 ps on the reset bound, where the half-period input budget of 400 ps counts from the reference register's late arrival of 308.3 ps.

Sign-off figures
----------------

============================================ ===================== =====================
Figure                                       Revision E, 1,125 MHz Revision E, 1,250 MHz
                                             (run 038)
============================================ ===================== =====================
period (ps)                                  889                   800
setup, func, SS / TT / FF (ps)               +42.1 / +166.4 /      +26.9 / +113.4 /
                                             +215.6                +158.7
hold, func, SS / TT / FF (ps)                +26.4 / +16.7 / +9.8  +19.9 / +12.1 / +8.0
setup, shift, SS / TT / FF (ps)              +4,488.5 / +4,618.6 / +3,549.8 / +4,000.1 /
                                             +4,692.4              +4,256.5
hold, shift, SS / TT / FF (ps)               as func               as func
clock skew, registers (ps)                   23.8                  26.6
port register skew (ps)                      8.6                   11.8
clock insertion at SS (ps)                   285.3                 285.6
clock pin slew at TT (ps)                    31.3                  34.3
clock pins over 60 ps at TT                  0                     0
power at the workload (mW, estimate)         71.832                76.458
IR drop, VDD / VSS (estimate)                2.10% / 2.07%         2.25% / 2.20%
placed cells                                 42,223                42,691
cell area (um2)                              7,299.4               7,463.2
routed wire (um)                             383,737               379,634
tightest global-route area                   105%                  98%
SLVT share                                   7.8%                  22.4%
spares                                       40 groups, 815 cells, 42 groups, 851 cells,
                                             1.24%, reach 26.22 um 1.26%, reach 27.46 um
============================================ ===================== =====================

TNS is 0 everywhere. The worst shift setup of the grade is ``scan_en`` into a row store gate's test enable, which the shift constraints of release 1.7 held constant and now time (run 041), so the two grades' shift setup figures are not alike. The worst drop is at the BUFx8 of picture 1's delay line branch, on the south edge, as in revision E at 1,125 MHz. The tightest global-route area lies on picture 1's delay line pin edge, at (160.7, 44.5) to (163.0, 46.7) um.

Hold buffers by class
---------------------

``make hold-buffers``, with sign-off's power at the workload (estimates):

=================================== ========= ========= ============ ============ ========== ==========
Class                               1,125 MHz 1,250 MHz Area 1,125   Area 1,250   Power      Power
                                                        (um2)        (um2)        1,125 (mW) 1,250 (mW)
=================================== ========= ========= ============ ============ ========== ==========
row stores                          0         0         0.00         0.00         0.0000     0.0000
delay lines                         0         0         0.00         0.00         0.0000     0.0000
coefficient store read              0         0         0.00         0.00         0.0000     0.0000
coefficient store write             3         1         0.22         0.07         0.0000     0.0000
SRAM inputs together                3         1         0.22         0.07         0.0000     0.0000
register D                          292       282       22.45        21.72        0.0240     0.0212
register SI                         1,418     1,178     97.64        82.58        0.1110     0.0765
other logic                         16        16        1.11         1.14         0.0006     0.0015
mixed: register D and other         1         2         0.06         0.15         0.0000     0.0000
mixed: register SI and other        1         2         0.07         0.17         0.0003     0.0004
total                               1,731     1,481     121.55       105.84       0.1359     0.0996
=================================== ========= ========= ============ ============ ========== ==========

The one buffer on SRAM inputs stands on the coefficient store's write port, whose clock stays on the port clock's trunk, against the job's limit of 10.

SRAM clocks
-----------

``make macro-clocks REV=E GRADE=1250`` on the views' parasitics, offsets against the clock's register mean (174.8 ps at FF and 282.5 ps at SS for ``clk``):

================================================ =========== =========== =========== ===========
SRAM and pin                                     1,125 MHz   1,250 MHz   1,125 MHz   1,250 MHz
                                                 offset FF   offset FF   offset SS   offset SS
================================================ =========== =========== =========== ===========
``u_coef.u_store`` ``wclk``                      -0.8        -1.8        +3.2        +1.3
``u_coef.u_store`` ``rclk``                      -53.5       -56.0       -73.8       -81.0
``u_picture0.u_line`` ``clk``                    -65.6       -71.0       -100.3      -110.1
``u_picture0.u_rows.macros[0]`` ``clk``          -52.7       -57.8       -83.5       -91.1
``u_picture0.u_rows.macros[1]`` ``clk``          -54.3       -59.4       -84.8       -92.5
``u_picture0.u_rows.macros[2]`` ``clk``          -44.3       -49.9       -74.5       -82.7
``u_picture1.u_line`` ``clk``                    -58.0       -59.3       -93.0       -98.5
``u_picture1.u_rows.macros[0]`` ``clk``          -43.7       -45.7       -74.3       -78.8
``u_picture1.u_rows.macros[1]`` ``clk``          -53.0       -53.4       -83.7       -86.4
``u_picture1.u_rows.macros[2]`` ``clk``          -51.9       -53.5       -82.8       -87.1
================================================ =========== =========== =========== ===========

Every SRAM on ``clk`` lies 45.7 to 71.0 ps ahead of the mean at FF, above the hold bounds of 39.6 and 35.1 ps, and 78.8 to 110.1 ps at SS, under the read-path bound of about 144 ps (``doc/reve_1250.rst``). The SRAM inputs keep at least +51.8 ps of hold at FF on ``clk`` and +22.4 ps on the write port. The grade's placement put the register delay and the SRAM root 16 um further west than at 1,125 MHz, so every branch is a few ps earlier.

Hold margins on this build
--------------------------

``make hold-margin REV=E GRADE=1250`` on this build: 99% of the endpoints near the margin lose at most 5.1 ps from placement (worst 20.0 ps) and 5.5 ps from the global routes (worst 12.8 ps), and the flow's extraction reads at most 3.5 ps more than sign-off. The tree's margin of 5 ps, set from run 042's 4.9 ps, is 0.1 ps short of this build's 99%; those endpoints are repaired again on the global routes with 6 ps, which covers them, and the ECO's 4 ps covers the worst misread of 3.5 ps. No rebuild was made for the 0.1 ps.

Power
-----

``make power-table REV=E GRADE=1250``, summed by component (estimates, mW):

=========================== ========== ==========
Component                   1,125 MHz  1,250 MHz
=========================== ========== ==========
row stores (6)              0.842      0.849
coefficient store           0.168      0.172
delay lines (2)             6.445      7.120
clock tree buffers          6.038      6.932
clock gates                 1.354      1.447
registers                   13.322     15.413
logic                       4.164      5.026
macro figures               39.500     39.500
total                       71.832     76.458
=========================== ========== ==========

Everything that switches with the clock rose by about the frequency ratio of 1.11 (the registers 1.16, with the larger cells), and the gated row stores and coefficient store did not. The power at the workload is 76.46 mW against the goal of 78.9 mW.

``make stream-power REV=E GRADE=1250`` first held the method to sign-off's workload figure, 76.358 mW against 76.458 mW (-0.13%), and then ran the stream, four pictures a slot:

=============================================== ============== ==============
Window                                          1,125 MHz      1,250 MHz
                                                (run 039)
=============================================== ============== ==============
workload, method (mW)                           71.767         76.358
stream, both slots busy (mW)                    73.686         78.805
stream, one period with reloads (mW)            72.780         77.657
=============================================== ============== ==============

With both slots busy the grade draws 78.81 mW (estimate), 2.45 mW above the workload, which keeps the scan busy in 83.8% of its cycles. That is 0.09 mW under the goal of 78.9 mW, which the specification sets at the workload, not on a stream; the plan expected about 78 mW. The stream's rise over the workload is 1.28 times revision E's at 1,125 MHz (2.45 against 1.92 mW on the same cases), more than the ratio of the clocks, 1.11; the cause was not studied.

What was not run
----------------

The stream was run on 256 x 136 pictures at the typical corner, as in run 039. The views of this build were read back in the release run (run 044), not here.
