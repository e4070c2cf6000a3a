Design review
=============

The plan was reviewed against the requirements before the RTL was written, and again later from the plan and requirements alone. Each finding below came with a failing case. The last column names the bench run (``+test=NAME`` of ``tb/celle_alf_tb.sv``) or the flow step that shows the fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Pair sums reach 2046, so a signed 11 x 8 product wraps. A flat area at 600 with c0 to c7 at 2 and c8 at 32 gave 88.
     - Products are 11-bit unsigned by 8-bit signed, 19 bits, summed to 23 bits.
     - ``coef`` (flat 600, extremes -128 and 127, clipping at 0 and 1023)
   * - R2
     - high
     - Switching sets by scan position gives the carried rows the band's own set, and the last two pairs of a CTU the next CTU's set.
     - A tag per slot names the CTU of the sample at each stage. Four sets and four parameter records per picture.
     - ``ctu`` (a different set and class in every CTU, luma and chroma)
   * - R3
     - high
     - Windows that stop with the scan lose an SAO row after a two-cycle input gap.
     - Each window moves with the valid bit of the stage that fills it.
     - ``gaps``
   * - R4
     - high
     - Padding slots advance without a credit, so results are dropped while the writeback is not ready.
     - The scan takes no slot after a refused edge, padding slots included, so the 16-entry output queue cannot overflow. An assertion in the queue holds it.
     - ``backpressure``
   * - R5
     - high
     - When the slots swap roles, a request is compared with the wrong counter and never granted.
     - The request names its slot, and the rule is stated per slot.
     - ``gate``
   * - R6
     - high
     - A start toggle cleared by one domain's reset makes a phantom start.
     - Four-phase start handshake; the core acts only on a request it has seen low since its reset.
     - ``core_reset``, ``port_reset``
   * - R7
     - high
     - A port reset clears the busy bit, so a coefficient write right after it reaches a running slot.
     - The busy view resets to busy and the port acknowledges nothing until it has refilled.
     - ``port_reset``
   * - R8
     - medium
     - The advance enable drives about 450 loads and the set select 72.
     - Clock gates per group of about 24 registers; enable and select registers cloned in the RTL.
     - fan-out script on the synthesized and final netlists
   * - R9
     - medium
     - One lane gives 0.92 samples per cycle against 1.416 needed.
     - Two lanes per picture.
     - ``workload`` (``FIGURE samples_per_cycle``)
   * - R10
     - medium
     - Results at the right end of a band, the picture bottom and a virtual boundary would complete early if the window were the samples actually used.
     - The window is the fixed 9 x 9 footprint; padding slots complete it outside the picture.
     - every run (``FIGURE latency_cycles``, checked on every sample)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or outcome
     - Covered by
   * - S1
     - high
     - Motion fetch for the next picture asks before its slot is started. The slot does not hold the later picture yet, so the gate grants rows of the reference that are not filtered.
     - Each start and each request carries the picture's parity. A request waits until its slot has started the picture of that parity.
     - ``gate``
   * - S2
     - high
     - A one-cycle gap after a slot makes its delay-line write meet the next slot's read on the single port.
     - Reads have priority; a one-word holding register writes in the next cycle.
     - ``gaps`` (one-cycle gaps after even and odd slots)
   * - S3
     - high
     - The virtual-boundary rules of SAO and ALF are this design's own. If the standard treats a neighbour across the boundary as available, the reference picture differs.
     - Open. The standard's text and conformance streams are not at hand, so the rules stay as specified and are listed as an open risk.
     - not covered
   * - S4
     - medium
     - Overlap columns are filtered as picture edges and sent east, so neighbouring instances send different values for the same columns.
     - OWNED gives the first and last owned group; only owned pairs are sent.
     - ``edges``
   * - S5
     - medium
     - After back-pressure the output queue keeps a backlog, so later results take longer than the latency with ready high.
     - The scan gives up one slot for each refused edge, and refused edges are not counted in the latency.
     - ``backpressure``

Third review
------------

The third review read the repository at the RTL freeze (commit f278ce3) against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or outcome
     - Covered by
   * - T1
     - medium
     - The delay line's tail register, 80 registers and their multiplexers, holds the record of the fourth padding slot when a pair has an odd slot count. No result reads that record, so the register serves no function.
     - The record holds rows ``Hc+2`` and ``Hc+3``, below the picture, which the boundary rules never read (:doc:`specification`, Delay line). The register and its selection are removed. The synthesized netlist has 206 registers and 466 cells fewer, and setup slack at SS rose from +26.5 to +39.9 ps (run 012).
     - ``edges`` (pictures of 66, 74 and 130 rows, with odd chroma slot counts), and every other run; mutants (run 012)
   * - T2
     - low
     - A make target carried the name of the equivalence tool, outside ``tools/``.
     - The target is ``equivalence``. No other file outside ``tools/`` names the four tools, their commands or their options.
     - a search of every file outside ``tools/``
   * - T3
     - medium
     - The tightest global-route area of run 011, at (158.5, 114.0) um on row store 1's pin edge, is at 119% of what the detailed router can fill, which leaves no room for a later ECO there.
     - The read-data buses of row stores 0 and 1 cross row stores 1 and 2 on M6 to the read multiplexers and read record in the east strip. Holding the row store's data registers, and then also their read multiplexers, in the channel between row stores 0 and 1 made routing worse in both tries, so the placement is unchanged (run 013).
     - ``make congestion`` on the global routes

Fourth review
-------------

