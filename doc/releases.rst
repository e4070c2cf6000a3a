Releases
========

Celle-ALF comes in two speed grades that share the RTL, the outline, the pins, the floorplan and the filter latency of 11 cycles: the 1,125 MHz design of release 1.0 (889 ps) and the 1,250 MHz grade (800 ps). Release 1.2 adds a per-slot filter bypass, the register CONTROL, to both grades by ECO 1, a script on each grade's routed 1.1 database. Release 1.3 adds revision B of both grades: the function of release 1.2 synthesized whole and laid out anew, with spare cells in its base layers so that a later change can be made in metal alone. Release 1.4 adds WHOLE, a per-slot fallback of the dependency gate that makes the later picture wait for the whole earlier one, to revision B of both grades by ECO 2, a change of metal and vias alone that takes its logic from the spare cells. Release 1.5 adds revision C of the 1,125 MHz design, a fifth less area in a compact outline. Release 1.6 adds revision D, revision C with the clocks of its row stores and coefficient store gated. Release 1.7 adds revision E at 1,125 MHz, revision D with its SRAMs clocked ahead of the registers. Release 1.8 adds revision E at 1,250 MHz, revision E's RTL synthesized for 800 ps in the same compact outline. Release 1.9 adds revision F, revision E at 1,125 MHz with each row store built from two 256x128 macros. Release 2.0 adds revision G, revision F with SAO and ALF as the AVS3 standard defines them, whose table of targets stands in the README.

Each release keeps the configurations of the one before it. The sections below give the pictures and the table of targets against measured results of the configurations that releases 1.0 to 1.9 added, what each release closed, and the open items that bear only on its configurations. The README lists every release's commit and release run, and the items still open on revision G and the released configurations. When a new release puts its own table in the README, the table that it replaces moves here unchanged, as a section after the last one, and the open items that no longer bear on the newest configurations move to the end of their release's section.

Releases 1.0 and 1.1
--------------------

+------------------------------------------+------------------------------------------+
| |layout_1125|                            | |layout_1250|                            |
+------------------------------------------+------------------------------------------+
| 1,125 MHz (``GRADE=1125``)               | 1,250 MHz (``GRADE=1250``)               |
+------------------------------------------+------------------------------------------+

.. |layout_1125| image:: layout.png
   :width: 420

.. |layout_1250| image:: layout_1250.png
   :width: 420

The pictures show the placed standard cells of picture 0 (north) and picture 1 (south) and the shared logic, the nine SRAM macros, the keep-out at the south-east corner and the pins on all four sides. ``make picture`` and ``make picture GRADE=1250`` draw them from each grade's final layout.

Every figure in this table comes from run 019 (``runs/019_release.rst``), the release run of Celle-ALF 1.1 on commit 74147ae: ``make signoff SIGNOFF_ARGS=--record`` and ``make signoff GRADE=1250 SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, each ending in SIGNOFF PASS with every own check passing, followed by ``signoff run --release`` on each build, which passed as well. Figures marked as estimates rest on the SRAMs' typical views and the specification's macro powers.

=============================================== =========================== =========================== ==============================
Target                                          1,125 MHz, run 019          1,250 MHz, run 019          Measured by
=============================================== =========================== =========================== ==============================
Setup met at SS with 5% OCV (func)              +39.5 ps at 889 ps, TNS 0   +19.3 ps at 800 ps, TNS 0   sign-off slack
Hold met at SS and FF with OCV (func)           +43.2 ps at SS,             +33.9 ps at SS,             sign-off slack
                                                +15.7 ps at FF              +15.1 ps at FF
Setup at TT and FF (func)                       +180.2 ps, +230.6 ps        +113.2 ps, +160.6 ps        sign-off slack
Scan shift at 100 MHz (mode ``shift``)          setup +4,563 ps,            setup +4,573 ps,            sign-off slack
                                                hold +15.7 ps               hold +15.1 ps
SLVT at most 28% of cells                       7.7%                        9.0%                        ``checks/slvt_share.tcl``
Static IR drop within 3% per rail               VDD 1.62%, VSS 1.64%        VDD 1.81%, VSS 1.76%        sign-off ir (estimate)
Latency at most 15 cycles (1,250 MHz: exactly   11 cycles, spread 0 (RTL);  11 cycles, spread 0 (RTL);  sign-off bench and goals;
11), the same for every sample, in RTL and      11 cycles (netlist)         11 cycles (netlist)         ``checks/gate_latency``
netlist
Grant in the cycle after a registered request   held in every run           held in every run           bench assertion, sign-off bench
At most 24 loads on lane and fan-out registers  worst 23                    worst 23                    ``checks/fanout.tcl``
At least 1.42 samples a cycle for each picture  1.752                       1.752                       sign-off bench and goals
Outline 3:2, die area at most 51,971 um2, with  die 278.154 x 186.84 um     the same outline            floorplan stage; sign-off
the keep-out                                    (51,970 um2), 53.4% at                                  placement and goals
                                                floorplan                   53.6% at floorplan
South-east keep-out, signals on M1 to M7        keep-out blocked for cells  as 1,125 MHz                ``checks/layout_targets.py``;
                                                and every signal layer;                                 sign-off routing
                                                0 nets above M7
Placed cells (about 50,000 planned)             46,950 (36,024 synthesized) 47,878 (37,165 synthesized) sign-off size
No control output unknown after reset           12 of 12 known              12 of 12 known              ``checks/four_state``
Every scan chain shifts                         17 chains, 10,851 flops     17 chains, 10,851 flops     ``checks/scan_shift``
Coverage at least 90% of lines and branches     100% and 100%               100% and 100%               sign-off coverage
Mutants at least 85% (all) and 70% (control)    96.7% and 100%              96.7% and 100%              sign-off mutants
DRC and LVS clean                               0 judged DRC errors in      0 judged DRC errors in      sign-off drc, lvs
                                                every draw, LVS pass        every draw, LVS pass
Clock tree                                      skew 37.7 ps, insertion     skew 36.3 ps, insertion     sign-off clocks
                                                232 ps at SS, slew 40.7 ps  237 ps at SS, slew 47.9 ps
Power at the workload                           95.5 mW (estimate)          101.2 mW (estimate)         sign-off power
=============================================== =========================== =========================== ==============================

Release 1.0 itself, commit e9c9b62, measured +39.9 ps of setup slack and +16.2 ps of hold slack at FF with 45,585 placed cells (run 015). Its layout differs from the 1,125 MHz column above by the second copy of each lane's SAO mode register (run 017).

Closed at release 1.1:

- the 1,250 MHz grade (``GRADE=1250``, level ``celle_alf_1250``): its own constraints at 800 ps, sign-off configuration, build folder, make targets, hand-off views and integration notes. Synthesized against 800 ps, the same RTL meets the grade's clock with no change to the floorplan, clock tree or flow (run 017);
- the fan-out limit at 800 ps, which needed a second copy of each lane's SAO mode register in the RTL, because synthesis then folds the mode decode into the 20 neighbour multiplexers (run 017). The 1,125 MHz design takes the same RTL and still passes;
- the whole sign-off of both configurations, with the die area goal of 51,971 um2 and, for the grade, the latency held to exactly 11 cycles;
- the hand-off views of both grades, read back once as the chip will read them (run 018), with the integration notes' figures for each grade;
- the fourth review's findings (``doc/design_review.rst``, U1 to U5): the mutant draws of seeds 2 and 3 (run 016, with the cases ``owned_right`` and ``owned_right_slot1``), the release marker, and the drc deck on four more draws of each layout;
- every own check on both grades, and CI (``.ci/run``) with the grade's bench, flow through placement, equivalence and early sign-off.

