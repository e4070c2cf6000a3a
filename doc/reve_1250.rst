Revision E at 1,250 MHz
=======================

The 1,250 MHz grade of revision E is revision E's function and RTL synthesized against the grade's constraints (800 ps) and laid out in revision C's compact outline. Make copies the frozen sources and applies the six patches of revision E (``eco/eco1_*``, ``eco/eco2_*``, ``eco/revd_*``), and one more, ``eco/reve_1250_tests.patch``, which adds revision D's reset bench to the grade's design description as ``eco/revd_tests.patch`` adds it to the 1,125 MHz one. No RTL changes. ``make gds REV=E GRADE=1250`` builds the copy into ``build/1250/reve``, and the sign-off level is ``celle_alf_1250_reve``, whose limits are revision E's at 800 ps with a latency of exactly 11 cycles and a power goal of 78.9 mW.

Every power figure on this page is an estimate, because the macros have typical views only. Arrivals and slacks are at FF for hold and at SS for setup, in ps.

What is reused and what changes
-------------------------------

=============================== ===============================================================
Part                            At 1,250 MHz
=============================== ===============================================================
RTL, bench, cases               revision E's copy; the grade's design description (period
                                0.8 ns) with the reset bench added
Constraints                     ``constraints/celle_alf_1250_func.sdc`` (release 1.1's grade:
                                800 ps, half-period scan and reset budgets of 400 ps, crossing
                                and reset bounds of 800 ps) and the shared shift constraints
Synthesis                       the released script, at 800 ps: a netlist of its own
Outline, keep-out, pins,        revision C's stages (``flow/revc``): 246.564 x 165.78 um, the
floorplan                       six row stores along the north edge, the pictures side by side
Clock gates                     revision D's: the row store and coefficient store gates in the
                                RTL, sized to ICGx8DC at the tree
SRAM clocks                     revision E's branch structure (``flow/sram_branches.tcl``),
                                unchanged, with the bounds derived again below
Hold margins                    measured on this grade's own build (``make hold-margin``)
Spares                          the released spare stage on the grade's own placed netlist,
                                with revision C's spare settings and hot spots
Settings                        ``flow/reve/timing_settings_1250.tcl``
=============================== ===============================================================

Setup at SS
-----------

Two builds show where 800 ps binds. Revision B at 1,250 MHz, in the released outline, ended at +24.0 ps (run 023), and its worst paths were the ALF product stages (``select_s4`` to ``low_s5`` and ``high_s5``, ``product_s6`` to ``group_s7``) and the gate inputs (run 017). Revision E at 1,125 MHz ended at +42.1 ps (run 040), on the same ALF stages (+42.1 to +58.4 ps), with the inputs and bounds whose budgets are fixed in ps well behind them:

=============================== =============== ================ ======================
Path class                      Revision E,     Lost at 800 ps   Expected at 800 ps
                                1,125 MHz
=============================== =============== ================ ======================
``rst_n`` bound (period, input  +72.0           44.5             +27.5
delay of half a period)
east ready (400 ps budget)      +76.8           89               -12, before repair
gate inputs (490 ps budget)     +113.2          89               +24
ALF product stages              +42.1           89               -47, before repair
=============================== =============== ================ ======================

The register paths are synthesized and repaired for 800 ps. Revision B at 1,250 MHz shows what the flow reaches on them: +19.3 to +24.0 ps with an ECO margin of 5 ps, in an outline of a fifth more area. The compact outline cost revision C 4.1 ps against revision B at 1,125 MHz (runs 029 and 030). Revision E's ECO repairs setup up to 35 ps on the flow's extraction, which reads 4 to 7 ps less than sign-off. So the ALF stages and the east ready should end near that margin, at +30 to +40 ps, and the worst setup slack at SS is expected at about +25 ps, on the reset bound and the gate inputs, whose budgets are fixed in ps, so that repair can only shorten their wires and buffers.