The fourth review rebuilt release 1.0 (commit e9c9b62) from a clean clone and ran the mutants check with two further draws, ``--seed 2`` and ``--seed 3``, which leave three survivors that the default draw never makes (U1 to U3, run 016). It also found that the release was claimed as a tag that the repository does not hold (U4), and that the drc deck had seen one draw of windows only (U5).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or outcome
     - Covered by
   * - U1
     - low
     - Seed 2, control survivor 92: picture 1's row store reloads the record read's target from the loader's address in every cycle rather than only with the read request (``rtl/row_store.sv:129``).
     - No input can expose it, so it stays listed. The loader loads the address only when it begins a load, at the same edge at which it raises the read, and the next load comes 32 or more cycles later. The read is served within two cycles, because only a data read goes before it, so the target equals the held one (:doc:`verification`, Mutants).
     - not coverable; a probe on a copy of the RTL in all twelve runs at three bench seeds (run 016)
   * - U2
     - medium
     - Seed 3, survivor 2: bit 2 of picture 0's first owned group held at 0 in the chroma bound (``rtl/band_scan.sv:281``) sends four more chroma pairs. No picture on slot 0 owned a first group with bit 2 set, only groups 0 and 1.
     - The case ``owned_right``, 2048 x 8 on slot 0 with groups 510 to 511, sets every bit of the first owned group but bit 0, and runs in ``model_case``. The design is unchanged.
     - ``model_case`` (``owned_right``, and ``owned_right_slot1`` for the same fault in picture 1); mutants with ``--seed 3``
   * - U3
     - low
     - Seed 3, survivor 13: picture 0's delay line copies the odd half of the fetched word after every slot taken, not only after an even slot (``rtl/delay_line.sv:97``).
     - No input can expose it, so it stays listed. The slot taken before an odd slot is always the even slot of the same pair, and its copy overwrites the extra one before any odd slot reads the copy (:doc:`verification`, Mutants).
     - not coverable; a probe on a copy of the RTL in all twelve runs at three bench seeds (run 016)
   * - U4
     - low
     - The README named release 1.0 as tag ``v1.0``, but the repository holds only the branch, so a clone cannot find the release by that name.
     - The README lists each release by its commit in a table that lands with the repository, and claims no tag.
     - README, Releases
   * - U5
     - medium
     - The drc check runs the deck on 107 of the die's 532 windows, weighted towards those with the most wires, and release 1.0 was judged on one draw of them.
     - Each 1.1 layout is checked with the draws of seeds 1 to 4 as well as the default draw. The deck has still not seen the whole die, and the release notes say so.
     - drc with ``--seed 1`` to ``--seed 4`` on both grades' final layouts (run 019)

ECO 1 review
------------

Before the patch was final, the ECO 1 plan (:doc:`eco1`), its RTL patch and the specification were reviewed by a reviewer with no part in the plan, who worked resets, a write racing a start, the crossing, records at a picture boundary, fan-out, hold at FF, setup at 800 ps and scan through the RTL, a synthesis of the patched RTL and the 1.1 layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or outcome
     - Covered by
   * - E1
     - high
     - The ECO's bench was the frozen bench, which never writes CONTROL. A copy of the patched RTL with the SAO gate in ``coef_loader`` removed passed every run, and so would ``control_load`` stuck at 0 or a lost refusal or read term. The frozen ``csr`` run even read 0x106 as unmapped.
     - ``eco/eco1_tests.patch``: CONTROL in the reference and the bench, checks in the ``csr``, ``port_reset`` and ``core_reset`` runs, and three bypass cases in ``model_case`` (:doc:`verification`, ECO 1). The removed gate now fails four runs.
     - ``csr``, ``port_reset``, ``core_reset``, ``model_case`` of the patched copy; mutants on the patched RTL
   * - E2
     - low
     - The plan said that every register other than the eight new ones keeps its name in the patched synthesis. Seven keep their RTL names but change the suffix for the register's kind (the four ALF enable bits of the own records, and ``picture_done``, ``withhold`` and ``withheld_slots[0]`` of picture 1's queue).
     - The plan names the seven. The layout keeps its names, and equivalence pairs them by their RTL names.
     - sign-off equiv and rtl on each ECO layout (run 020)
   * - E3
     - low
     - The plan's cell table read as holding CONTROL through a port reset, its scan rule allowed a new register to end a chain next to the geometry copies, its count was 60 cells against the script's 62, and it gave input hold at SS and setup for one grade only.
     - The plan now follows the script: the clear in the port reset, the nearest flop of the register's own unit that already has a successor, 62 cells, and both grades' setup with hold at FF.
     - scan shift and scan chain checks on each ECO layout; sign-off slack (run 020)

Checked and found sound by the review: the 12 frozen runs on the patched RTL; its own bypass run over 109,824 results (every CONTROL value on both slots, back-to-back pictures with different CONTROL, a refused write one access after START, a port reset mid-picture); a write cannot race the core's copy, because any write after the START access sees the start request high; the existing qualified crossing of ``u_port.g_geometry*`` covers CONTROL, and a port reset clears it on the same edge as the request; upper records are loaded only after band 0 and come from records written through the gate; the copy to the record gates is a full cycle with overlapping clock arrivals; each copy drives 7 or 3 loads and each port register 4; and the 8 new flops sit inside chains 7, 10 and 16. A core reset with a bypass on was checked by reasoning in the review and is simulated in the ``core_reset`` run of the patched copy.


Spare-cell review
-----------------