Open items:

- The setup slack of the 1,250 MHz grade, +19.3 ps at SS in release 1.1 and +24.0 ps in revision B, is small. Its worst paths are the ALF product stages and the gate inputs (runs 017 and 023).
- The tightest global-route areas of the released outline lie on the row stores' pin edges: 121% of what the detailed router can fill on release 1.0's layout (run 013), 119% and 123% on the two 1.1 layouts (run 020). The layouts end global routing with one track of overflow on one gcell edge and route with no violation. An ECO at those pin edges has to route over the macro on M6 and M7.

ECO 1 (release 1.2)
-------------------

ECO 1 adds CONTROL at 0x106 + 8s: bit 0 (SAO_OFF) makes every CTU of the slot's next picture act as ``sao_mode`` 0, bit 1 (ALF_OFF) as ``alf_on`` 0 (``doc/interface.rst``, CONTROL). The frozen 1.1 sources stay as they are. ``eco/eco1_rtl.patch`` and ``eco/eco1_tests.patch`` are applied to a copy of them in the build folder, and ``flow/eco1.tcl`` adds the 62 cells of the plan (``doc/eco1.rst``) to each grade's routed database without moving or removing any of its cells. ``make eco ECO=1`` builds it, ``make signoff ECO=1`` signs it off, and ``make views ECO=1`` writes its hand-off views; add ``GRADE=1250`` for the faster grade. ``doc/layout_eco1.png`` and ``doc/layout_1250_eco1.png`` mark the cells that ECO 1 added (``make picture ECO=1``). Every figure in this table comes from run 021 (``runs/021_release.rst``), the release run of 1.2 on commit 94ebc5b, and the ECO itself is recorded in run 020.

=============================================== =========================== =========================== ==============================
Target                                          1,125 MHz, run 021          1,250 MHz, run 021          Measured by
=============================================== =========================== =========================== ==============================
Sign-off                                        SIGNOFF PASS, 29 passed     SIGNOFF PASS, 29 passed     ``make signoff ECO=1``
Setup at SS, TT, FF (func)                      +39.5, +178.7, +230.4 ps    +19.4, +113.5, +159.4 ps    sign-off slack
Hold at SS, TT, FF (func)                       +43.2, +25.2, +15.7 ps      +33.6, +18.9, +14.0 ps      sign-off slack
Scan shift at 100 MHz, setup at SS              +4,562.6 ps, hold as func   +4,573.1 ps, hold as func   sign-off slack
Frozen: cells moved, removed, added (plan)      0, 0, 62 (bounds 0, 0, 150) 0, 0, 62                    sign-off frozen and goals
Nets rerouted (plan at most 300)                116                         119                         sign-off frozen and goals
Pins, pin order, outline, start placement       unchanged                   unchanged                   sign-off frozen
Latency exactly 11 cycles, spread 0             11, RTL and netlist         11, RTL and netlist         goals; ``checks/gate_latency``
At least 1.42 samples a cycle                   1.752                       1.752                       sign-off bench and goals
SLVT at most 28% of cells                       7.7%                        9.0%                        ``checks/slvt_share.tcl``
Static IR drop within 3% per rail               VDD 1.63%, VSS 1.64%        VDD 1.81%, VSS 1.76%        sign-off ir (estimate)
At most 24 loads on lane and fan-out registers  worst 23                    worst 23                    ``checks/fanout.tcl``
Every scan chain shifts, new registers on it    17 chains, 10,859 flops     17 chains, 10,859 flops     ``checks/scan_shift``
DRC and LVS clean                               drc in every draw (seeds    drc in every draw (seeds    sign-off drc, lvs;
                                                1 to 4 too), LVS pass       1 to 4 too), LVS pass       ``make drc-draws ECO=1``
Placed cells                                    47,012 (35,903 synthesized  47,940 (37,182 synthesized  sign-off size
                                                from the patched RTL)       from the patched RTL)
=============================================== =========================== =========================== ==============================

The ECO's tests run in the bench of the patched copy, which keeps its twelve runs: the csr, port_reset and core_reset runs cover CONTROL's reset, read-back, refusal while busy, the core's copy through both resets and an access in the first cycle after each reset, with pictures bypassed on one slot beside normal ones on the other, and three model cases join model_case (``doc/verification.rst``, ECO 1). Its review is rows E1 to E3 of ``doc/design_review.rst``.

Closed at release 1.2:

- ECO 1, the per-slot filter bypass, in both grades: the RTL and test patches, the ECO script on each routed 1.1 database, the ECO sign-off configurations with their ``[frozen]`` tables and bounds, and the whole sign-off and release run of each (run 021);
- the ECO's review (E1 to E3) and its own tests, bad inputs and mutant draws;
- the global-route hot spots measured again, on each grade's 1.1 layout and on its ECO layout (run 020): 119% and 123% at row store pin edges, with no net of ECO 1 through either;
- the cells that ECO 1 added, by type, place and area (7.52 um2, 0.014% of the die), as a start for a spare-cell plan (run 020).

Open items:

- ECO 1's own tests and cases exist only in the patched copy, so the 1.1 configurations' bench does not run them. Revision B's bench, in the same copy, runs them.

Revision B (release 1.3)
------------------------

Revision B is the next full layout of each grade. Make copies the frozen 1.1 sources, applies ECO 1's two patches, as ECO 1 does, and runs every stage of the flow on that copy, with a spare stage between global placement and scan stitching. The groups of spare cells stand beside the areas that ECO 1 touched and over the rest of the standard-cell area, so that every logic cell is within 30 um of a group that holds every kind (``doc/spares.rst``). Revision B keeps the grade's 1.1 pins, pin order, outline and keep-out. ``make signoff REV=B`` builds and signs off the 1,125 MHz design (level ``celle_alf_revb``), and ``make signoff REV=B GRADE=1250`` the 1,250 MHz grade (``celle_alf_1250_revb``).

+------------------------------------------+------------------------------------------+
| |layout_1125_revb|                       | |layout_1250_revb|                       |
+------------------------------------------+------------------------------------------+
| revision B, 1,125 MHz                    | revision B, 1,250 MHz                    |
+------------------------------------------+------------------------------------------+

.. |layout_1125_revb| image:: layout_revb.png
   :width: 420

.. |layout_1250_revb| image:: layout_1250_revb.png
   :width: 420

The pictures mark each spare group by a square: the groups beside the register port, the geometry copies and the own records in red, the others in blue. ``make picture REV=B`` draws them. Every figure in this table comes from run 023 (``runs/023_revision_b.rst``), the development builds, whose final netlists and DEFs the release run of 1.3 rebuilt byte for byte from a clean clone of 4af01d1 and signed off again (run 024).

=============================================== =========================== =========================== ==============================
Target                                          1,125 MHz, run 023          1,250 MHz, run 023          Measured by
=============================================== =========================== =========================== ==============================
Sign-off                                        SIGNOFF PASS, 29 passed;    SIGNOFF PASS, 29 passed;    ``make signoff REV=B``;
                                                release run 30 passed       release run 30 passed       ``signoff run --release``
