Run 049: revision G, builds and first sign-off
==============================================

Revision G (``doc/revg.rst``) was built to GDS three times while its RTL and tests came in, and then signed off whole with ``make signoff REV=G SIGNOFF_ARGS="-j 4"`` in a fresh clone of commit b2279a8. Each build took under two minutes to GDS.

Builds
------

The first build, with only the picture end, the gated ready pins and the second band position in the RTL, showed the two new paths of the floorplan. The reset synchronizer, locked beside ``rst_n`` by the revision's global placement, took the reset bound from revision F's +27.8 ps to +216 ps in the flow's own timing. The path from ``rst_n`` through its gate to the ready pins read -47.6 ps in the ECO's timing, which counts the clock derates at both ends of a port path without removing their common part, and +0.7 ps in sign-off's slack check on the same layout:

::

    rst_n (in)                                    775.39 v
    input2900/Y (BUFx3_ASAP7_75t_SL)      19.22   794.60 v
    _41031_/Y (AND2x2_ASAP7_75t_SL)       18.54   813.15 v
    output2980/Y (BUFx3_ASAP7_75t_SL)     22.04   835.19 v
    in1_ready (out)                               835.70 v

The three cells take 59 ps of the 62.5 ps that the budgets leave (``889 - 444.5 - 355 - 27``). The port buffers at both ends may not be resized, and a trial of every drive of the three cells in a scratch session moved the path by 2 ps at most, so the path stays as it is.

The second build, with the whole RTL, stopped in the spare stage, because the spare plan looked for the record groups at revision F's CTU records, which revision G removes:

::

    spare plan: no register matches the record area ['^u_picture0\\.u_loader\\.entries\\[1\\]\\.own\\.u_record...']

The spare plan now takes a revision's record registers from ``SPARE_RECORDS``, which the Makefile gives revision G as its two SAO records and two ALF enables a picture. The third build ran through.

Sign-off
--------

The views stopped first: the view constraints' arrival measurement met prst_n paths without an end clock, because revision G's bound to the synchronizers' reset pins makes those pins path endpoints of their own. The measurement now skips such copies (``flow/clock_arrival.tcl``, commit bbba45c), and the run was started again.

SIGNOFF FAIL, 28 passed, with only ``record`` failed, which has no row for ``celle_alf_revg`` until a run with ``--record``:

::

    PASS  slack        39 of 39 items passed, 608 s
    PASS  mutants      2 of 2 items passed, 2328 s
            note: survivor 14 (all): ... u_picture0.u_scan.u_patch.groups[2].stored[7] stuck at 1
    figures: ... power_mw=74.234 period_ns=0.889 setup_slack_ns=0.001329 hold_slack_ns=0.01052 ...
    SIGNOFF FAIL celle_alf_revg (not signed off): 28 passed; failed: record

The own checks passed: fan-out worst 21 loads, SLVT 13.7%, four-state 12 of 12, latency 11 cycles in RTL and netlist, 17 chains, the bad inputs 15 of 15. The spare check passed with 52 groups, 1.49% and a reach of 22.4 um, and the layout targets with ``--halves`` found 0 failures. Equivalence of the final netlist with the patched RTL decided EQUIVALENT.

=================================== ===================== =====================
Figure                              Revision F, run 048   Revision G
=================================== ===================== =====================
setup, func, SS / TT / FF (ps)      +27.8 / +124.9 /      +1.3 / +18.8 / +28.4
                                    +175.7
setup of register paths, SS (ps)    +90.0                 +83.9
reset bound of rst_n, SS (ps)       +27.8                 +134.4
hold, func, SS / TT / FF (ps)       +21.8 / +13.0 / +8.4  +20.1 / +12.0 / +10.5
setup, shift, SS (ps)               +3,033.5              +3,742.3
register clock skew (ps)            25.0                  31.5
clock insertion at SS (ps)          300.1                 264.2
power at the workload (mW)          73.79                 74.23 (estimates)
static drop                         2.36%                 2.38% (estimate)
placed cells                        42,767                44,417
cell area (um2)                     7,469.2               7,708.8
wire length (um)                    431,744               445,731
hold buffers, all / SRAM inputs     2,201 / 4             2,281 / 1
clock pins over 60 ps at TT         1, 63.66 ps           4, worst 63.10 ps
tightest global-route area          94%                   108%
=================================== ===================== =====================

The mutants check left three survivors. Number 14 held one bit of picture 0's copy of the PATCH map at 1, which no picture tall enough or PATCH word high enough reached. The bench's ``patch_map`` run, added after this run, catches it (``doc/verification.rst``, Revision G). Numbers 13 and 24 cannot be reached by any input.

The stream power check failed after its workload step had given 74.120 mW against sign-off's 74.234 mW: it took the released stream cases from the checkout, whose transfers differ from revision G's bench. It now takes them from the revision's copy. A run of the same script with revision G's cases, outside make, gave 76.208 mW with both slots busy and 75.292 mW over one period (estimates). The read-back of the views failed in its model sessions, whose top had no second band pins, and on ``rst_n``, whose check the views time as a clocked input, 213.5 ps looser at SS than the block's bound to its synchronizers. Its top for revision G came after this run.

Not run here: the drc draws and the rebuild of the released configurations, which belong to the release run.