The spare-cell plan of revision B (:doc:`spares`) was reviewed by a reviewer with no part in it, who had the requirements, the specification, run 020 and the plan. A first draft of the spare stage and of the spare check already existed and had built both grades once, so the reviewer also ran the draft's planner and check, read-only, on copies of those layouts, and read the first 1,125 MHz sign-off. The findings below changed the plan, the stage, the check and the Makefile before any of them was committed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or outcome
     - Covered by
   * - P1
     - high
     - On the draft's final 1,125 MHz layout, 288 logic cells were more than 30 um from a complete group, the worst a hold buffer at (226.8, 2.3) um, 89.5 um away. 257 were hold buffers at the pin edge of picture 1's row store 2 and 31 port buffers at the die edges, all added after the spare stage where global placement had no cell.
     - The stage also reaches each pin (3 um into the core, moved out of any macro) and a point every 4 um along each macro's pin edge, and works to 26 um instead of 25.
     - spare check on each final layout, in ``make signoff REV=B``: largest distance 27.2 um (1,125 MHz) and 28.8 um (1,250 MHz), run 023
   * - P2
     - high
     - ``make signoff REV=B`` rebuilt the grade's 1.1 layout from revision B's netlist: its sub-make for the frozen start took the exported ``NETLIST`` of its caller. The frozen check then compared revision B with another layout of its own netlist, and ``build/final`` no longer matched release 1.2's hashes. The same leak had made CI's 1,250 MHz landing checks lay out and prove the 1,125 MHz netlist since release 1.1.
     - ``NETLIST`` is set from the build folder instead of defaulted, the frozen start is built with the grade's own netlist, and it is compared with ``runs/release_1.2.sha256`` before sign-off runs.
     - ``make frozen-start REV=B``, in every ``make signoff REV=B``; the hash comparison of release 1.3 (run 024)
   * - P3
     - medium
     - Only the port groups held ``pclk`` flops, all four beside ECO 1's port registers, and 72 of the port's 268 registers were more than 30 um from them (``wdata_pin[21]`` at 82.9 um). A register on ``pclk`` elsewhere in the port could only be built from one of them.
     - Pclk groups, pair groups with their flops on ``pclk``, are added until every register of ``u_port`` and ``u_port_reset`` is within 26 um of a port or pclk group. The check measures that distance.
     - spare check item for the port's registers: 20.9 um and 24.3 um, run 023
   * - P4
     - medium
     - A change that needs several cells of one kind finds most kinds once in a group, so the second and fourth cells can be far. In the draft, the second nearest group was up to 53.4 um away and the fourth up to 84.4 um.
     - The plan states it. No kind was doubled, because that would take the share past the budget of 2%. The check prints, for each kind, how far every logic cell must reach for two and for four cells.
     - spare check table, run 023; listed as a weakness in the README
   * - P5
     - medium
     - The groups held no hold delay cell. The flow's own repair added 6,020 hold cells to revision B, and a new short path into a row store pin needs about 50 ps at FF.
     - Every group holds one HB4xp67. With P1, groups also stand within reach of every macro pin edge.
     - spare check counts, run 023
   * - P6
     - medium
     - The plan's metal-only procedure made the edits before it started the incremental global route, so the router would not follow them.
     - The procedure starts the incremental route first, as ``flow/eco1.tcl`` does.
     - the next change's ECO script; none has run yet
   * - P7
     - medium
     - Nothing shows that a metal-only change on revision B works, the plan did not say whether a used spare keeps its name, and a rebuilt start can differ from the released layout while the frozen check still passes (as P2 showed).
     - A used spare keeps its ``spare_*`` name. Release 1.3 records the hashes of revision B's final netlists and DEFs, and the next change compares its start with them. A trial change of wiring with no change of function used a BUF, two INV, a flop and a NAND2 of revision B, and kept every cell and the fill in place. A change of function is left to the next job.
     - ``runs/release_1.3.sha256`` (run 024); the trial (run 025): frozen with ``base_layers``, equiv, rtl, slack, drc and lvs pass
   * - P8
     - low
     - At 1,125 MHz the record groups stood at the centre of each whole own record, 35 to 40 um from the bits that ECO 1 gated.
     - Each record group is aimed at the gated bits (``groups[0].stored[0..2]`` and ``groups[1].stored[15]``).
     - stage log, run 023
   * - P9
     - low
     - The copies are clocked through the geometry clock gate, and a spare flop on the free-running clock needs a load multiplexer for each bit, which the plan did not count.
     - The plan counts 2 AO22 and 2 AOI22 for each slot's copies and names the multiplexer in the procedure.
     - :doc:`spares`
   * - P10
     - low
     - Several figures in the plan were off: pins on a tie net, gates in a group, the expected share and the number of groups, and whether ``flow/hot_spots.txt`` holds the margin.
     - The plan gives the measured figures of run 023.
     - :doc:`spares`, run 023
   * - P11
     - low
     - Both hot spots of run 020 lay inside areas that the stage already keeps clear, and the plan had no step for revision B's own tightest area, which is only known after the groups are fixed.
     - Revision B's first tightest areas joined ``flow/hot_spots.txt``, the check fails on a spare in the tightest area of revision B's own global route, and the plan says to add that area and rebuild from the spare stage.
     - spare check on each final layout, run 023
   * - P12
     - low
     - The draft's tightest area rose from 119% to 122%, 7.9 um from a group in the channel between a line store and a row store, against a layout of the same netlist without spares.
     - Measured again on the final stage against builds of the same netlist without the spare stage, in both grades.
     - run 023

Checked and found sound by the review: ECO 1's 62 cells by kind and area against ``flow/eco1.tcl``, and twice each in the port, copy and record groups; the group areas; every tie net within its group, no tie cell shared, every spare input and flop D tied and every gate output open; every spare flop on a clock leaf of its group's clock, its QN driving only the next SI, no chain ending on a spare, and the scan shift check passing every chain; the draft's 1,125 MHz sign-off with the unused spares (gatesim, equiv, rtl, structure, crossings, clocks, electrical, constrained, drc, slack and ir all passing); the spares' leakage, 0.08% of the total at TT; every spare kind's load limit against the wire to a group 90 um away; the spare flops without reset, since only the reset synchronizers have one; and the metal-only idea of rewiring with fill kept, against what ``base_layers`` compares.

ECO 2 review
------------

