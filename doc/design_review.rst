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