A gate input's window at SS is the period less its budget and the uncertainty, 800 - 490 - 27 = 283 ps, less its register's setup time and what OCV takes from both clock paths: the budget counts from the reference register's late arrival (307.8 ps against the mean of 285.5 ps on the first build), and the gate register captures at its own early arrival (274.2 ps), which is 46.4 ps of OCV and skew between them. So a gate input has about 228 ps from its pin over channel 3 to its register. At FF the same path needs at least 51 ps for hold (the reference's early arrival, the gate register's late one, 8 ps of uncertainty and the hold time), against 23 ps unbuffered, so each gate input carries about 60 ps of hold buffers at FF, which take about 150 ps of that window at SS (:doc:`design_review`, G1).

SRAM clocks
-----------

The branch structure of ``doc/reve.rst`` is kept: two BUFx8 of register delay ahead of the trunk driver, the row stores on a branch that leaves ahead of them, the delay lines and the coefficient store's read port on BUFx8 branches from the trunk, and the write gate on the ``pclk`` trunk. The floorplan and the tree stage are those of revision E at 1,125 MHz, so the arrivals were expected near theirs: the row stores 44 to 54 ps, the delay lines 58 and 66 ps and the read port 54 ps before the register mean at FF, about 1.5 times that at SS. The grade's own placement put the register delay and the SRAM root 16 um further west, and its first build clocks the row stores 44.4 to 61.1 ps, the delay lines 71.7 and 58.7 ps and the read port 56.2 ps early at FF, and picture 0's delay line 110.8 ps early at SS (:doc:`design_review`, G5).

Each offset is bounded again for 800 ps:

- Hold at the SRAM inputs does not depend on the period. The least offsets stay those of ``doc/reve.rst``: 41.5 ps for the row stores and 37.0 ps for the delay lines and the read port at FF, with a margin of 7 ps. If the grade's measured margin differs, each bound moves by the difference divided by 1.05.
- SRAM input setup at SS is 89 ps tighter. Revision D's tightest SRAM inputs, the delay line addresses, had +232 ps at 889 ps with the SRAM clocked with the registers (``doc/reve.rst``). At 800 ps that is +143 ps, and the delay lines' offset of about 100 ps at SS would leave about +43 ps. This bound is loose: released revision E already had +153.0 ps there with its delay line 100.3 ps early, and the grade's first build, synthesized for 800 ps, has +211.3 and +230.2 ps with picture 0's delay line 110.8 ps early. The row stores' write data keep +113.4 ps or more. The SRAMs' setup time is 50 ps in their view and 55 ps with the constraints' margin, which these figures include.
- Read-path hold binds at SS and does not depend on the period, and it is the bound that binds. On the first build the read port keeps +72.5 ps at 81.1 ps early and picture 0's delay line +56.2 ps at 110.8 ps early, losing about 1 ps for each ps of offset, so +10 ps is kept up to about 144 ps at SS (the read port) and 157 ps (the delay line).
- The gate enables must settle before the gates' earlier edge. The row store enables had +362 ps and the read gate's +476 ps at 889 ps, so at 800 ps they keep about +362 - 89 - 85 = +188 ps and +476 - 89 - 74 = +313 ps (+198.5 and +329.6 ps on the first build).

So each SRAM on ``clk`` may be clocked between its hold bound and about 144 ps at SS before the register mean, where the read port's read-path hold would fall to +10 ps. The first build's 81 to 111 ps at SS lie inside that window. The write port keeps revision D's arrival, since its data come from the register port's 4 ns domain.

Hold margins
------------

Revision E's margins (7 ps after the tree and after global routing, 5 ps in the routed ECO) were measured on revision D's layout at 889 ps (run 036). The grade has its own netlist, with more SLVT cells and larger drivers, so what each estimate loses is measured again on its first build with ``make hold-margin`` against sign-off's extracted parasitics, and the build is repeated with the margins that the measurement gives. As in ``doc/reve.rst``, the margins after the tree and after global routing cover 99% of the endpoints that repair left under 40 ps, and the ECO's margin covers the worst endpoint under 30 ps that the flow's own extraction misreads, because the ECO is the last repair (:doc:`design_review`, G2). On the first build (run 042):

