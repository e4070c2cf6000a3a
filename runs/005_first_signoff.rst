Run 005: first whole sign-off
=============================

The flow was rebuilt to GDS with the tree builder's skew bounded to 30 ps and the global route
adjustments of run 003, and sign-off ran in full on it. It gave SIGNOFF FAIL with 26 checks passed
and three failed.

::

    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    FAIL  ir           fail drop/VDD: 5.7474 % (at most 3), 40.2 mV at u_coef.u_store.u_macro (65.634, 93.552)
                       fail drop/VSS: 6.8149 % (at most 3), 47.7 mV at u_coef.u_store.u_macro (65.634, 93.168)
    ERROR record       error run: runs/signoff.csv has no row for celle_alf: run once with --record, and commit it

Timing, clocks, routing, DRC and LVS passed. The surviving mutants lie in the row store, the scan,
the coefficient store and the loader, and are left to the testbench.

Static drop
-----------

The supplies were fed at 15 points of each rail, one every 52 x 50 um on a third of the M7 straps,
as single bumps would feed them. The drop was 30 to 40 mV over most of the core, with its worst at
the coefficient store, so it came mostly from the M6 and M7 straps that carried current sideways
to the straps without a feed point. The block's supply pins are its M7 straps, and the chip's M8
straps cross every one of them. The sources were therefore moved to every M7 strap of each rail,
where an M8 pair every 50 um would cross it (48 points a rail). ``--only ir`` on the same layout
then passed.

================== ========================= =========================
Figure             15 points a rail          48 points a rail
================== ========================= =========================
VDD drop           5.75% (40.2 mV)           2.86% (20.0 mV)
VSS drop           6.81% (47.7 mV)           2.86% (20.0 mV)
Worst place        coefficient store         coefficient store
================== ========================= =========================

The drop rests on 95.8 mW, of which 68.7 mW are the macros' Liberty power and the fixed figures
per macro, so it is an estimate. It leaves 0.14% of the 3% limit. The coefficient store is joined
to the grid only by the two M5 straps that cross its 8.36 um width, and a denser macro grid over
it would be the next fix.

Figures
-------

============================= ==================
Figure                        Run 005
============================= ==================
Setup slack, func SS          +62.6 ps
Hold slack, func FF           +12.9 ps
Hold slack, func SS           +34.8 ps
Clock skew                    35.2 ps
Insertion delay, SS           232.9 ps mean
Port register skew            21.6 ps, limit 44.45 ps
Clock slew, TT                49.5 ps, limit 60 ps
Cell area                     7,616.3 um2
Utilization                   55.9%
Wire length                   490,495 um
DRC (judged rules)            0
Router violations             0
Power                         95.8 mW
============================= ==================