Setup at SS, TT, FF (func)                      +24.4, +174.4, +221.0 ps    +24.0, +112.5, +156.5 ps    sign-off slack
Hold at SS, TT, FF (func)                       +37.7, +23.0, +16.4 ps      +33.3, +21.5, +15.1 ps      sign-off slack
Scan shift at 100 MHz, setup at SS              +4,563.8 ps, hold as func   +4,554.0 ps, hold as func   sign-off slack
Pins, pin order, outline of the grade's 1.1     unchanged                   unchanged                   sign-off frozen
Latency exactly 11 cycles, spread 0             11, RTL and netlist         11, RTL and netlist         goals; ``checks/gate_latency``
At least 1.42 samples a cycle                   1.752                       1.752                       sign-off bench and goals
SLVT at most 28% of cells                       6.8%                        7.5%                        ``checks/slvt_share.tcl``
Static IR drop within 3% per rail               1.60% (estimate)            1.69% (estimate)            sign-off ir
At most 24 loads on lane and fan-out registers  worst 23                    worst 23                    ``checks/fanout.tcl``
Every scan chain shifts                         17 chains                   17 chains                   ``checks/scan_shift``
DRC and LVS clean                               drc in every draw (seeds    drc in every draw (seeds    sign-off drc, lvs;
                                                1 to 4 too), LVS pass       1 to 4 too), LVS pass       ``make drc-draws REV=B``
Own equivalence proof decides                   EQUIVALENT                  EQUIVALENT                  ``make equivalence REV=B``
Spare area at most 2% of the cell area          1.56%, 56 groups,           1.56%, 57 groups,           ``checks/spares.py``
                                                1,092 cells                 1,111 cells
Every logic cell within 30 um of a group        largest 27.2 um             largest 28.8 um             ``checks/spares.py``
No spare in the keep-out, a halo or a hot spot  none                        none                        ``checks/spares.py``
Placed cells                                    47,630 (35,903 synthesized) 49,191 (37,182 synthesized) sign-off size
Power at the workload                           95.2 mW (estimate)          101.6 mW (estimate)         sign-off power
=============================================== =========================== =========================== ==============================

The spares take 120.5 and 122.8 um2 and 81 and 89 uW at the typical corner, nearly all in their flops' clock pins. Laid out without the spare stage, the same netlists came within the spread of two placements in timing and congestion (run 023). Setup at SS of the 1,125 MHz design fell from +39.5 to +24.4 ps with the new netlist's placement, and the build without spares shows the same.

Closed at release 1.3:

- revision B of both grades: the patched copy synthesized whole, the spare stage, the sign-off configurations with their ``[frozen]`` tables against the grade's 1.1 layout and the 11-cycle goals, and the whole sign-off and release run of each (runs 023 and 024);
- spare cells in the base layers, sized from ECO 1's cells: 56 and 57 groups, 1.56% of the cell area, every logic cell within 27.2 and 28.8 um of a complete group, checked by ``checks/spares.py`` on the placed layout (CI) and the final layout (``doc/spares.rst``);
- the spare plan's review (``doc/design_review.rst``, P1 to P12);
- the project's own equivalence proof on each revision B final netlist, which decides (EQUIVALENT), where it had not decided on the ECO 1 netlists;
- ECO 1's tests as the tests of a signed-off level: revision B's bench, gatesim, mutants and coverage run on the patched copy;
- a leak of the netlist into sub-makes, through which CI's 1,250 MHz landing checks had laid out and proved the 1,125 MHz netlist since release 1.1. Direct builds, and so every release, were not affected.

Open items:

- Setup at SS of revision B's 1,125 MHz design is +24.4 ps, against +39.5 ps in release 1.1, because of the new netlist's placement and clock tree. A build of the same netlist without spares gives the same slack (run 023).
- A change that needs several cells of one kind reaches farther than 30 um. Every logic cell finds two of most kinds within 54.8 um (60.7 um at 1,250 MHz) and four within 89.9 um (98.0 um), because a basic group holds one of most kinds (run 023, design review P4). The spare flops' D is tied, so its stuck-at faults cannot be tested.

ECO 2 on revision B (release 1.4)
---------------------------------

ECO 2 adds WHOLE, bit 2 of CONTROL, to revision B of both grades. With it set in the copy that the core took at a slot's start, the gate grants that slot's requests only when the slot no longer holds the later picture or the other slot is idle, and the other slot's final-row counter no longer grants them. With it clear, every grant is that of release 1.3. The change is made in metal and vias alone: ``flow/eco2.tcl`` takes 37 spare cells at 1,125 MHz and 35 at 1,250 MHz off their ties, wires them into the port, the core's copies and the gate, and reroutes only the nets that it touched, with every cell and the fill left in place (``doc/eco2.rst``, ``doc/spares.rst``). The RTL and test changes are patches in ``eco/`` on revision B's copy. ``make eco ECO=2 REV=B`` builds the ECO into ``build/revb/eco2/`` after comparing revision B's rebuilt layout with release 1.3's hashes, and ``make signoff ECO=2 REV=B`` signs it off (levels ``celle_alf_revb_eco2`` and ``celle_alf_1250_revb_eco2``).

+------------------------------------------+------------------------------------------+
| |layout_1125_eco2|                       | |layout_1250_eco2|                       |
+------------------------------------------+------------------------------------------+
| ECO 2, 1,125 MHz                         | ECO 2, 1,250 MHz                         |
+------------------------------------------+------------------------------------------+

.. |layout_1125_eco2| image:: layout_revb_eco2.png
   :width: 420

.. |layout_1250_eco2| image:: layout_1250_revb_eco2.png
   :width: 420

The pictures mark the used spares in red and name the groups that they come from. ``make picture ECO=2 REV=B`` draws them. Every figure in this table comes from run 027 (``runs/027_release.rst``), the release run of 1.4 on commit 9fd5efa in a fresh clone with an empty build folder. The ECO layouts there are byte-identical to the development builds of run 026.

=============================================== =========================== =========================== ==============================
Target                                          1,125 MHz, run 027          1,250 MHz, run 027          Measured by
=============================================== =========================== =========================== ==============================
Sign-off                                        SIGNOFF PASS, 29 passed;    SIGNOFF PASS, 29 passed;    ``make signoff ECO=2 REV=B``;
                                                release run 30 passed       release run 30 passed       ``signoff run --release``
