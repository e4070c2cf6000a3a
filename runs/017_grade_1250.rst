Run 017: the 1,250 MHz grade
============================

The grade is the same block with ``clk`` at 800 ps in the functional mode. Its constraints (``constraints/celle_alf_1250_func.sdc``) are those of the 1,125 MHz design with the period, the half-period port budgets and the crossing and reset bounds taken from 800 ps. The uncertainty, the derates and the port budgets in ps are unchanged. ``make GRADE=1250`` builds the same RTL through the same flow into ``build/1250``, and ``signoff/celle_alf_1250.toml`` signs it off as level ``celle_alf_1250``. The 1,125 MHz build was checked to stay byte-identical after the flow took its constraints from a variable (commit 575805e: final DEF and netlist equal to the release build's).

Starting point
--------------

The release layout of 1.0 (commit e9c9b62), timed by sign-off under the grade's constraints (``--only slack``), misses 800 ps by 49.1 ps:

::

    FAIL  slack        38 of 39 items passed, 295 s
            fail setup/func/SS: -0.049124 ns (at least 0), u_picture0.lanes[0].u_lane.u_alf.select_s4[2]$_DFF_P_/QN to u_picture0.lanes[0].u_lane.u_alf.high_s5[28]$_DFF_P_/D; 90 of 23896 endpoints miss, by 1.423 ns in all

================================================ ==========
Endpoints that miss, by register (both pictures)  Count
================================================ ==========
ALF ``low_s5``                                    29
ALF ``group_s7``                                  20
ALF ``high_s5``                                   17
output queue ``read_place``                       15
output queue ``count``                            4
ALF ``sum_s8``, ``product_s6``, ``pair_s4``       4
scan ``in_ready``                                 1
================================================ ==========

That layout was synthesized and repaired for 889 ps, so its cells were sized for the longer period.

First build at 800 ps
---------------------

Synthesis against the grade's constraints gave 37,011 cells by its own count, 1,139 more than at 889 ps, and estimated the clock as missed by 4 ps. The layout then repaired itself to +21.0 ps on the router's own extraction before the ECO stage, and sign-off's timing group (commit 575805e) passed with +30.0 ps of setup slack and +16.9 ps of hold slack. No placement, clock or routing setting was changed for the grade.

The fan-out check failed on that netlist. Bit 0 of each lane's SAO mode register (``u_loader.lanes[0].u_lane.groups[0].stored[0]``) reached 25 cells in the synthesized netlist and 26 after layout, against the limit of 24. At 800 ps, synthesis folds the mode decode into each of the 20 neighbour multiplexers of the SAO unit (OA332 cells), so the register reads straight into all of them. Placement can add buffers but not copies of a register, and the check counts the cells behind buffers, so only a second register can bring the count down. The plan already clones the lane and set registers in the RTL for this reason.

Second copy of the SAO mode
---------------------------

Commit 2fccee3 widens each lane's record register in the loader from 32 to 35 bits. The three new bits hold a copy of the mode, which the SAO unit uses to choose the neighbour pair, while the original picks the class. Both grades build from that RTL.

================================== ================== =================== ===================
Figure                             1.0 release (015)  1,125 MHz, 2fccee3  1,250 MHz, 2fccee3
================================== ================== =================== ===================
Synthesized cells                  35,872             36,033              37,174
Placed cells (standard, final)     45,585             46,950              47,878
SLVT share of cells                8.8%               7.7%                9.0%
Fan-out, worst register            22                 23                  23
Setup slack, func SS (sign-off)    +39.9 ps           +39.5 ps            +19.3 ps
Hold slack, func FF (sign-off)     +16.2 ps           +15.7 ps            +15.1 ps
================================== ================== =================== ===================

The slack figures come from sign-off's timing group on each build (``--only timing``). The grade's worst paths at SS are those of the starting point, now met: an ALF product stage (``select_s4`` to ``low_s5``, +19.3 ps), the gate inputs (``gate_req`` to ``u_gate.request``, +22.8 ps) and the next product stage (``high_s5`` to ``product_s6``, +23.8 ps). The east port path that missed by the most in the starting point, ``out1_ready`` to ``u_picture1.u_queue.count``, has +33.6 ps. Of 23,927 setup endpoints at SS, 18 have less than 30 ps and 111 less than 50 ps. Neither the SLVT share nor the stage balance of the ALF units had to be changed.

Global routing of the grade ends with one track of overflow on one gcell edge, and the detailed router leaves no violation. The whole sign-off of the grade on this build is in run 019, the release of 1.1.

Not checked here
----------------

The grade's first build was judged by the timing group and the project's fan-out and SLVT checks only. The starting point was timed by the slack check alone.