The ECO 2 plan (:doc:`eco2`), the specification with the whole-picture rule, :doc:`spares` and the requirements were reviewed by a reviewer with no part in the plan, who worked requests against starts, ends of pictures, both slots with WHOLE set, each reset alone, the crossing, ECO 1's bits, timing at 800 ps, hold at FF, scan, equivalence and stuck-at faults through the plan, the RTL patch and revision B's netlists of both grades. A draft of the stage had already run in a scratch folder and in one 1,125 MHz sign-off, so the reviewer also read its logs and netlists, read-only. The findings below changed the stage, the sign-off configurations, the plan and the specification before any of them was committed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or outcome
     - Covered by
   * - Q1
     - high
     - Each core copy flop drove the gate's OAI22 over 155 to 190 um from its own x1 output. The slew at the far end was 0.55 to 0.57 ns at SS against a limit of 0.32 ns in both grades, and the draft's 1,125 MHz sign-off failed ``electrical`` with 8 pins over in each mode. The stage reported the violators and still ended well, and the plan set no slew budget.
     - Each copy reaches the gate through two spare BUFs, one beside the copy and one halfway. The stage fails when any slew or capacitance limit is broken. The plan's tables, counts and net bound come from the run with the BUFs.
     - the stage's own check (0 violations in both grades) and sign-off ``electrical`` of both ECO 2 configurations, run 026
   * - Q2
     - medium
     - The 1,125 MHz configuration listed the crossing from ``spare_port*_dff_*``, but the stage takes ``spare_pclk0_dff_0`` and ``spare_pclk0_dff_1`` in both grades. The draft's sign-off failed ``crossings``, with 2 unlisted crossings and an entry that matched nothing.
     - Both configurations name the two flops that the change uses.
     - sign-off ``crossings`` of both ECO 2 configurations, run 026
   * - Q3
     - low
     - With a request for slot 1 waiting and both slots started in one cycle, slot 1 with WHOLE set, the idle condition reads slot 0 before its start and grants at the next edge, although the specification says that the decision uses the state after any start. Release 1.3's counter rule behaves the same. The register port cannot start both slots in one cycle, because two START writes are two accesses at least five ``pclk`` edges apart.
     - No gate changes. The specification states that the idle condition reads the other slot before a start in the same cycle, as in release 1.3, and that the register port never starts both slots in one cycle.
     - reasoning; a unit bench of the patched gate in the review showed the grant at the next edge
   * - Q4
     - low
     - The plan counted 4 INV at 1,125 MHz where its table listed 5, and gave the copy-to-gate wire as about 145 um, where the Manhattan distances are 155 to 190 um.
     - Corrected, with the counts and tables taken from the run with the BUFs.
     - :doc:`eco2`
   * - Q5
     - low
     - :doc:`spares` says that a change at the register port takes the port groups, but the stage takes the nearest spare of each kind, and ECO 2's port logic came from the pclk and copy groups.
     - The procedure now says that each cell comes from the nearest group with an unused cell of its kind, a ``pclk`` flop only from a port or pclk group.
     - :doc:`spares`

Checked and found sound by the review: the gate equations against the patched RTL over all 2^15 values of the registers and inputs that they read, including reset and ``wait_low`` high; ``later_slot``'s D as ``rst_n & later_next`` in both grades, whose reset term matters only while both registers load 0; every cut point of the plan traced in both netlists to the stated register and polarity; the port's bit loading ``wdata[2]`` on a write to an idle slot and 0 in a port reset; the read decode against STATUS and every other slot register; ECO 1's bits unchanged; the copy multiplexer selected by the geometry clock gate's enable, the copy loaded one edge before ``start_pulse``, and a start out of range reloading the copy but leaving ``picture_whole``; a request in the cycle of either start, the end of the earlier picture in the deciding cycle and the grant in the next, both slots with WHOLE set, and each reset alone; the used flops keeping their clock, SE and chain place; the draft's sign-off passing ``equiv`` and the bench; and no stuck-at fault made untestable beyond the reset input of ``picture_whole``'s AND2, of the same kind as ``picture_parity``'s. Motion fetch sends requests only for the later picture, so a request that waits for the whole earlier picture holds back no request that the earlier picture needs.

Revision C review
-----------------