Cells added, removed, resized, moved            0, 0, 0, 0                  0, 0, 0, 0                  sign-off frozen and goals
Base layers, pins, pin order, outline           unchanged                   unchanged                   sign-off frozen
Nets rerouted (plan's bound 150)                90                          87                          sign-off frozen and goals
Setup at SS, TT, FF (func)                      +24.5, +172.7, +220.3 ps    +23.9, +111.9, +155.9 ps    sign-off slack
Hold at SS, TT, FF (func)                       +37.7, +23.1, +16.4 ps      +33.4, +20.5, +15.1 ps      sign-off slack
Scan shift at 100 MHz, setup at SS              +4,564.0 ps, hold as func   +4,553.8 ps, hold as func   sign-off slack
Latency exactly 11 cycles, spread 0             11, RTL and netlist         11, RTL and netlist         goals; ``checks/gate_latency``
At least 1.42 samples a cycle (WHOLE clear)     1.752                       1.752                       sign-off bench and goals
Grant in the cycle after a registered request   held in every run           held in every run           bench assertion, sign-off bench
SLVT at most 28% of cells                       6.8%                        7.5%                        ``checks/slvt_share.tcl``
Static IR drop within 3% per rail               1.60% (estimate)            1.69% (estimate)            sign-off ir
At most 24 loads on lane and fan-out registers  worst 23                    worst 23                    ``checks/fanout.tcl``
Every scan chain shifts                         17 chains                   17 chains                   ``checks/scan_shift``
DRC and LVS clean                               drc in every draw (seeds    drc in every draw (seeds    sign-off drc, lvs;
                                                1 to 4 too), LVS pass       1 to 4 too), LVS pass       ``make drc-draws ECO=2 REV=B``
Own equivalence proof decides                   no: INCONCLUSIVE            no: INCONCLUSIVE            ``make equivalence ECO=2 REV=B``
Spare check on the ECO layout                   pass, 37 used, 943 left     pass, 35 used, 962 left     ``checks/spares.py``
Power at the workload                           95.2 mW (estimate)          101.6 mW (estimate)         sign-off power
=============================================== =========================== =========================== ==============================

With WHOLE set on the later picture, the bench's workload runs the two pictures one after the other, each at 1.752 samples a cycle while it runs, so the block filters half as many samples a cycle as with the pictures overlapped (``doc/verification.rst``, ECO 2). The stage takes about 8 s, and ``make eco ECO=2 REV=B`` 9.4 s and 10.2 s against 66.6 s and 76.8 s for a rebuild of revision B (run 027).

Closed at release 1.4:

- ECO 2 in both grades, the first change of function with revision B's spares: the RTL and test patches, the query-based stage on each rebuilt revision B database, the sign-off configurations with ``base_layers`` frozen and the plan's bounds, and the whole sign-off and release run of each (runs 026 and 027);
- the ECO 2 plan and its review (``doc/design_review.rst``, Q1 to Q5): two spare BUFs on each copy's wire to the gate for slew, the crossing of the used port flops, and the halfway BUFs from basic groups, after the first choice made the router reroute 186 nets at 1,250 MHz;
- ECO 2's tests in both grades, on RTL and on each netlist: the bench's gate model with each slot's WHOLE, the read-back, refused writes, both starts, both slots set, each reset alone and the first access after it, and the workload with WHOLE measured;
- the spare check on an ECO layout with the used spares allowed, the inventory left after ECO 2 (``doc/spares.rst``), and a bad input on which both fail;
- CI now runs ECO 2's bench in both grades and the mutants and coverage on ECO 2's copy.

Open items:

- The 1.1 and ECO 1 layouts hold no spare cells. Revision B's do. ECO 2 used 37 and 35 of them, and the groups at the gate have no flop, AND2 or AND4 left (``doc/spares.rst``).
- The project's own equivalence proof did not decide on the ECO 1 netlists (INCONCLUSIVE after 9.4 minutes, run 020) or on the ECO 2 netlists (INCONCLUSIVE in both grades after seven settings, runs 026 and 027). It proves the 1.1 and revision B final netlists, and sign-off's equiv and rtl checks prove each ECO layout.

Revision C (release 1.5)
------------------------

.. figure:: layout_revc.png
   :width: 420

   Revision C at 1,125 MHz (``make picture REV=C``)

Revision C's die is 246.564 x 165.78 um, 21.3% less than the released 51,970.3 um2. The six row stores stand in one row along the north edge in back-to-back pairs, with three channels of 14.2 um that each take two pin edges, and the two pictures lie side by side in the band below them, each under its own row stores (``doc/revc.rst``). The picture shows the placed logic, the nine SRAM macros and the keep-out at the south-east corner, and marks each spare group by a square, red for the area groups and blue for the grid groups. 

Make copies the frozen sources, applies the patches of ECO 1 and ECO 2, synthesizes the copy whole and lays it out with the floorplan stages of ``flow/revc`` and the released stages, spares included. ``make signoff REV=C`` builds and signs it off (level ``celle_alf_revc``). Every figure in this table comes from run 031 (``runs/031_release.rst``), the release run of 1.5 on commit db768ff in a fresh clone with an empty build folder, whose final netlist and DEF equal the development build of run 029. Figures marked as estimates rest on the SRAMs' typical views and the specification's macro powers.

=============================================== =========================== ==============================
Target                                          Revision C, run 031         Measured by
=============================================== =========================== ==============================
Sign-off                                        SIGNOFF PASS, 28 passed;    ``make signoff REV=C``;
                                                release run 29 passed       ``signoff run --release``
Die area at most 41,577 um2, 3:2                40,875.4 um2, 246.564 x     sign-off goals, size;
                                                165.78 um                   ``checks/layout_targets.py``
Keep-out at least 36.504 x 36.72 um, clear of   36.504 x 36.72 um, no cell, ``checks/layout_targets.py``
cells, macros and signal wires                  macro or signal wire
Utilization (cells and macros over the core)    71.0%                       sign-off size
Setup at SS, TT, FF (func)                      +20.3, +151.4, +204.8 ps    sign-off slack
Hold at SS, TT, FF (func)                       +37.6, +28.5, +16.7 ps      sign-off slack
Scan shift at 100 MHz, setup at SS              +4,550.2 ps, hold as func   sign-off slack
Latency exactly 11 cycles, spread 0             11, RTL and netlist         goals; ``checks/gate_latency``
At least 1.42 samples a cycle                   1.752                       sign-off bench and goals
Grant in the cycle after a registered request   held in every run           bench assertion, sign-off bench
SLVT at most 28% of cells                       7.9%                        ``checks/slvt_share.tcl``
Static IR drop within 3% per rail               VDD 1.99%, VSS 1.95%        sign-off ir
                                                (estimate)
At most 24 loads on lane and fan-out registers  worst 23                    ``checks/fanout.tcl``
Every scan chain shifts                         17 chains                   ``checks/scan_shift``
DRC and LVS clean                               drc in every draw (seeds    sign-off drc, lvs;
                                                1 to 4 too), LVS pass       ``make drc-draws REV=C``
Signals on M1 to M7                             yes                         sign-off routing;
                                                                            ``checks/layout_targets.py``
Own equivalence proof decides                   EQUIVALENT                  ``make equivalence REV=C``
Spare area at most 2% of the cell area          1.29%, 43 groups, 870 cells ``checks/spares.py``
Placed cells                                    45,306 (36,132 synthesized) sign-off size
Power at the workload                           94.0 mW (estimate)          sign-off power
=============================================== =========================== ==============================

Against revision B at 1,125 MHz, the wire length fell by 22% and the clock insertion by 18.5 ps, setup at SS fell by 4.1 ps, and the static drop rose from 1.60% to 1.99% (run 030). The largest outline within the limit, 41,403.0 um2, closed too, with 15.6 ps more setup margin (run 029). Revision C is kept at the smallest outline in which three 14 um channels fit.

Closed at release 1.5:

- revision C at 1,125 MHz: release 1.4's function in a compact outline of 40,875.4 um2 against the limit of 41,577 um2, with every target held, signed off whole and by the release run (runs 029 and 031);
- its floorplan, derived in ``doc/revc.rst`` and built by the scripts of ``flow/revc``: one row of row stores in back-to-back pairs with shared channels, the pictures side by side below them, the pins in the released order within the band and over their registers' channels, and the outline sized by the row of row stores;
- the plan's review (``doc/design_review.rst``, C1 to C5) and two floorplans built to sign-off, of 41,403.0 and 40,875.4 um2 (runs 028 and 029), compared with revision B (run 030);
- spares re-derived for the new floorplan: groups in the middle of the two-edged channels and two gate groups for ECO 2's kinds;
- the compact outline's targets on the placed and final layouts, with region densities and a bad input on which the check fails, the views read back, and the own equivalence proof deciding on revision C's final netlist;
- CI now runs revision C's flow through scan stitching with its targets and spare check, equivalence of its netlist and its early sign-off.

Open items:

- Revision C's setup slack at SS is +20.3 ps, 4.1 ps under revision B's. Its densest region is picture 1's window logic, 37.45 um wide between the coefficient store and its delay line, which the keep-out bounds (runs 028 and 029). Its hot-spot list for the spares holds the tightest global-route area of its first build (run 028), and its final build's tightest area (97%) lies beside it.

Revision D (release 1.6)
------------------------

.. figure:: layout_revd.png
   :width: 420

   Revision D at 1,125 MHz (``make picture REV=D``)

Revision D keeps revision C's outline of 246.564 x 165.78 um and its floorplan (``doc/revc.rst``): the six row stores stand in one row along the north edge in back-to-back pairs, with three channels of 14.2 um that each take two pin edges, and the two pictures lie side by side in the band below them. The picture shows the placed logic, the nine SRAM macros and the keep-out at the south-east corner, and marks each spare group by a square, red for the area groups and blue for the grid groups.

Revision D is revision C with a clock gate in each row store's wrapper and on each port of the coefficient store, so that each macro is clocked only in the cycles that read or write it (``doc/revd.rst``). Make copies the frozen sources, applies the patches of ECO 1, ECO 2 and revision D, synthesizes the copy whole and lays it out with revision C's floorplan stages and the released stages, spares included. ``make signoff REV=D`` builds and signs it off (level ``celle_alf_revd``). Every figure in this table comes from run 035 (``runs/035_release.rst``), the release run of 1.6 on commit 9d5e319 in a fresh clone with an empty build folder, whose final netlist and DEF equal the development build of run 034. Figures marked as estimates rest on the SRAMs' typical views and the specification's macro powers.

=============================================== =========================== ==============================
Target                                          Revision D, run 035         Measured by
=============================================== =========================== ==============================
Sign-off                                        SIGNOFF PASS, 28 passed;    ``make signoff REV=D``;
                                                release run 29 passed       ``signoff run --release``
Power at the workload at most 75.0 mW           71.8 mW (estimate), 93.97   sign-off power and goals
                                                in revision C
Die area at most 41,577 um2, 3:2                40,875.4 um2, 246.564 x     sign-off goals, size;
                                                165.78 um                   ``checks/layout_targets.py``
Keep-out at least 36.504 x 36.72 um, clear of   36.504 x 36.72 um, no cell, ``checks/layout_targets.py``
cells, macros and signal wires                  macro or signal wire
Setup at SS, TT, FF (func)                      +37.6, +192.5, +237.2 ps    sign-off slack
Hold at SS, TT, FF (func)                       +43.1, +28.1, +16.6 ps      sign-off slack
Scan shift at 100 MHz, setup at SS              +4,448.5 ps, hold as func   sign-off slack
Latency exactly 11 cycles, spread 0             11, RTL and netlist         goals; ``checks/gate_latency``
At least 1.42 samples a cycle                   1.752                       sign-off bench and goals
Output transfers equal to revision C's          691,959 in 13 runs, RTL and ``make compare-revc REV=D``
                                                final netlists
Grant in the cycle after a registered request   held in every run           bench assertion, sign-off bench
SLVT at most 28% of cells                       7.1%                        ``checks/slvt_share.tcl``
Static IR drop within 3% per rail               VDD 1.90%, VSS 1.88%        sign-off ir
                                                (estimate)
At most 24 loads on lane and fan-out registers  worst 23                    ``checks/fanout.tcl``
Every scan chain shifts                         17 chains                   ``checks/scan_shift``
DRC and LVS clean                               drc in every draw (seeds    sign-off drc, lvs;
                                                1 to 4 too), LVS pass       ``make drc-draws REV=D``
Signals on M1 to M7                             yes                         sign-off routing;
                                                                            ``checks/layout_targets.py``
Own equivalence proof decides                   EQUIVALENT                  ``make equivalence REV=D``
Spare area at most 2% of the cell area          1.21%, 40 groups, 815 cells ``checks/spares.py``
Placed cells                                    45,415 (36,225 synthesized) sign-off size
=============================================== =========================== ==============================

The gates save 18.10 mW on the row stores and 3.66 mW on the coefficient store, as the Liberty energies of the idle clock edges give, and the clock tree 0.37 mW more (run 034). Each gate is sized to ICGx8DC and hung two buffer levels above its nearest clock leaf, which leaves 4,871 hold buffers against revision C's 5,034 and gives 17.3 ps more setup at SS (run 033).

Closed at release 1.6:

- revision D at 1,125 MHz: revision C's function, outline and floorplan at 71.8 mW against the goal of 75.0 mW and revision C's 93.97 mW at the workload (estimates), with every target held, signed off whole and by the release run (runs 034 and 035);
- the power table of revision C by component and the plan of the measures with their savings from the Liberty energies (``doc/revd.rst``), and its review (``doc/design_review.rst``, D1 to D3);
- the macro clock gates designed in the wrappers and placed in the tree by the clock tree stage, sized and hung two levels above the leaves after three places were built (runs 032 and 033);
- revision D's tests: checks that every macro access gets exactly one gated clock edge and no idle cycle gets one, a reset bench with a coefficient write in the first cycle after each reset, the comparison of every output transfer with revision C's in RTL and on the final netlists, and thirteen hand-made mutants of the gates, all caught (``doc/verification.rst``, Revision D);
- the views of revision D read back, and the own equivalence proof deciding on its final netlist;
- CI now runs revision D's bench, its flow through scan stitching with its targets and spare check, its comparison with revision C in RTL, equivalence of its netlist and its early sign-off;
- the README shortened to the newest release, with the earlier releases' pictures and tables moved unchanged to ``doc/releases.rst``, and the die named correctly in revision C's sign-off configuration.

Open items:

- Revision D's tightest global-route area is 111%, against revision C's 97%, at the same place on picture 1's delay line pin edge, and its clock skew 39.1 ps against 31.5 ps, because the gates hang two levels above the leaves. Both route and time with margin (runs 033 and 034).
- Revision D has 6 clock pins with edges over 60 ps at TT, inside its tree where sign-off does not check: its four row store gates' clock pins (81 to 89 ps) and two tree buffers (``make clock-slews REV=D``).

Revision E (release 1.7)
------------------------

.. figure:: layout_reve.png
   :width: 420

   Revision E at 1,125 MHz (``make picture REV=E``)

Revision E keeps revision C's outline of 246.564 x 165.78 um and its floorplan (``doc/revc.rst``): the six row stores stand in one row along the north edge in back-to-back pairs, with three channels of 14.2 um that each take two pin edges, and the two pictures lie side by side in the band below them. The picture shows the placed logic, the nine SRAM macros and the keep-out at the south-east corner, marks each spare group by a square, red for the area groups and blue for the grid groups, and draws the SRAM clock buffers in green with a line to each of their sinks.

Revision E is revision D's sources, netlist and placed layout with a new clock plan (``doc/reve.rst``). The register tree takes two BUFx8 of delay ahead of its trunk, the row stores are clocked from a branch that leaves ahead of that delay, and the delay lines and the coefficient store's read port from branches on the trunk, so that every SRAM on ``clk`` is clocked 44 to 66 ps ahead of the registers at FF. The hold repairs keep the margins measured on revision D's layout (7 ps after the tree and global routing, 5 ps in the ECO) in place of 20 and 10 ps. ``make signoff REV=E`` builds and signs it off (level ``celle_alf_reve``). Every figure in these tables comes from run 040 (``runs/040_release.rst``), the release run of 1.7 on commit 2eed28b in a fresh clone with an empty build folder, whose final netlist and DEF equal the development build of run 038. Figures marked as estimates rest on the SRAMs' typical views and the specification's macro powers.

=============================================== =========================== ==============================
Target                                          Revision E, run 040         Measured by
=============================================== =========================== ==============================
Sign-off                                        SIGNOFF PASS, 28 passed;    ``make signoff REV=E``;
                                                release run 29 passed       ``signoff run --release``
Power at the workload at most 75.0 mW           71.8 mW (estimate), 73.7    sign-off power and goals;
                                                mW on a stream (run 039)    ``make stream-power``
Die area at most 41,577 um2, 3:2                40,875.4 um2, 246.564 x     sign-off goals, size;
                                                165.78 um                   ``checks/layout_targets.py``
Keep-out at least 36.504 x 36.72 um, clear of   36.504 x 36.72 um, no cell, ``checks/layout_targets.py``
cells, macros and signal wires                  macro or signal wire
Setup at SS, TT, FF (func)                      +42.1, +166.4, +215.6 ps    sign-off slack
Hold at SS, TT, FF (func)                       +26.4, +16.7, +9.8 ps       sign-off slack
Scan shift at 100 MHz, setup at SS              +4,488.5 ps, hold as func   sign-off slack
Latency exactly 11 cycles, spread 0             11, RTL and netlist         goals; ``checks/gate_latency``
At least 1.42 samples a cycle                   1.752                       sign-off bench and goals
Output transfers equal to revision C's          691,959 in 13 runs, final   ``make compare-revc REV=E``
                                                netlists
Grant in the cycle after a registered request   held in every run           bench assertion, sign-off bench
SLVT at most 28% of cells                       7.8%                        ``checks/slvt_share.tcl``
Static IR drop within 3% per rail               VDD 2.10%, VSS 2.07%        sign-off ir
                                                (estimate)
At most 24 loads on lane and fan-out registers  worst 23                    ``checks/fanout.tcl``
Every scan chain shifts                         17 chains                   ``checks/scan_shift``
DRC and LVS clean                               drc in every draw (seeds    sign-off drc, lvs;
                                                1 to 4 too), LVS pass       ``make drc-draws REV=E``
Signals on M1 to M7                             yes                         sign-off routing;
                                                                            ``checks/layout_targets.py``
Own equivalence proof decides                   EQUIVALENT                  ``make equivalence REV=E``
Spare area at most 2% of the cell area          1.24%, 40 groups, 815 cells ``checks/spares.py``
Netlist and placed layout are revision D's      equal, file by file         ``make check-start REV=E``
=============================================== =========================== ==============================

The clock plan's own targets, against revision D's release build (run 035), measured by the project's scripts on both final layouts (run 038):

=============================================== =============== =============== ==========================
Target of the clock plan                        Revision D      Revision E      Measured by
=============================================== =============== =============== ==========================
Hold buffers on SRAM inputs, at least 80% fewer 901             3 (99.7% fewer) ``make hold-buffers``
No more hold buffers on any other class         458 D, 3,131    292 D, 1,418    ``make hold-buffers``
                                                SI, 91 other,   SI, 16 other,
                                                290 SI and      1 SI and
                                                other, 0 D and  other, 1 D and
                                                other           other (missed)
Setup at SS no worse than +37.6 ps              +37.6 ps        +42.1 ps        sign-off slack
Power at the workload at most 71.83 mW          71.833 mW       71.832 mW       sign-off power
                                                                (estimate)
Tightest global-route area under 111%           111%            105%            global route log
Register clock skew at most 31.5 ps             39.1 ps         23.8 ps         sign-off clocks
SRAM offsets at FF, apart from the registers    -8.8 to +11.4   -43.7 to -65.6  ``make macro-clocks``
                                                ps              ps (write port
                                                                -0.8 ps)
Placed cells                                    45,415          42,223          sign-off size
Clock pins over 60 ps at TT                     6               0               ``make clock-slews``
=============================================== =============== =============== ==========================

One buffer, whose chain reaches both a register's D and other logic, forms a class that revision D did not have, so that target is missed by one buffer; register D and that class together fell from 458 to 293. The power is revision D's within 0.002 mW: the hold buffers take 0.169 mW less and the SRAM branches and the register delay 0.149 mW more (run 038). The clock insertion at SS rose from 223.1 to 280.2 ps, which the chip's clock must allow for (``doc/integration.rst``).

Closed at release 1.7:

- revision E at 1,125 MHz: revision D's function, netlist, placement, outline and floorplan, with its SRAMs clocked 44 to 66 ps ahead of the registers at FF, 3 hold buffers on SRAM inputs against 901 and 1,731 in all against 4,871, every target held, signed off whole and by the release run (runs 038 and 040);
- the hold buffers measured by the endpoint class that they serve (``make hold-buffers``), and the repair margins derived from what each stage's estimate loses against sign-off's extraction (``make hold-margin``, run 036): 7 ps after the tree and global routing and 5 ps in the ECO, in place of 20, 15 and 10 ps;
- the SRAM clock plan in ``doc/reve.rst``, with each offset derived from the SRAMs' hold, the registers' clock to output, the uncertainty, 5% OCV and the lost common path, bounded by the read paths' hold at SS, and its review (``doc/design_review.rst``, E1 to E5), which led to the kept structure after eight structures were built (run 037);
- the power of a picture stream at the full rate, measured for revisions D and E after the method gave sign-off's workload figure within 0.09%: 73.70 and 73.69 mW with both slots busy, under the goal of 75.0 mW (run 039, estimates);
- every clock pin's edge checked against 60 ps at TT, the tree's own pins included (``make clock-slews``): none over it in revision E;
- CI now runs revision E's landing checks and shows that its netlist and stitched layout are revision D's.

Open items:

- In revision E one hold buffer serves both a register's D and other logic, a class that revision D did not have, so "no more hold buffers on any other class" is missed by one buffer (run 038).
- Revision E's power is revision D's within 0.002 mW (71.832 against 71.833 mW, estimates): the new clock buffers take back most of what the hold buffers saved, because most remaining hold buffers switch only with scan data.
- Revision E's hold slack at FF is +9.8 ps against revision D's +16.6 ps, because the repairs keep the measured margins. Its static drop rose from 1.90% to 2.10%, at the delay line branch buffer of picture 1 on the south edge, 43 um below the feed row (run 038).
- Revision E's clock insertion is 280.2 ps at SS against 223.1 ps, because two buffers of delay stand ahead of every register, so that the row stores can be clocked ahead of them. The chip's clock balance must allow for it.
- Revision E's coefficient store write port keeps 3 hold buffers and revision F's 4, because its gate stays on the port clock's trunk, the earliest net of that tree.
- Revision E's detailed routing leaves 3 spacing faults on M4 at the coefficient store's pin edge after 30 rounds, which the ECO's incremental routing clears (run 037).

Revision E at 1,250 MHz (release 1.8)
-------------------------------------

.. figure:: layout_1250_reve.png
   :width: 420

   Revision E at 1,250 MHz (``make picture REV=E GRADE=1250``)

Revision E keeps revision C's outline of 246.564 x 165.78 um and its floorplan in both grades (``doc/revc.rst``): the six row stores stand in one row along the north edge in back-to-back pairs, with three channels of 14.2 um that each take two pin edges, and the two pictures lie side by side in the band below them. The picture shows the placed logic, the nine SRAM macros and the keep-out at the south-east corner, marks each spare group by a square, red for the area groups and blue for the grid groups, and draws the SRAM clock buffers in green with a line to each of their sinks. Revision E at 1,125 MHz is drawn in the section of release 1.7.

Revision E clocks its SRAMs ahead of the registers on branches of their own (``doc/reve.rst``). At 1,250 MHz it is revision E's RTL synthesized for 800 ps, with the same clock structure, hold margins measured on its own first build and the bounds of its SRAM clocks derived again for the shorter period (``doc/reve_1250.rst``). ``make signoff REV=E GRADE=1250`` builds and signs it off (level ``celle_alf_1250_reve``). The figures of revision E at 1,125 MHz come from run 040, the release run of 1.7 on commit 2eed28b. Those of the 1,250 MHz grade come from run 044, the release run of 1.8 on commit 5630a38, whose final netlist and DEF equal the development build of run 043. Figures marked as estimates rest on the SRAMs' typical views and the specification's macro powers.

=============================================== =========================== =========================== ==========================
Target                                          1,125 MHz, run 040          1,250 MHz, run 044          Measured by
=============================================== =========================== =========================== ==========================
Sign-off                                        SIGNOFF PASS, 28 passed;    SIGNOFF PASS, 28 passed;    ``make signoff REV=E``;
                                                release run 29 passed       release run 29 passed       ``signoff run --release``
Power at the workload at most 75.0 mW (1,250    71.8 mW, 73.7 mW on a       76.5 mW, 78.8 mW on a       sign-off power;
MHz: 78.9 mW)                                   stream (estimates)          stream (estimates)          ``make stream-power``
Die area at most 41,577 um2, 3:2, keep-out of   40,875.4 um2, keep-out      40,875.4 um2, keep-out      sign-off size;
36.504 x 36.72 um clear of cells and wires      clear                       clear                       ``checks/layout_targets.py``
Setup at SS, TT, FF (func)                      +42.1, +166.4, +215.6 ps    +26.9, +113.4, +158.7 ps    sign-off slack
Hold at SS, TT, FF (func)                       +26.4, +16.7, +9.8 ps       +19.9, +12.1, +8.0 ps       sign-off slack
Scan shift at 100 MHz, setup at SS              +4,488.5 ps, hold as func   +3,549.8 ps, hold as func   sign-off slack
Latency exactly 11 cycles, spread 0             11, RTL and netlist         11, RTL and netlist         goals; ``checks/gate_latency``
At least 1.42 samples a cycle                   1.752                       1.752                       sign-off bench and goals
Output transfers equal to revision C's          691,959 in 13 runs          692,157 in 13 runs          ``make compare-revc``
SLVT at most 28% of cells                       7.8%                        22.4%                       ``checks/slvt_share.tcl``
Static IR drop within 3% per rail               2.10% (estimate)            2.25% (estimate)            sign-off ir
At most 24 loads on lane and fan-out registers  worst 23                    worst 23                    ``checks/fanout.tcl``
Every scan chain shifts                         17 chains                   17 chains                   ``checks/scan_shift``
DRC and LVS clean, signals on M1 to M7          yes, drc seeds 1 to 4 too   yes, drc seeds 1 to 4 too   sign-off drc, lvs, routing;
                                                                                                        ``make drc-draws``
Own equivalence proof decides                   EQUIVALENT                  EQUIVALENT                  ``make equivalence``
Spare area at most 2% of the cell area          1.24%, 40 groups            1.26%, 42 groups, reach     ``checks/spares.py``
                                                                            27.5 um
=============================================== =========================== =========================== ==========================

The grade's own targets, against revision E at 1,125 MHz and revision B at 1,250 MHz (run 023), measured by sign-off and the project's scripts:

=============================================== =========== =========== =========== ===========================
Target of the grade                             E, 1,125    E, 1,250    B, 1,250    Measured by
=============================================== =========== =========== =========== ===========================
Setup at SS met with OCV (ps)                   +42.1       +26.9       +24.0       sign-off slack
Power at the workload at most 78.9 mW           71.83       76.46       101.56      sign-off power (estimates)
Hold buffers on SRAM inputs at most 10          3           1           not counted ``make hold-buffers``
Hold buffers, all classes                       1,731       1,481       not counted ``make hold-buffers``
No clock pin over 60 ps at TT                   0           0           not counted ``make clock-slews``
Register clock skew at most 31.5 ps             23.8        26.6        not counted sign-off clocks
Tightest global-route area at most 111%         105%        98%         119%        global route log
Spares within 2% of the cell area               1.24%       1.26%       1.56%       ``checks/spares.py``
Placed cells                                    42,223      42,691      49,191      sign-off size
=============================================== =========== =========== =========== ===========================

Setup at SS of the grade ends on the reset bound (``rst_n``, +26.9 ps) and the gate inputs (+28.2 ps), whose budgets are fixed in ps, as the plan foretold (+25 ps); the ALF product stages that bound revision B keep +83.0 ps, because synthesis at 800 ps gave them SLVT cells (22.4% of the cells). The hold buffers by class, the SRAM offsets and the power by component are in run 043.

Closed at release 1.8:

- revision E at 1,250 MHz in the compact outline, planned (``doc/reve_1250.rst``), reviewed (``doc/design_review.rst``, G1 to G7) and built twice: the hold margins measured on its first build (5, 6 and 4 ps), the route fault rounds that clear a short at the coefficient store's read data pins, and every target of the grade held (runs 042 and 043);
- the shift constraints, under which OpenSTA now times every register with the kit's own Liberty: the scan flops' own select is held at 1 rather than ``scan_en``, which left the registers behind the clock gates unclocked (run 041);
- the hand-off timing views: one view SDC for each mode and corner, the reset bounds stated as the block states them, the crossings between ``clk`` and ``pclk`` timed under the view SDC, and a read-back of both modes at all three corners held to 2.0 ps of the block (run 041).
- the eleven released configurations rebuilt with release 1.7's hashes and, since their shift constraints changed, signed off whole again, each with SIGNOFF PASS (run 044).

Open items:

- At 1,250 MHz the router's faults at the coefficient store's read data pins, which stand 24 nm from the macro's own supply straps, are cleared by routing the nets around them again (``flow/route_faults.tcl``), which treats the symptom; the stage stops if one is left (runs 042 and 043).
- Revision E at 1,250 MHz draws 78.81 mW on a picture stream with both slots busy, 0.09 mW under the workload's goal of 78.9 mW (run 043, estimate). Its tree's hold margin of 5 ps, set on the first build, is 0.1 ps under the 99% of its own build, which the global routes' repair covers.

Release 1.9
-----------

.. figure:: layout_revf.png
   :width: 420

   Revision F (``make picture REV=F``), with the row store halves and the SRAM clock buffers marked

Revision F keeps revision C's outline of 246.564 x 165.78 um, its pins and its keep-out (``doc/revf.rst``). The twelve row store halves, 16.72 x 84 um each, stand in one row flush with the north edge. Each row store's low half (MY) and high half (R0) face one channel of 6.912 um, so the six channels each take the two pin edges of one store, and each half has its own clock gate at the top of its channel. The two pictures lie side by side in the band below, where revision E has them.

Revision F is revision E at 1,125 MHz with ``sram_256x256`` holding bits 127 to 0 in one ``fakeram_256x128`` and bits 255 to 128 in another, each behind a clock gate of its own (``doc/revf.rst``). No other RTL changes. ``make signoff REV=F`` builds and signs it off (level ``celle_alf_revf``). Its figures come from run 048, the release run of 1.9 on commit 09087c1, whose final netlist and DEF equal the build of run 047. Revision E's figures are those of run 040, the release run of 1.7 on commit 2eed28b, and its hold buffers, clock pins and global routes were measured on the same final layout in run 038. The scan shift row is the exception. Since run 041 the shift constraints time every register behind the clock gates, so revision E's row gives its figure under them, from its whole sign-off in run 044. Figures marked as estimates rest on the SRAMs' typical views and the specification's macro powers.

=============================================== =========================== =========================== ==============================
Target                                          Revision F, run 048         Revision E, 1,125 MHz       Measured by
=============================================== =========================== =========================== ==============================
Sign-off                                        SIGNOFF PASS, 28 passed;    SIGNOFF PASS, 28 passed;    ``make signoff REV=F``;
                                                release run 29 passed       release run 29 passed       ``signoff run --release``
Power at the workload at most 75.0 mW           73.8 mW, 75.7 mW on a       71.8 mW, 73.7 mW on a       sign-off power;
                                                stream (estimates)          stream (estimates)          ``make stream-power``
Die area at most 41,577 um2, 3:2, keep-out of   40,875.4 um2, keep-out      40,875.4 um2, keep-out      sign-off size;
36.504 x 36.72 um clear of cells and wires      clear                       clear                       ``checks/layout_targets.py``
Pins, their order and shapes equal to           equal, 321 pins             the reference               ``make check-pins REV=F``
revision E's
Twelve halves in one north row, six channels    6.912 um, 0 failures        not applicable              ``checks/layout_targets.py``
of at least 6.808 um                                                                                    ``--compact --halves``
Setup at SS, TT, FF (func)                      +27.8, +124.9, +175.7 ps    +42.1, +166.4, +215.6 ps    sign-off slack
Hold at SS, TT, FF (func)                       +21.8, +13.0, +8.4 ps       +26.4, +16.7, +9.8 ps       sign-off slack
Scan shift at 100 MHz, setup at SS              +3,033.5 ps, hold as func   +3,519.8 ps, hold as func   sign-off slack
                                                                            (run 044)
Latency exactly 11 cycles, spread 0             11, RTL and netlist         11, RTL and netlist         goals; ``checks/gate_latency``
At least 1.42 samples a cycle                   1.752                       1.752                       sign-off bench and goals
Output transfers equal to revision C's          691,959 in 13 runs          691,959 in 13 runs          ``make compare-revc REV=F``
SLVT at most 28% of cells                       16.8%                       7.8%                        ``checks/slvt_share.tcl``
Static IR drop within 3% per rail               2.36% (estimate)            2.10% (estimate)            sign-off ir
At most 24 loads on lane and fan-out registers  worst 23                    worst 23                    ``checks/fanout.tcl``
Every scan chain shifts                         17 chains                   17 chains                   ``checks/scan_shift``
DRC and LVS clean, signals on M1 to M7          yes, drc seeds 1 to 4 too   yes, drc seeds 1 to 4 too   sign-off drc, lvs, routing;
                                                                                                        ``make drc-draws REV=F``
Own equivalence proof decides                   EQUIVALENT                  EQUIVALENT                  ``make equivalence REV=F``
Spare area at most 2% of the cell area          1.55%, 53 groups, reach     1.24%, 40 groups            ``checks/spares.py``
                                                28.1 um
Hold buffers on SRAM inputs at most 10          4                           3                           ``make hold-buffers REV=F``
Hold buffers, all classes                       2,201                       1,731                       ``make hold-buffers REV=F``
No clock pin over 60 ps at TT                   1, 63.7 ps (missed)         0                           ``make clock-slews REV=F``
Register clock skew at most 31.5 ps             25.0 ps                     23.8 ps                     sign-off clocks
Tightest global-route area at most revision     94%                         105%                        global route log
E's 105%
Placed cells                                    42,767                      42,223                      sign-off size
Cell area                                       7,469.2 um2                 7,299.4 um2                 sign-off size
Wire length                                     431,744 um                  383,871 um                  sign-off size
=============================================== =========================== =========================== ==============================

Closed at release 1.9:

- revision F at 1,125 MHz, revision E with each row store built from two ``fakeram_256x128`` halves and fifteen macros in all, planned (``doc/revf.rst``), reviewed (``doc/design_review.rst``, F1 to F5) and built with revision E's function, pins, outline, keep-out and latency. It signs off with SIGNOFF PASS, draws 73.79 mW at the workload against revision E's 71.83 mW (estimates), keeps 4 hold buffers on SRAM inputs, and its tightest global-route area is 94% against revision E's 105% (run 048);
- its floorplan of twelve halves in one north row and six channels of 6.912 um, with a clock gate for each half fixed at the top of its channel, held by ``checks/layout_targets.py --compact --halves``, and its pins held to revision E's stitched layout by ``make check-pins REV=F``, both in CI's landing checks of revision F;
- CI with revision F's landing checks, which passed in 1,094 s on the release commit, within its aim of 20 minutes (run 048);
- revision F's tests: the project's own model of the half, the macro clock checks bound to all twelve halves, and the output transfers equal to revision C's, 691,959 in 13 runs, on the RTL and the final netlists (``doc/verification.rst``, Revision F).

Open items:

- Revision F misses the target of no clock pin over 60 ps at TT: one leaf buffer's input, on a long net of the tree that reaches the spare flops in the channels, has 63.7 ps (60.9 ps on run 046's build). Four changes to the tree moved such edges to other pins without removing them (run 046).
- Revision F's setup at SS is +27.8 ps against revision E's +42.1 ps and the plan's +42 ps, on the reset bound: placement put the reset synchronizer 228 um from the ``rst_n`` pin. Its power is 1.96 mW over revision E's and its wire 12% longer, because the narrow channels hold no registers and the row stores' logic shares the band with the lanes (run 047). On a stream with both slots busy it draws 75.72 mW, over the workload's goal of 75.0 mW, and 74.78 mW over one period of the stream (run 048, estimates).
- Number 13 of revision F's draw of mutants survives. It holds the high half's write enable of picture 0's row store 1 at 1, which no test can reach, because every word that a band reads is written again in that band before any later read (``doc/verification.rst``, Revision F).