=============================== ============= =================== ================== ============
Estimate                        Endpoints     Loss of 99% (ps)    Worst loss (ps)    Margin (ps)
=============================== ============= =================== ================== ============
placement, after the tree       14,026        4.9                 20.5               5
global routes                   14,333        5.2                 12.2               6
flow's extraction (under 30 ps) 9,828         1.6                 3.6                4
=============================== ============= =================== ================== ============

The least SRAM offsets move with the margin: with 5 ps in place of 7 ps they fall by 1.9 ps, to 39.6 ps for the row stores and 35.1 ps for the delay lines and the read port at FF.

Routing
-------

On the grade's first build the detailed router left three faults at the coefficient store's read data pins (``rdata_out[40]`` or ``rdata_out[41]``), whose shapes end 24 nm from the macro's own M4 supply straps. Revision E at 1,125 MHz left three spacing faults at the same pins, which its ECO cleared, but here one is a short to VDD, which stops extraction, and the router's own rounds move it between the two pins. With ``route_fault_rounds`` in its settings, the detail route and ECO stages remove the wires of the nets that the report names and of the nets on the same macro's pins within 1 um of each fault, and route them again, up to three rounds (``flow/route_faults.tcl``), and the stage stops with an error if a fault is left after the last one (:doc:`design_review`, G3). The first build needed all three rounds. The pins' places and the supply straps beside them are the macro's own abstract, which the flow does not change, so the rounds treat the symptom and the error keeps a fault from reaching extraction. The released settings have no such rounds, so the released layouts do not change.

Expected results
----------------

============================== ================= ==================== ===================================
Figure                         Revision E,       Revision E,          Basis
                               1,125 MHz         1,250 MHz, planned
============================== ================= ==================== ===================================
setup at SS                    +42.1             about +25            reset bound and gate inputs
hold at FF                     +9.8              about +8             margins of 7 and 5 ps
hold buffers, SRAM inputs      3                 at most 10           every input +26 ps unbuffered
hold buffers, all classes      1,731             about 1,800          more SLVT cells at 800 ps
register clock skew            23.8              at most 31.5         the same tree and branches
clock pins over 60 ps at TT    0                 0                    the same tree
tightest global-route area     105%              at most 111%         more area in upsized cells
power at the workload          71.83 mW          about 76 mW          the 31.1 mW of switching above
                                                                      the macros' 39.5 mW scaled by
                                                                      889/800, 1.2 mW of leakage,
                                                                      and 1 mW of larger cells
static drop, worst rail        2.10%             about 2.3%           the logic current, 11% higher
placed cells                   42,223            about 43,500         1,100 more synthesized cells
SLVT share of cells            7.8%              under 28%            synthesis at 800 ps takes more
                                                                      SLVT cells
utilization, placed            71.9%             under 75%            the compact outline's check
============================== ================= ==================== ===================================

The measured figures, against these, are in run 043 (:doc:`design_review`, G7).

The stream power is measured with ``make stream-power REV=E GRADE=1250``, as for revision D (run 039). The picture stream raised revision D's power by 1.9 mW above the workload's, so about 78 mW is expected on the stream, within the goal of 78.9 mW at the workload.

Densest region and drop
-----------------------

Picture 1's window strip, 33.28 um wide between the coefficient store's east edge and its delay line's west edge, is the densest region of the compact outline (runs 028 and 029). At 800 ps its cells are larger, so its density and the drop beside the delay lines' branch buffers at the south edge are watched. ``checks/layout_targets.py --compact`` holds each half of the band to 60%, which the strip alone cannot reach (:doc:`design_review`, G4), so the strip is judged by the global routes' tightest area, which lies on its delay line's pin edge, and by detailed routing. Sign-off holds the drop to 3% per rail.