The plan of revision C's compact outline (:doc:`revc`) was reviewed by a reviewer with no part in it, who had the requirements, the specification, :doc:`implementation` and the plan. The first build of the plan existed (run 028), so the reviewer also read its logs and DEFs and timed its final netlist at SS and FF, read-only, and worked density and congestion in the channels and beside the keep-out, macro pin access, the longest row-store and coefficient paths, hold at FF, the north pins over the row stores, IR drop, scan and tree lengths and the spares' reach through the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or outcome
     - Covered by
   * - C1
     - high
     - The plan put every macro within 25 um of a feed row (y = 45, 95 and 145 um). Both delay lines stand flush south, so their south edges lie 42.8 um below the nearest row, under the densest logic, and revision C has 84 feeds a rail against 96 and 1.26 times the released power density. Scaled from the released worst place (10.4 mV, run 008), the drop there could reach about 21 mV, the 3% limit.
     - Measured rather than moved: the drop is 1.95% on each rail at (142.9, 7.3) um, between the coefficient store and picture 1's delay line (run 028), and the final outline's is in run 029. The plan now gives the distance and the measured drop.
     - sign-off ``ir``, runs 028, 029 and the release run
   * - C2
     - medium
     - The plan budgeted at most 400 registers and 13% of a channel's rows. The first build's channel 2 held 712 registers and 476 um2 of cells (53% of its rows, with 547 hold buffers on the row stores' inputs, the register port and 215 spare cells). The row stores' clock pins arrive about 81 ps after the registers nearest them, so hold repair buffers their inputs.
     - The plan's channel figures now include the hold buffers, the register port and the gate. The compact outline's check holds each channel and each picture's half of the band to at most 60% cell density, on the placed and the final layout. The macros' clock is the released tree's, which the released layouts share.
     - ``checks/layout_targets.py --compact`` (``make check REV=C``, CI), run 029
   * - C3
     - medium
     - The plan named the band west of picture 0's delay line as the densest region (47.1%). Picture 1's window strip between the coefficient store and its delay line holds 51.3%, with a 10 um bin at 80.2%, and global routing's tightest area (116%) is at its delay line's pin edge.
     - The plan names the region. It is kept at 36 to 38 um, the width that the keep-out leaves, and holds timing and routing (run 029), and its tightest area keeps spares out.
     - runs 028 and 029, ``flow/revc/hot_spots.txt``
   * - C4
     - low
     - The register port's input registers stood at the top of channel 2, at least 115 um from ``csr_wdata[0]`` at the west end of the run that started at the west corner, against the rule that every port is registered next to its pin.
     - The north runs are centred on the channels that hold their registers, channel 2 for the register port and channel 3 for the gate, at 0.48 um, in the written order.
     - ``checks/layout_targets.py --compact`` pin rules, run 029
   * - C5
     - low
     - The plan cited a check and a run record that did not exist, and the check printed no region density.
     - The plan cites ``checks/layout_targets.py --compact``, which checks the densities, and runs 028 and 029.
     - :doc:`revc`

The review also found the plan's core area less the keep-out (38,288.4 um2), the coefficient store's reach to the farthest multiplier (about 150 um), the gate pins' first anchor and the west runs' positions wrong, and they were corrected from the build logs.

Checked and found sound by the review: the outline, keep-out and channel widths and the macros' places and orientations against the logs; every macro's pins on their tracks and 0 routing violations; setup at SS (+15.8 ps worst, the row-store read at +392.8 ps, the coefficient store at +527.2 ps, every port group positive); hold at FF (+15.9 ps worst); every feed on a strap of its own net; the 17 chains of 665 or 666 flops on ``clk`` and 280 on ``pclk``; the farthest clock sink about 330 um from ``clk``; the spare check passing with a largest distance of 27.46 um; and ECO 2's kinds at the gate fitting in the two gate groups.

Revision D review
-----------------

The power plan of revision D (:doc:`revd`) was reviewed by a reviewer with no part in it, who had the requirements, the specification, :doc:`revc` and the plan, and read revision C's and revision D's patched RTL, the macros' models and Liberty and the clock tree stage. The first build of the plan existed (run 032, its gates still ICGx1 on leaf nets), so the reviewer also read its sign-off reports and timed revision C's final layout at SS, read-only. The reviewer worked a macro access at each gate's enable (the first cycle after each reset alone, a stall, back-to-back accesses to one macro and to different macros, a read whose data is used later), the coefficient store's write side with each reset alone in mid-traffic, the enable paths at SS and hold at FF, scan shift through the gates, the workload against a 2,048 wide picture and a stream of pictures, IR drop, and every figure of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or outcome
     - Covered by
   * - D1
     - medium
     - The plan gave the macros' input paths more than 300 ps of setup at SS. The row stores' write data has far less: 136.2 ps in revision C (``u_picture0.u_rows.macros[1]``, ``wd_in[31]``), because a hold buffer of 132 ps sits on the path from ``access_record``. With the gates on leaf nets the macros' clocks came a gate delay later, hold repair added buffers on the same pins, and ``wd_in`` became the block's worst setup path at +37.9 ps (run 032).
     - The gates hang two buffer levels above the nearest leaf (run 033), so the gated macros are clocked 8 to 13 ps earlier than in revision C at FF. The worst ``wd_in`` setup at SS is then +188.6 ps against revision C's +136.2 ps, with hold at SS of at least +93.1 ps, and 4,871 hold buffers against 5,034. The plan gives these figures.
     - sign-off ``slack``, run 033 (``wd_in`` of every row store), run 034
   * - D2
     - low
     - The plan scaled the drop with the total power, to about 1.6%. The first build at 72.48 mW measured 1.964% on VDD and 1.918% on VSS, because the worst place is picture 1's delay line strip, fed from the row at y = 45 um, whose power does not change, and the macros keep their fixed figures.
     - The plan gives revision C's drop as the expected one and the measured figure.
     - sign-off ``ir``, runs 032 and 034
   * - D3
     - low
     - The workload's scan is busy in 85.2% of its cycles, the rest mostly the coefficient load before the pictures start. A stream of pictures at the full rate keeps the scan busy, so the logic's power rises by up to 1/0.852 and revision D would draw about 73.3 to 75.9 mW. The saving itself does not depend on the picture: 21.69 mW for a 2,048 wide band against 21.70 mW at the workload.
     - The goal is the limit at the workload, which revision D meets. The plan states the stream estimate. Release 1.7 measured the stream on revision D's final netlist: 73.70 mW with both slots busy, within the estimate and under 75.0 mW.
     - sign-off ``power`` and ``goals`` at the workload; ``make stream-power``, run 039

Checked and found sound by the review: every figure of the plan's arithmetic (3.026 and 0.6725 mW a clock pin, savings of 18.093, 3.001 and 0.660 mW, 72.27 mW against 72.48 mW measured); Liberty's clock energy of 1.345 pJ an edge with no condition on the enable, and sign-off crediting the gated edges (``macros[0]`` at 0.0306 mW against 0.0301 mW predicted); every enable built from registers and equal to the macro's own, so that each macro gets an edge in exactly the cycles in which revision C's saw its enable high; back-to-back accesses and stalls; every consumer reading a macro's data only in the cycle after the access and none using the unknown word of an idle edge; each reset alone in mid-traffic, with the gates closed until the first access after it and a coefficient write waiting for the port's refill; scan shift clocking every macro and ``scan_en`` falling into the gates' latches without a glitch; setup at the gates' enables of 521 to 560 ps at SS for the row stores, 642 ps for the read gate and 3.27 ns for the write gate, and hold at the enables of at least 49 ps at FF; ICGx1's 390 ps edge against 320 ps and ICGx8DC's edge of about 36 ps at TT.

Revision E review
-----------------

The clock plan of revision E (:doc:`reve`) was reviewed by a reviewer with no part in it, who had the requirements, the specification, :doc:`revd` and the plan, and timed revision D's and the first structure's final layouts at every corner with the flow's parasitics, read-only. The first structure hung all five SRAM branches on the clock trunk. The reviewer worked hold and setup on every SRAM input class at SS and FF, on-chip variation along a branch that shares little of the tree, the read paths into their registers, the gates' enables, the write port on the port clock's tree, scan shift, the port registers' skew, IR drop and the hold margins.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or outcome
     - Covered by
   * - E1
     - medium
     - The plan bounded the offset by read-path hold at FF, at 160 ps. The SRAMs' view has one corner, so their 218 ps clock to output stays at SS while the registers' clock and the offset grow 1.5 times. In the first structure the delay lines, 108.5 and 118.4 ps early at SS, kept +44.4 and +47.0 ps of read-path hold at SS (against +173.2 ps in revision D), about 1 ps lost for each ps of offset, so the plan's own bound of 200 ps at SS would fail by about 50 ps.
     - The plan derives the bound at SS: about 140 ps at SS and 90 ps at FF. The kept structure clocks every SRAM at most 66 ps early at FF and 97 ps at SS.
     - sign-off ``slack`` hold at SS; ``make macro-clocks``; run 038
   * - E2
     - medium
     - The first structure hung five branch wires, up to 110 um long, on the trunk that a BUFx12f drives. The trunk's load rose from 19.8 to 67.6 fF, the two halves of the tree got edges of 74 to 119 ps at FF and SS and arrived 8.7 ps apart at FF (2.3 ps in revision D), the branch buffers' inputs got edges of up to 140 ps at TT against the 60 ps that sign-off allows at register clock pins, and the extra delay, below the common point, cost paths between the halves about 3 ps.
     - The trunk carries only the short wires of the delay lines' and the read port's branches. The row stores' branches leave ahead of the trunk driver through a BUFx16f beside it and a BUFx12f halfway, and two BUFx8 ahead of the trunk delay every register alike. A stronger trunk driver (BUFx24) and double-width trunk wires were tried and left the edges at 128 and 140 ps. With the branch root alone the row stores took 575 hold buffers (run 037). ``make clock-slews`` now holds every clock pin, the tree's own included, to 60 ps at TT.
     - ``make clock-slews`` (no pin over 60 ps), sign-off ``clocks``, runs 037 and 038
   * - E3
     - low
     - The plan had the SRAM's setup time the wrong way round (50 ps is the view's, 55 ps with the constraints' 10%), and its own figures give 36.6 ps, not 36 ps, for the least offset with ``d = 0``.
     - Corrected in the plan, which now gives 41.5 and 37.0 ps for the kept structure.
     - this review
   * - E4
     - low
     - The figures of the first structure's build folder came from two ECOs: its GDS and quick sign-off report were older than its final database.
     - Revision E's figures come from one ``make signoff REV=E`` and from the release run, each from a clean build.
     - runs 038 and 039
   * - E5
     - low
     - The routed ECO found no endpoint under its 5 ps margin and still inserted 197 hold buffers, because the router pads endpoints that meet hold by only a little (266 of them), which the margin does not control.
     - The plan counts these buffers, and the run records give the ECO's count. They are part of the hold buffers by class.
     - ``make hold-buffers``; runs 037 and 038

Checked and found sound by the review, on the first structure: hold at FF on every SRAM input class (row store write data +35.9, addresses +30.9, enables +35.9, delay line addresses +86.1, write data +51.3, enables +66.7, read port +64.5, write port +27.9 ps) and setup at SS (at least +147.1 ps, write port over 3 ns); 8 hold buffers on SRAM inputs against 901; the offset formula's algebra; the common point at the trunk driver's output, with 6.3 ps of credit at FF; read paths' hold at FF (at least +91.2 ps) and setup at SS (at least +453.3 ps); the gates' enables at SS (row stores at least +349.9 ps, read gate +362.7 ps, write gate +3.13 ns) and hold at FF (+140.0 and +177.5 ps); the write gate on ``clknet_0_pclk`` at -0.6 ps at FF and +3.5 ps at SS, with +27.9 ps of hold; ``scan_en`` on every gate's test enable and hold in shift equal to the functional mode's; port register skew of 11.5 ps on ``clk`` against 44.45 ps and 3.8 ps on ``pclk``; and the hold margins, whose 1% beyond them the routed ECO catches. IR drop was not run by the reviewer.

Revision E at 1,250 MHz review
------------------------------

The plan of revision E at 1,250 MHz (:doc:`reve_1250`) was reviewed by a reviewer with no part in it, who had the requirements, the specification, :doc:`reve` and the plan, and read the reports of released revision E and of the grade's first build, read-only, with sessions of the timer of its own. The reviewer worked SRAM input setup at SS with the early clocks, read-path hold at SS and FF, the gate enables, the ALF product stages and the gate inputs with OCV, picture 1's window strip, every port budget at 800 ps, scan shift, the drop, and the plan's arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or outcome
     - Covered by
   * - G1
     - medium
     - The plan gave a gate input 800 - 490 - 27 = 283 ps from pin to register and said that repair cannot change its slack. The budget counts from the reference register's late arrival (307.8 ps against a mean of 285.5 ps) and the gate register captures at its early arrival (274.2 ps), so 46.4 ps of OCV and skew leave about 228 ps. At FF the path needs at least 51 ps for hold against 23 ps unbuffered, so each gate input carries about 60 ps of hold buffers. Repair did move these paths: the ECO took ``gate_row[11]`` from +11.8 to +26.4 ps, and the ``rst_n`` bound was -17.4 ps before the global routes' repair.
     - The plan gives the gate inputs' window with both clock paths' OCV and the hold floor at FF, and says that repair shortens their wires and buffers. The expected +25 ps held: +29.7 ps on the first build.
     - sign-off ``slack`` setup at SS and hold at FF on ``gate_*``; runs 042 and 043
   * - G2
     - medium
     - The plan set every margin to cover 99% of the endpoints under 40 ps, but the routed ECO is the last repair. By that rule the ECO's margin would be about 2 ps, and an endpoint that the flow's extraction misreads by its worst (4.3 ps in run 036) would end at about -2 ps of hold at FF.
     - The ECO's margin covers the worst endpoint under 30 ps that the flow's extraction misreads; the two stages before it cover 99%. Measured on the grade's first build: 5 ps after the tree, 6 ps on the global routes, 4 ps in the ECO (3.6 ps worst), built in the second build.
     - ``make hold-margin REV=E GRADE=1250``; sign-off hold at FF; run 043
   * - G3
     - medium
     - The route fault rounds of the first build needed all three rounds: rounds 1 and 2 left three faults, a short among them, on the same 15 nets. After the last round the stage went on without looking at the report, so a short could reach extraction, the ECO and sign-off.
     - ``flow/route_faults.tcl`` stops the stage with an error if the report still holds a fault after the last round; it failed as it should on the first build's global routes with no rounds. The pins' places beside the macro's supply straps come from the kit's abstract, so the cause stays, and the second build routed without a fault.
     - detail route and ECO logs; the bad input in run 043
   * - G4
     - low
     - Picture 1's window strip is 33.28 um wide between the coefficient store and its delay line, not 37.45 um, and the compact check bounds only the whole band (43.2%), which the strip (52.5%, 10 um bins up to 71.9%) cannot bring to 60%.
     - The plan is corrected. No bound was added for the strip: it routes with the tightest global-route area at 97 to 98% on its delay line's pin edge, under revision D's 111%, and without a fault, and the global routes' tightest area is the measure that the job holds.
     - global route log; runs 042 and 043
   * - G5
     - low
     - The plan's SRAM window rested on revision D's figures. The delay line addresses have +211.3 and +230.2 ps on the first build, not +43 ps, and the upper end is set by read-path hold at SS: the read port keeps +72.5 ps at 81.1 ps early, so about 144 ps, and picture 0's delay line is 110.8 ps early at SS, outside the expected 74 to 100 ps.
     - The plan takes the upper end from read-path hold at SS (about 144 ps, at the read port) and gives the first build's arrivals and margins.
     - ``make macro-clocks REV=E GRADE=1250``; sign-off hold at SS; run 043
   * - G6
     - low
     - The plan scaled the power above the macros by 800/889, which gives 69.6 mW, not 76 mW, and scaled the leakage with it.
     - The switching part is scaled by 889/800 and the leakage kept apart: about 76 mW, against 76.44 mW on the first build.
     - sign-off ``power``; runs 042 and 043
   * - G7
     - low
     - The plan's table left out the SLVT share (22.2% on the first build, limit 28%) and the utilization (73.1%, limit 75%), and its placed cells and hold buffers differ from the first build's (42,798 and 1,553).
     - The table has rows for both, and the run records give every figure against the plan's.
     - ``checks/slvt_share.tcl``; ``checks/layout_targets.py --compact``; run 043

Checked and found sound by the review, on the first build: SRAM input setup at SS (delay line addresses +211.3 and +230.2 ps, row store write data at least +113.4 ps, read address +417.3 ps, write port over 2.5 ns) and hold at FF (at least +30.2 ps on ``clk``, +23.0 ps on the write port), with 1 hold buffer on SRAM inputs; read-path hold at SS (delay lines +56.2 and +61.3 ps, coefficient store +72.5 ps, row stores +74.9 to +83.0 ps) and at FF (at least +104.9 ps); every offset at FF between the hold bounds and 90 ps; the gate enables at SS (row store gates at least +198.5 ps, read gate +329.6 ps, write gate about 3.1 ns); the ALF stages (+83.2 ps and more) and the reset bound (+26.2 ps) at SS; every port budget (west +72.7, east +51.5, gate out +95.0, scan in +133.5 and out +150.4, crossings +494 ps) with 12.9 ps of port register skew; shift setup (at least +4,541 ps) and hold equal to the functional mode's; the drop (2.25% on VDD and 2.20% on VSS, at picture 1's delay line branch buffer); register skew 28.7 ps; no clock pin over 60 ps at TT (worst 41.6 ps); and the plan's arithmetic apart from G6.

