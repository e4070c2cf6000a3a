Run 030: revision C against revision B at 1,125 MHz
===================================================

Revision C carries release 1.4's function in the compact outline, and revision B release 1.2's function in the released outline, both synthesized whole and both with spares. The netlists differ by ECO 2's logic (229 more synthesized cells in revision C). The figures come from each level's whole sign-off on the development builds: revision B's of run 023 (``make signoff REV=B``) and revision C's of run 029 (``make signoff REV=C``), both from ``report.json``, the clock figures of each level's views, the spare check and ``checks/layout_targets.py --compact``. Release 1.5's run (run 031) rebuilt revision C's final netlist and DEF with the same hashes. Power, IR drop and every figure through the SRAMs are estimates, because the SRAMs have typical views only.

Area
----

=========================================== ===================== =====================
Figure                                      Revision B            Revision C
=========================================== ===================== =====================
Die                                         278.154 x 186.84 um,  246.564 x 165.78 um,
                                            51,970.3 um2          40,875.4 um2 (-21.3%)
Core                                        49,980.2 um2          39,112.7 um2
Utilization, cells and macros over the core 56.2%                 71.0%
(sign-off)
Cell density over the core less the         27.1%                 42.6%
keep-out and macros
Densest region                              channels at the row   picture 0's half of
                                            stores' pin edges     the band, 45.0%
                                            (122% at global       (97% at global
                                            route, run 023)       route, run 029)
Placed cells                                47,630                45,306
Cell area                                   7,731.4 um2           7,498.7 um2
Synthesized cells                           35,903                36,132
Wire length                                 495,592 um            385,194 um (-22.3%)
Vias                                        448,959               427,638
=========================================== ===================== =====================

The shorter wires come from the smaller die and from picture 1's row stores and lanes, which now lie beside each other instead of across the die's height. Of the 2,324 fewer placed cells, 222 are spares. The rest are buffers, taps and the cells of repair, which were not counted by kind here.

Timing
------

=========================================== ===================== =====================
Worst slack (ps)                            Revision B            Revision C
=========================================== ===================== =====================
Setup at SS, TT, FF (func)                  +24.4, +174.4, +221.0 +20.3, +151.4, +204.8
Hold at SS, TT, FF (func)                   +37.7, +23.0, +16.4   +37.6, +28.5, +16.7
Setup at SS (shift)                         +4,563.8              +4,550.2
Clock insertion, ``clk``, mean at SS        233.8 ps              215.3 ps
Clock skew, ``clk`` (sign-off)              33.7 ps               31.5 ps
Port register skew, ``clk`` at SS           18.1 ps               20.4 ps
Clock slew at TT, worst                     39.4 ps               49.0 ps
=========================================== ===================== =====================

TNS is 0 in every mode and corner of both. The worst setup path of revision C is a lane's ``select_s4`` register in picture 1, as in revision B's lanes, and the smaller die shortened the tree by 18.5 ps of insertion.

Power and supply
----------------

=========================================== ===================== =====================
Figure                                      Revision B            Revision C
=========================================== ===================== =====================
Power at the workload (estimate)            95.2 mW               94.0 mW
of which the macros                         68.7 mW               68.7 mW
of which the clock                          8.5 mW                7.6 mW
Leakage                                     1.21 mW               1.22 mW
Static drop, worst rail (estimate)          1.60%                 1.99%
Feeds of each rail                          96                    84
=========================================== ===================== =====================

The same power in a fifth less area, with 12 fewer feeds on each rail, raised the worst drop from 1.60% to 1.99%, against the limit of 3%. It lies at the south edge of the band south of the coefficient store, 37 um below the first feed row.

Spares
------

=========================================== ===================== =====================
Figure                                      Revision B            Revision C
=========================================== ===================== =====================
Groups                                      56                    43, with 2 gate groups
Cells                                       1,092                 870
Area, share of the cell area                120.49 um2, 1.56%     96.62 um2, 1.29%
Largest distance to a complete group        27.19 um              28.59 um
=========================================== ===================== =====================

The smaller die needs fewer groups for every logic cell to lie within 30 um of one.