Revision F review
-----------------

The plan of revision F (:doc:`revf`) was reviewed by a reviewer with no part in it, who had the requirements, the specification, :doc:`reve`, :doc:`revc` and the plan, the kit's views of both row store macros, the patched RTL and the scripts, and revision E's release build, read-only. The reviewer worked each channel's capacity against its pins, the read path at SS from the farther half, hold at the halves' inputs at FF, the clock branch with twelve row store pins, scan shift through the new gates, the drop at the halves, the keep-out and the die goal, and power at the workload and on a stream.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or outcome
     - Covered by
   * - F1
     - medium
     - ``checks/layout_targets.py --compact`` finds the row stores by the 256x256 macro's name. On revision F it reads no row store and stops, so the own checks and CI's floorplan check fail on every build of revision F, and nothing holds its channels: 53 sites of rows between the halos, about 239 um2 each, against revision E's 847 um2.
     - The check holds revision F to its own floorplan with ``--halves``: twelve halves in MY and R0 pairs on one north row, six channels of at least 6.808 um each taking one row store's two pin edges, and the channel and band densities. A bad layout with two halves of one row store on different channels fails it.
     - ``make check REV=F``; CI's landing checks of revision F; tests/checks/run_bad_inputs.sh
   * - F2
     - low
     - Two clock pins across a 6.912 um channel load one gate with 51.0 to 51.3 fF, which the ICGx8DC's table at TT gives 59.0 to 59.8 ps for input edges of 20 to 40 ps, not 63 ps. One pin gives 31.3 to 31.8 ps (31.3 ps in run 040), not 29 ps.
     - The plan gives about 59.5 ps, under 1 ps from the target and a shared gate clocks both halves later, so the decision of one gate for each half stands, and about 31 ps for one pin.
     - ``make clock-slews REV=F``
   * - F3
     - low
     - Six gate pins (35.6 fF) and about 95 um of wire (13.7 fF) give the row store branch buffer 49.3 fF, 39.3 to 39.7 ps at TT at its own output, and the outer gates see a slower edge. Its delay at FF rises from 18.4 to 23.4 ps, so the halves come 6 to 8 ps later than revision E's row stores, not a few ps.
     - The plan gives 40 to 45 ps at TT and 6 to 8 ps later at FF. Every clock pin stays under 60 ps.
     - ``make clock-slews REV=F``; ``make macro-clocks REV=F``
   * - F4
     - low
     - A later half clock gives the halves' own inputs more setup, not less, so the plan's "over +170 ps" for write data and address is backwards. The address pins are driven by ``access_address`` through wire alone, not through logic: revision E's worst row store input hold at FF is such a path, +28.9 ps at ``addr_in[3]``.
     - The plan gives at least revision E's +180 ps for write data and address and names the address as the wire-driven input. Its fan-out across a picture's three channels keeps about +21 to +23 ps of hold; the first build's tree log gives each half's worst unbuffered input.
     - clock tree log (each half's worst input hold before repair); sign-off hold at FF
   * - F5
     - low
     - The channel pitch of 40.352 um drifts against the 8.64 um M7 pitch, so channels 2 and 5 hold no M7 pair and channels 3 and 6 one M5 strap, not one or two M5 straps and one M7 pair each.
     - The plan is corrected. Capacity and drop are averages over a row store's width and do not change.
     - global route log; sign-off ``ir``

The review also found that record addresses 48 to 63 would select no macro (``3'b001 << 3`` is zero). This is not a fault: ``coef_loader`` forms the record address from the component (0 to 2) and four bits of the CTU, so it never exceeds 47. Checked and found sound by the review: the two macros' views apart from width, area and pins; the outline's derivation (598 rows, 4,486 sites, 40,875.4 um2) and the die check; every macro place; about 1,490 tracks for 534 pins at a channel; the read paths (revision E keeps at least +496.9 ps of setup and +84.9 ps of hold at SS on the same geometry); which half each access needs and the saving of a per-half enable (0.004 mW); power at the workload (about 72.7 mW) and on a stream (about 74.6 mW); the drop at the halves (revision E's row of stores drops about 0.7%); scan through both new gates.

Revision G review
-----------------

The plan of revision G (:doc:`revg`) was reviewed by a reviewer with no part in it, who had the requirements, the block's plan and its review, the specification and interface of revision F and the plan, and read the AVS3 reference software (HPM) and the uavs3d decoder to compare the rules with the standard's behaviour. The reviewer worked the ALF taps at every unit edge, picture side and CTU corner, SAO at virtual and patch boundaries, the band positions, the parameters at CTU-row and CTU-column edges in luma and chroma, the west port's look-ahead, the row store's capacity and order with the sign words, the picture end against the gate and STATUS, the core reset's path to the ready pins at SS and the latency.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix or outcome
     - Covered by
   * - H1
     - high
     - The first plan scanned a band whose next CTU row begins a patch as a last band and filtered its four last rows with ALF. Both reference decoders end that band's unit four rows above the boundary and start the next unit at the boundary, so those rows take no ALF. In a 128 x 192 luma picture with CTU row 2 beginning a patch, row 127 gave 175 for the decoders' 200, and row 123 gave 125 for 175.
     - The scan stays as it is at a patch boundary. The band that begins a patch scans the four rows above it as carried rows, with no SAO neighbour across the boundary and no ALF, and its unit starts at the boundary. The final-row counter keeps its rule.
     - bench runs ``example_patches`` and ``model_case`` (cases ``patches``, ``patches_slot1``); model tests of the patch rule
   * - H2
     - high
     - The first plan limited ``y+4`` to the sample's patch when it chose the SAO parameters, so the four rows above a patch boundary took the upper CTU row's. Both decoders take the lower CTU row's: a sample of 450 in band 14 stayed 450 for the decoders' 455.
     - The SAO parameters come from the CTU that holds ``(y+4, x+4)`` limited to the picture alone, as everywhere else. With the scan of H1 the west port already delivers them in the band below the boundary.
     - bench runs ``example_patches`` and ``model_case`` (cases ``patches``, ``patches_slot1``); model tests of the patch rule
   * - H3
     - medium
     - With the slot busy until its scan has ended, a gate request with WHOLE set would wait past the other picture's last result for the rest of the scan, 565 cycles at least in the plan's picture-end example, against the specification's whole-picture rule.
     - The gate counts a slot as idle from the transfer of its picture's last result, as before. STATUS and the refusal of a START follow the longer busy level.
     - bench run ``picture_end`` (the WHOLE grant in the cycle after the last result while BUSY0 reads 1)
   * - H4
     - medium
     - The path from ``rst_n`` to a ready pin has 62.5 ps at SS. An AND2x2 driving 4 fF takes 40.8 ps, so 25 um of wire uses the rest, and the plan left the ready pins anywhere along their 91 um run. A fall later than 444.5 ps after an edge reaches the pin inside the deblocker's setup window.
     - Each ready pin stands next to ``rst_n`` at the centre of the west edge, the reset synchronizer beside the pin. The interface states that the ready guarantee holds for a fall that reaches the pin within 444.5 ps after a ``clk`` edge.
     - sign-off port budgets at SS; bench run ``reset_phases``
   * - H5
     - low
     - The plan's picture-end example gave 383 transfers left after the last result, a figure the reviewer recomputed as 385 or 386, depending on the edge that ends the 11 cycles.
     - The example no longer gives a count. The bench counts them in its picture-end run.
     - bench run ``picture_end``; model test of the picture end (385 transfers)
