Verification
============

Testbench
---------

The top-level testbench ``celle_alf_tb`` (``tb/celle_alf_tb.sv``) drives every port of ``celle_alf`` and checks every transfer against its own reference model (``tb/celle_alf_reference.sv``). The model is written from :doc:`specification`. It filters each picture within its units, with the taps pulled in at virtual boundaries and picture edges, takes every sample's parameters and coefficient set from its own CTU, and lists the input transfers, the scan slots and the expected output transfers in order, with ``band_end`` and ``picture_end``.

Each run resets both domains, loads coefficient sets and geometry through the register port, starts pictures and offers their input on both slots. The bench checks the following in every run:

- Every output transfer equals the model, with nothing lost, duplicated or reordered.
- The latency of every result, counted as in :doc:`specification` "Latency", is 11 cycles (``FIGURE latency_cycles``).
- ``in_ready`` is low while a slot is idle and in the cycle after a refused edge, and no input is taken while the scan is at a slot that needs no input.
- ``gate_final0`` and ``gate_final1`` step from 0 to ``64n + 56`` after each band and to ``H`` at the end of the picture.
- ``gate_grant`` is high exactly when the rule of the dependency gate held for a registered request in the previous cycle.
- No control output is unknown after reset, and the outputs are idle while ``rst_n`` is low.

The edge at which the core acts on a start is not visible at the pins. The bench therefore treats a start as taking effect somewhere between the START write and the first edge with ``in_ready`` high, and accepts either decision of the gate while the outcome depends on it. The final-row counter pins may show a new value one edge after the transfer that sets it.

Runs
----

Select a run with ``+test=NAME`` and a seed with ``+seed=N`` (default 1). The core clock period comes from ``+period_ns`` (default 0.889). When a run fails, ``+trace_from=EDGE +trace_edges=N`` prints the pins edge by edge.

.. list-table::
   :header-rows: 1
   :widths: 12 58 14

   * - Run
     - What it checks
     - Review finding
   * - workload
     - Two 256 x 136 pictures, one in each slot, with input offered without gaps and the writeback always ready. It prints ``FIGURE samples_per_cycle`` for the slower picture and gives the activity for power.
     - R9
   * - gaps
     - Random input gaps of one to 40 cycles, one-cycle gaps after every even and after every odd slot, junk transfers before ``in_first`` and ``in_first`` set on later transfers.
     - R3, S2
   * - backpressure
     - The writeback held off at band ends, at the bottom of the picture and at random, then ready again for a second picture.
     - R4, S5
   * - edges
     - Pictures of 2040 x 66 and 2048 x 66 at once, whose carried rows fill all three row store macros, and one of 1544 x 8, so that bit 8 of the pair counts is set in both slots. Then heights of 8, 66, 72, 74 and 130, widths of 16, 24 and 40, and owned groups inside the width, at its left end and at its right end.
     - S4, R10
   * - sao
     - Every SAO class, modes 6 and 7 included, with offsets at -32 and 31 over extreme and checkered content, mostly with ALF off so that SAO results are sent.
     - R2
   * - coef
     - A flat area at 600 with c0 to c7 at 2 and c8 at 32, sets of 127 and of -128, and clipping at 0 and 1023.
     - R1
   * - ctu
     - A different region, set and SAO class in every CTU and in vertically adjacent CTUs, luma and chroma. Then two 72 x 264 pictures with REGION_X bounds 1, 1, 1 and REGION_Y bounds 1, 2, 3, which reach all four region rows, started in step so that both loaders ask the coefficient store in the same cycles. Last, two 320 x 136 pictures in which every CTU's record differs from the record above it, with six refused edges after each slot that releases the sets of CTU 3 in bands 1 and 2.
     - R2
   * - csr
     - Reset values, unmapped addresses, spare bits, COEF, geometry and START writes to a busy slot, the error bits and their clearing, and starts with WIDTH below 16 or HEIGHT below 8.
     - R7
   * - gate
     - Requests before any start, before their slot's start with the next parity, at a counter equal to the row, in the same cycle as a completion and one cycle before it, in both slot orders, and held high after the grant.
     - R5, S1
   * - core_reset
     - ``rst_n`` alone in mid-picture on both slots, then transfers marked first and a START in the first cycle after it. The START is refused, CORE_RESET is set, no picture starts, and new pictures run from the registers and sets that the port kept. CORE_RESET stays set through a write of ones to an unmapped address, whose data the pins hold until the next access, and through a STATUS write of ones to every bit but 10, and clears on a STATUS write with bit 10 set.
     - R6
   * - port_reset
     - ``prst_n`` alone in mid-picture, then a COEF write and a START in the first cycles after it. Both are refused, the geometry reads 0, the running picture finishes unchanged and the other slot is loaded and started.
     - R6, R7
   * - model_case
     - The cases ``bands``, ``owned``, ``extreme``, ``owned_right`` and ``owned_right_slot1`` from ``tests/cases``, named by ``+cases=`` in ``design.json``. The bench rebuilds each picture from its register writes and input transfers, compares its own model with the stored results, then runs the design on it. ``owned_right`` owns only the last two groups of a 2048 x 8 picture on slot 0.
     - model agreement, U2

The ctu run also checks that its own tests reach what they aim at. Moving any region bound of the tall pictures to 0 or to its largest value must change the expected results, and both tall pictures must take every scan slot at the same edge. Each refused burst must move the row read of slot 3 in the released pair onto the edge at which the loader's record read for the next component reaches the row store. That edge comes nine edges after the release, so the burst is six edges long. In the last band the burst works in luma only, because a chroma pair there has no result to refuse in the edges just after its release.

The edges run may take up to 300,000 core edges before its watchdog stops it, and every other run 150,000.

The two CORE_RESET steps of the core_reset run were seen to fail on bad inputs, in scratch copies of the RTL that are not kept, with the bench of the commit that added the steps. With line 317 of ``rtl/csr_port.sv`` clearing CORE_RESET whenever bit 10 of the port's write data pins is 1, whatever the access (``writing && is_status || wdata_pin[10]``), the run fails at the unmapped write, STATUS 0x204 against 0x604 under mask 0x707. It does so in the simulator on the tree's RTL and on the copies of ECO 1, ECO 2, revision D, revision E at 1,250 MHz, revision F and revision G, and in sign-off's bench check on the tree. With the test of the data bit left out (``writing && is_status``), the run fails at the STATUS write, 0x004 against 0x404. At the default seed the same fault on bit 8 fails the csr run, and on bit 9 the csr and core_reset runs.

Mutants
-------

The mutants check draws its mutants from the RTL text and runs every run on each. In run 012 it caught 29 of 30 (96.7%, bar 85%) and 20 of 20 control mutants (bar 70%), and proved one more equivalent, and it gives the same on the RTL of release 1.1 in both grades' sign-off. In this default draw one survivor is known that no test can reach (number 30). It makes ``coef_loader`` reload the record write's address, parity and odd flag in every cycle rather than only with the write request. These fields are read within a few cycles of the request, because the row store serves every other access in one cycle. The head of the scan is still in the same column pair then, since a band that writes records has 64 or more slots in each pair, so the reloaded fields equal the held ones.

Run 011 had a second survivor (number 12), which held bit 1 of the delay line's write kind at 0 in picture 1, so that the tail register kept an old record. That register kept the record of the last slot of a pair with an odd slot count, the fourth padding slot of a chroma plane's last band, and no result reads that record (:doc:`specification`, Delay line). A probe on commit c54d626, not kept in the repository, corrupted the tail record and all twelve runs still passed, while the edges run selected it 2,135 times. The register and its selection were removed from the RTL for that reason (:doc:`design_review`, T1). The edges run, whose pictures of 66, 74 and 130 rows have odd chroma slot counts, passes without them, as do the other runs (run 012).

Further draws
~~~~~~~~~~~~~

A review ran the check on release 1.0 with two further draws, ``--seed 2`` and ``--seed 3`` (run 016, :doc:`design_review`, U1 to U3). Seed 2 caught 30 of 30 and 19 of 20 control mutants, with one mutant of each draw set aside by rule. Seed 3 caught 28 of 30 and 20 of 20 control mutants, with one of each draw proved equivalent. One of the three survivors lacked a test and is now caught, so seed 3 catches 29 of 30. The other two are out of reach of any input, for the reasons below, and stay listed together with number 30.

On the RTL of release 1.1, with the second copy of the SAO mode and both ``owned_right`` cases, the same draws give the same outcome (run 019). Seed 2 catches 30 of 30 and 19 of 20 control mutants, with survivor 92 alone, and seed 3 catches 29 of 30 and 20 of 20, with survivor 13 alone.

- Seed 3, number 2 (U2), held bit 2 of picture 0's first owned group at 0 in the chroma bound, which sends the results of four more chroma pairs. No picture on slot 0 owned a first group with that bit set, only groups 0 and 1. The case ``owned_right`` owns groups 510 and 511 of a 2048 x 8 picture on slot 0, so that every bit of the first group but bit 0 is set, and the model_case run catches number 2 with it. The case ``owned_right_slot1`` is the same picture on slot 1, whose other pictures start at groups 0, 3 and 9 only, so that the same fault in picture 1 is caught as well.
- Seed 2, number 92 (U1, control), makes picture 1's row store reload the record read's target from the loader's address in every cycle rather than only with the read request. This is survivor 30's case on the read side. The loader loads that address only when it begins a load: at a launch, and nine edges after each release of a step's sets, at the same edge at which it raises the record read. It raises a read only when another step follows, so the next load is that of the next release, not of a new picture's launch. Releases come once a step, and two of them are at least four pairs apart, of at least eight slots each, so 32 cycles or more. A record read is served in the cycle after its request or in the one after that, because only a data read goes before it. A data read is served in the cycle after its request and comes at most once a pair. The address therefore holds from the request to the access, and the reloaded target equals the held one.
- Seed 3, number 13 (U3), makes picture 0's delay line copy the odd half of the fetched word after every slot taken rather than only after an even slot. Only an odd slot taken two or more cycles after the slot before it reads the copy, and the slot before an odd slot is always the even slot of the same pair. Slots are taken in scan order, every pair begins with slot 0, a start empties the queue, and a pair with an odd slot count ends with an even slot. The extra copy made after an odd slot is therefore overwritten by the copy after the next even slot before any odd slot reads it. Under the mutant the flag that chooses between the fetched word and the copy is also 1 after an odd slot's take, but an odd slot never directly follows an odd one, so the flag that an odd slot sees is the same too.

A probe, not kept in the repository, checked both arguments on a copy of the release RTL, in all twelve runs at bench seeds 1, 2 and 3. Over 963 record reads the mutant's target never differed, no read was pending for more than two cycles, and the loader's address changed at least 42 cycles apart. Over 1,004,917 odd slots, 14,127 of them served from the copy, no odd slot followed an odd one, and the mutant's record never differed.

ECO 1
-----

ECO 1 changes no file of the frozen bench. Its test change is ``eco/eco1_tests.patch``, which make applies after ``eco/eco1_rtl.patch`` to the copy of the sources in ``build/eco1/tree`` (``build/1250/eco1/tree`` for the 1,250 MHz grade). In the copy, the reference model and the bench hold CONTROL for each picture, the bench reads its cases from ``+case_dir``, and the ECO's design description points every run there. The bench keeps its twelve runs, and four of them cover CONTROL:

.. list-table::
   :header-rows: 1
   :widths: 12 70

   * - Run
     - What it adds
   * - csr
     - CONTROL resets to 0 on both slots, reads back 3 after a write of all ones, and 0x107 and 0x10f stay unmapped. Slot 0 filters with SAO_OFF while slot 1 filters normally. A CONTROL write to busy slot 0 is refused with ERR_WRITE, and the running picture still matches the model. CONTROL changes from 1 to 2 between two pictures of slot 0, the second beside a normal picture on slot 1.
   * - port_reset
     - Slot 0 runs with both bits set, beside a normal slot 1, through a port reset. The core finishes with its copy, and CONTROL reads 0 on both slots. A second port reset comes in the middle of an ALF_OFF picture, and the first access after it is a CONTROL write to idle slot 1, which lands and takes effect.
   * - core_reset
     - Pictures with ALF_OFF and SAO_OFF are abandoned by a core reset, and CONTROL keeps its value for the next pictures. A CONTROL write in the first port cycle after a second core reset lands, and a SAO_OFF picture then runs beside a normal one.
   * - model_case
     - The cases ``bypass_sao``, ``bypass_alf`` and ``bypass_both`` from the reference model, each running while the other slot filters a case of its own.

Every new check was seen to fail on a bad input: copies of the RTL with SAO_OFF or ALF_OFF ignored (on both slots or on slot 1 alone), with the live register in place of the copy, with a busy write accepted, without the clear in the port reset, with 0x107 aliased onto CONTROL, with the other slot's bits read, and with bit 2 reading 1, each fail one or more of these runs. The bench and model were probed the same way (bypass bits not taken into a picture, CONTROL not cleared between cases, a wrong ``+case_dir``, the Python model without SAO_OFF). A probe that removed the port's refill wait passed the frozen bench's check of the first access after a port reset, so the patched bench requires at least 7 edges (2 for the reset synchronizer, 3 for the refill, 2 for the access) before that acknowledge instead of 5, and the probe then fails.

On the patched RTL the mutant draws keep the frozen RTL's outcome: 29 of 30 and 20 of 20 (survivor 30), 30 of 30 and 19 of 20 with ``--seed 2`` (survivor 92), and 29 of 30 and 20 of 20 with ``--seed 3`` (survivor 13), all three in logic that the ECO does not touch and explained above. Two mutants of the new logic were drawn, ``control_load`` and ``control_copy[0]`` stuck at 0, and both were caught. Coverage of the patched RTL is 100% of lines and branches. A draw on the patched RTL with the frozen bench left ``control_load`` stuck at 0 as a survivor, which is why the ECO needed its own tests (design review E1).


Revision B
----------

Revision B's bench is the patched bench of ECO 1, in the copy of the sources that make builds in ``build/revb/tree`` (``build/1250/revb/tree``), with the patched RTL. It keeps the twelve runs, and its CONTROL checks above are now the tests of a signed-off level: the whole sign-off of each revision B configuration runs the bench, gatesim on its synthesized and final netlists, the mutants and coverage on that RTL and bench (run 023). CI runs the mutants and coverage on revision B's sources, and only the bench on the frozen 1.1 sources, whose RTL and bench cannot change.

The spare cells are checked by ``checks/spares.py`` on the placed layout after the spare stage (CI, ``make check-spares REV=B``) and on the final layout (``make signoff REV=B``). It counts the spares by kind and group, measures their share of the standard-cell area and the largest distance from a logic cell to a complete group and from a register of the port to a group with ``pclk`` flops, and checks their ties, open outputs, flop pins, FIXED status and places. It fails on ``tests/cases/bad/spares_far.def``, a small layout written by hand with an incomplete group, a tie net that reaches another group and a cell 39.7 um from the only complete group, which the bad-input script runs with the other checks' bad inputs.

The spares do not enter the function. With ``scan_en`` at 0 no output depends on them, so equivalence and the rtl check compare the block without them, and gatesim starts them at random like any other register. The scan shift check flushes the spare flops with their chains.

ECO 2
-----

ECO 2's bench is revision B's bench with ``eco/eco2_tests.patch``, in the copy that make builds in ``build/revb/eco2/tree`` (``build/1250/revb/eco2/tree``). It keeps the twelve runs. The bench's gate model holds each slot's WHOLE copy from its start and clears it in a core reset, so every grant and every refusal of every run is checked against the whole-picture rule, and each targeted phase fails unless the rule held back at least one decision that the counter rule alone would have granted.

============ =====================================================================================
Run          ECO 2 checks
============ =====================================================================================
workload     unchanged, with WHOLE clear: 1.752 samples a cycle for each picture
csr          WHOLE reads back, bits 31:3 read 0; a CONTROL write to a busy slot that sets or clears
             WHOLE is refused with ERR_WRITE and leaves it
gate         release 1.3's phases with their grants on the same edges; then WHOLE on the later slot
             (no grant with the counter at 56 and 120 above row 40, a grant two edges after the
             other picture's last result), on the earlier slot alone (no effect), requests waiting
             at the slot's own start with WHOLE clear, set and clear again, requests across the
             other slot's start, both slots set with the request one cycle before the last result,
             a start out of range that keeps the copy, and the workload with WHOLE
core_reset   a core reset while a request waits under WHOLE: CONTROL still reads 4 in the first port
             cycle, no grant in the first core cycle or after a start of slot 0 alone, and the grant
             two edges after slot 0's last result once slot 1 starts again with WHOLE
port_reset   a port reset while a request waits under WHOLE: CONTROL reads 0 in the first cycle after
             it, a write of WHOLE to the busy slot is refused, and the gate keeps its copy
============ =====================================================================================

With WHOLE on the later picture, the workload's two pictures run one after the other: 104,448 samples in 59,625 cycles, each picture at 1.752 samples a cycle while it runs and the first grant 29,812 cycles after the first input. The gate run prints this as ``whole workload``, outside the figures that sign-off reads.

The draws of the mutants check placed no mutant in the new logic, so thirteen mutants of it were made by hand in a scratch copy of the RTL. Twelve were caught. The survivor leaves the gate's copies uncleared in a core reset, which no pin can show, because a slot's copy is read only after a start of that slot, and that start loads it again. A mutant that makes a set copy delay the grant by one cycle at the slot's own start was not run.

Revision C
----------

Revision C (:doc:`revc`) carries the RTL of ECO 2's patched copy, so its testbench is ECO 2's, in the copy that ``make synth REV=C`` writes into ``build/revc/tree``: the twelve runs with ECO 1's and ECO 2's test patches, the cases, the mutants and the coverage. ``make signoff REV=C`` runs them on revision C's RTL and final netlist, and the own checks (fan-out, SLVT, four-state, gate-level latency, scan shift and the bad inputs) in the same copy. CI runs ECO 2's bench and its mutants and coverage once, and for revision C only the lock and design checks of its copy, since the RTL and bench are the same. The compact outline's own check, ``checks/layout_targets.py --compact``, fails on ``tests/cases/bad/compact_outline.def``, an outline over the area limit with a keep-out smaller than the monitor, in the bad-input run.

Revision D
----------

Revision D is revision C with the clocks of the row stores and of both ports of the coefficient store gated, so that each macro is clocked only in the cycles that access it. Each gate is the ``clock_gate`` wrapper, with the macro's own enable (``ce_in``, ``ren_in`` or ``wen_in``) on its enable and ``scan_en`` on its test enable. The delay lines stay on the free-running clock. Its test change is ``eco/revd_tests.patch``, which make applies after ``eco/revd_rtl.patch`` to the copy in ``build/revd/tree``. It adds two files and changes no file of the locked bench.

Clock checks
~~~~~~~~~~~~

``tb/macro_clock_checks.sv`` binds one check to each gated macro port: the six row stores and the coefficient store's read port on ``clk``, and its write port on ``pclk``. The free-running clocks, ``scan_en`` and the resets are taken at the pins of ``celle_alf``, so the same file works on the RTL and on a flat netlist, whose macro instances keep their model names. Each check judges every free cycle after its domain's reset has been low for three edges:

- With ``scan_en`` low, the gated clock rises exactly once, at the free edge, when the enable was high just before that edge, and never when it was low.
- With ``scan_en`` high, the gated clock rises exactly once at every free edge.
- The gated clock never rises away from a free edge, which catches a port on the wrong clock.

The enable is taken from before the edge's time step, so the result does not depend on the order in which the simulator runs that step. A failure is reported through the bench's own error count, so the run ends in ``BENCH FAIL``. Each check also prints the first access after each release of ``rst_n`` and ``prst_n``, with the free edges between them.

Note that sign-off's design check refuses a bind in the bench files (``bench/inside``), so the file is not listed in ``design.json`` and the sign-off bench and gatesim do not run it. The comparison below runs it on every run of revision D, in RTL and on the final netlist. With the file listed in a scratch configuration, the sign-off bench passed all runs in Verilator and only the design check failed.

Reset bench
~~~~~~~~~~~

The twelve runs already reset each domain alone in mid-traffic with the gated clocks. They do not write the coefficient store right after a reset, which is the only gated port that can be reached in the first cycle after one:

=========== ================================================================== =================================================
Run         What the clock checks print (RTL, revision D)                      Outcome
=========== ================================================================== =================================================
core_reset  three core resets in mid-picture, released at edges 6,254, 18,638  row stores and coefficient reads resume 375 to
            and 25,834                                                         4,107 edges after the release, after a start
port_reset  three port resets released at edges 5,599, 14,989 and 21,752,      row stores and coefficient reads go on, first
            with the core running                                              access 55 to 176 edges after the release; no
                                                                               COEF write lands after a port reset
=========== ================================================================== =================================================

A core port cannot be accessed in the first cycle after a core reset, because a slot must be started through the register port first. The earliest access seen is 248 edges after the release.

``tb/reset_access_tb.sv`` (top ``celle_alf_reset_tb``) covers the rest in one run. It is listed in the copy's ``design.json`` bench files, so it is compiled with every sign-off bench. Revision D's sign-off configuration names it as an extra bench, which sign-off runs in its coverage and mutants checks but not in its bench and gatesim checks or at a release, and the comparison runs it in RTL and on the final netlist. The run does the following:

1. It shifts for 40 core cycles with both resets held, then resets both domains.
2. It starts slot 1 on a 128 x 136 picture, and loads slot 0's sets while slot 1 runs.
3. It spoils one COEF half of slot 0 and resets the port at one of five points of a COEF write (0 to 4 falling ``pclk`` edges after the request), then writes the spoiled half again in the first ``pclk`` cycle after the release. The write must be acknowledged 7 edges after the release, and the clock checks show its access at the seventh edge.
4. It resets the core alone with slot 1 at result 1,509 of 13,056 and writes a spoiled half of slot 0 during the reset and another in the first ``pclk`` cycle after it. That write is acknowledged 3 edges after the release, and the write port's first access comes 3 edges after it.
5. It starts both slots once the core is ready. Slot 0 filters with the rewritten sets and slot 1 with the sets that the core reset left in the store, and every result is checked against the reference model.

A lost COEF write leaves a spoiled half in a set that slot 0 uses, so a lost write changes its results.

Revision comparison
~~~~~~~~~~~~~~~~~~~

``checks/compare_revisions`` runs every run of the revised copy's ``design.json`` and every other bench top in its bench files (the reset bench) on both revisions, with the revised copy's bench. ``checks/transfer_log.sv`` is bound into ``celle_alf`` and writes every output transfer with its cycle from the release of ``rst_n``, its port, data, ``band_end`` and ``picture_end``. The clock checks are added to the revised runs when the copy holds them. The script fails at the first difference between the two logs of a run, on a missing or empty log, on a run whose last line is not ``BENCH PASS`` and on a time-out (600 s in RTL, 1,800 s on a netlist). It runs at most four simulations at a time, prints each start and end, and keeps its work in ``build/revd/compare`` unless you give ``--work``:

.. code-block:: console

   checks/compare_revisions --reference build/revc --revised build/revd
   checks/compare_revisions --reference build/revc --revised build/revd --netlist
   checks/compare_revisions --logs REFERENCE_LOG REVISED_LOG

================= ===== ========== ================== ========
Level             Runs  Transfers  Result             Time
================= ===== ========== ================== ========
RTL               13    691,959    equal, checks pass 19 s
final netlists    13    691,959    equal, checks pass 36 s
================= ===== ========== ================== ========

The bad-input run compares ``tests/cases/bad/transfers_revc.log`` with ``transfers_altered.log``, in which one result bit is flipped, and the script fails at line 21. The mutants below are bad inputs of the whole comparison.

Mutants of the gating
~~~~~~~~~~~~~~~~~~~~~

Thirteen mutants of the new logic were made by hand in scratch copies of the revised RTL. Each was run through the comparison twice, with the clock checks and without them, so that a catch by the checks can be told apart from one by the bench's own checks or by the comparison.

========================= ================================================================ ===================== ===================
Mutant                    Change                                                           With the checks       Without the checks
========================= ================================================================ ===================== ===================
rows_enable_one           row store gates enabled by 1                                     caught, edge without  survives
                                                                                           an access
rows_enable_zero          row store gates enabled by 0                                     caught, access        bench (unknown
                                                                                           without an edge       result)
read_enable_one           read gate enabled by 1                                           caught                survives
write_enable_zero         write gate enabled by 0                                          caught                bench
write_enable_one          write gate enabled by 1                                          caught                survives
rows_wrong_macro          each row store gate on the next macro's enable                   caught                bench
rows_test_enable_zero     row store gates with test enable 0                               caught, reset bench's survives
                                                                                           shift phase
coef_test_enable_zero     both coefficient store gates with test enable 0                  caught, shift phase   survives
read_gate_on_write_enable read gate enabled by the write enable                            caught                bench
write_gate_on_core_clock  write gate on ``clk`` instead of ``pclk``                        caught, rise away     survives
                                                                                           from a ``pclk`` edge
row_macro1_bypassed       ``macros[1]`` of both pictures on the free clock                 caught                survives
read_gate_bypassed        read port on the free clock                                      caught                survives
rows_enable_late          row store gate enable one cycle late                             caught                bench
========================= ================================================================ ===================== ===================

All thirteen are caught with the checks. Eight of them survive without, because in a simulation without delays an extra edge with the enable low, or an edge from the other clock while the write inputs are stable, changes no result. In no mutant did the comparison find a difference that the bench's own checks had missed.

Not run
~~~~~~~

- The clock checks in sign-off's gatesim, for the reason above. They ran on the synthesized netlist in the workload, core_reset and port_reset runs and the reset bench, all passing, outside the comparison.
- The comparison on the synthesized netlists, and the mutants on any netlist.
- The sign-off of revision D with this test change, which needs a rebuild of its copy.
- Timing of the gates, which static timing covers.

Revision E
----------

Revision E has revision D's RTL, tests and netlist, and differs only in its clock tree, so its tests are revision D's run on its own final netlist (run 038):

=========================================== ======================================== =================================
Test                                        What it shows                            Result on revision E
=========================================== ======================================== =================================
sign-off ``bench`` and ``gatesim``          every bench run on the RTL and on the    passed
                                            final netlist
sign-off ``coverage`` and ``mutants``       with the reset bench as an extra bench   passed
``make compare-revc REV=E COMPARE=netlist`` every output transfer equal to revision  13 runs, 691,959 transfers equal,
                                            C's, cycle by cycle, with revision D's   35 s
                                            macro clock checks bound
own checks in the patched copy              fan-out, SLVT, four-state, latency in    passed, 13 bad inputs fail
                                            RTL and netlist, scan shift, bad inputs
``make check-start REV=E``                  the netlist and placed layout are        synthesis, stitched and placed
                                            revision D's                             files equal
``make equivalence REV=E``                  the final netlist against the patched    run 040
                                            RTL
``make stream-power REV=E``                 power of a picture stream at the full    73.69 mW (estimate), run 039
                                            rate, after the workload's figure within
                                            0.5%
=========================================== ======================================== =================================

The simulations run without delays, so they show the function of the netlist with its new clock buffers, and static timing covers their timing. No test was added to the RTL or the bench. The stream cases ``stream0`` and ``stream1`` are new files in ``tests/cases``, written by ``tests/stream/make_cases.py``, and the locked bench runs them through its model-case run.

Revision E at 1,250 MHz
-----------------------

The 1,250 MHz grade of revision E has revision E's RTL and tests with a netlist of its own, synthesized at 800 ps. Its tests are revision E's, run on its own final netlist at the grade's period (run 043):

=============================================== ======================================== =================================
Test                                            What it shows                            Result
=============================================== ======================================== =================================
sign-off ``bench`` and ``gatesim``              every bench run on the RTL and on the    passed
                                                final netlist, at 800 ps
sign-off ``coverage`` and ``mutants``           with the reset bench as an extra bench   passed
``make compare-revc REV=E GRADE=1250``          every output transfer equal to revision  13 runs, 692,157 transfers
(``COMPARE=netlist``)                           C's, cycle by cycle, with revision D's   equal
                                                macro clock checks bound and the reset
                                                bench
own checks in the patched copy                  fan-out, SLVT, four-state, latency in    passed, 13 bad inputs fail
                                                RTL and netlist, scan shift, bad inputs
``make equivalence REV=E GRADE=1250``           the final netlist against the patched    EQUIVALENT
                                                RTL
``make stream-power REV=E GRADE=1250``          power of a picture stream at the full    78.81 mW (estimate), run 043
                                                rate, after the workload's figure within
                                                0.5%
=============================================== ======================================== =================================

The comparison takes revision C at 1,125 MHz as its reference, run at the grade's period, because revision C exists in that grade alone. ``eco/reve_1250_tests.patch`` adds the reset bench to the grade's design description, as revision D's test patch does for the 1,125 MHz one, and changes no test.

Revision F
----------

Revision F is revision E with each row store built from two ``fakeram_256x128`` macros, ``u_low_half`` (bits 127 to 0) and ``u_high_half`` (bits 255 to 128), each behind a clock gate of its own, and both on the store's enable, write and address. Its test change is ``eco/revf_tests.patch``, which make applies after ``eco/revf_rtl.patch`` to the copy in ``build/revf/tree``. It adds the project's own model of the half (``tb/models/fakeram_256x128.sv``), because the kit's model writes by OR, binds the clock check to each of the twelve halves and names the half in the copy's macro list. The check stays bound to ``fakeram7_256x256`` as well, which adds no check where the design holds no such macro, in the simulator and in Verilator alike. The comparison and the stream power check take a model that only the copy holds from the copy, and the released revisions read the same models as before.

The tests below ran on the RTL of the copy:

=============================================== ======================================== =================================
Test                                            What it shows                            Result
=============================================== ======================================== =================================
``make bench REV=F``                            sign-off's lock, design, bench,          passed, 16 of 16 bench items,
                                                coverage and mutants, with the reset     100% of lines and branches,
                                                bench as an extra bench                  28 of 30 and 20 of 20 mutants
``make compare-revc REV=F``                     every output transfer equal to revision  13 runs, 691,959 transfers
                                                C's, with the clock checks on all        equal, 36 s
                                                twelve halves
``checks/four_state`` in the copy               no control output unknown after reset    passed, 12 outputs
workload run of ``checks/gate_latency``         latency in RTL                           11 cycles
bad input ``revf_free_clock``                   the high halves on the free clock fail   fails on a high half's check,
                                                the comparison                           gated edge without an access
=============================================== ======================================== =================================

Every one of the twelve checks prints its first access after each reset release in the comparison's logs, with the accesses that it has judged. A wrapper whose high half takes ``write`` as its enable fails the comparison as well, on an access without a gated edge.

The mutants check leaves two survivors. Number 30 is the known one in ``coef_loader`` (see Mutants). Number 13 holds ``we_in`` of the high half of ``macros[1]`` in picture 0 at 1, so that every read of that half also writes the staging word into the word being read. The read still returns the old word, and every word that a band reads is written again later in the same band, after the kept rows of its three pairs, before any later band reads it. A probe in a scratch copy, not kept in the repository, held ``we_in`` of all twelve high halves at 1 and all 13 runs of the comparison still passed with equal transfers, while a copy in which ``macros[1]`` of both pictures is never written fails the edges run on unknown output bits, so those words are read. No test can reach number 13 for that reason, and no test was added for it.

The table above was first run on a wrapper with one gate for both halves. With a gate for each half (commit 18e2149) ``make bench REV=F`` passed again with the same figures, 28 of 30 and 20 of 20 mutants, and the same two survivors (run 046).

CI's landing checks of revision F run sign-off's lock, design and bench checks on the copy (``make bench REV=F BENCH_CHECKS=lock,design,bench``, 52 s), because revision F's RTL and bench equal no other level's. A copy of ``eco/revf_rtl.patch`` whose halves return each other's read data fails that check in the port reset and stored case runs (``band 1 component 0 pair 0 row 60: expected data 94a53 ... got 6899a``).

``checks/layout_targets.py --compact --halves`` holds revision F's placed and final layouts to its floorplan (:doc:`revf`), and ``checks/same_pins.py`` holds its pins to revision E's. Each fails a bad input of its own, made by ``tests/checks/make_bad_layouts.py``: a layout with the high halves of picture 0's row stores 0 and 1 swapped, so that each row store's two pin edges face different channels, and a layout with ``csr_addr[4]`` moved by one pitch. The netlist tests on the final netlist are recorded with the release run.

Revision G
----------

Revision G (:doc:`revg`) changes the filter rules, the west port, the picture end and the pins at a core reset, so its tests are its own. Its test change is ``eco/revg_tests.patch``, which make applies after revision F's patches to the copy in ``build/revg/tree``, and its stored cases are ``eco/revg_cases``, which make copies into the copy's ``tests/cases``. Three models hold the rules of :doc:`specification`: the Python model (``model/``), which writes the stored cases, the testbench's reference package (``tb/celle_alf_reference.sv``), written apart from it, and the RTL. The testbench checks the RTL against the package in every run and against the Python model's stored cases in the ``model_case`` run, so a difference between any two of them shows.

=============================================== ======================================== =================================
Test                                            What it shows                            Result
=============================================== ======================================== =================================
``make test-model`` in the copy                 every example of the specification with  58 passed
                                                its figure (125, 103, 455, 175 and 200),
                                                the patch rule, the look-ahead, the
                                                counters and the picture end
``tests/unit/run_units.sh`` in the copy         sao_unit with the second band and the    3 passed
                                                stored upper signs, alf_unit with the
                                                per-side limits, the corner rule and the
                                                ALF skip, out_queue at a core reset
``make bench REV=G``                            sign-off's lock, design, bench,          passed, 16 of 16 bench items,
                                                coverage and mutants on the copy         100% of lines and branches,
                                                                                         28 of 30 and 20 of 20 mutants
``model_case`` run                              17 stored cases equal, 10 of revision    passed
                                                F's kept under the new rules and 7 new
``example_alf``, ``example_sao``,               the specification's examples as          passed
``example_band``, ``example_parameters``,       directed pictures, in luma and chroma,
``example_patches``                             a band wrap past 31, patches at CTU rows
                                                1 and 4 and random patch maps
``picture_end``                                 128 x 120, groups 0 to 15: every input   passed
                                                transfer taken, ``in0_ready`` low from
                                                the edge after idle, the WHOLE grant in
                                                the cycle after the last result while
                                                BUSY0 reads 1, a write and a START
                                                refused in that window
``patch_map``                                   16 x 4320 pictures on both slots, one    passed
                                                with every PATCH bit of rows 1 to 67
                                                set and one with every other row set,
                                                swapped in a second round, each word
                                                read back
``reset_phases``                                a fall of ``rst_n`` at nine points of    passed
                                                the cycle before an input transfer, a
                                                refused and a twice refused result and
                                                a grant: ready low at the first edge,
                                                a due result still offered there
=============================================== ======================================== =================================

The seven new runs were run on revision F's RTL behind a wrapper with the new pins, in a scratch copy that is not kept: each fails for its own reason (wrong figures in the four filter examples, 200 for 175 in the patch example, BUSY0 at 0 after the last result, a ready pin high at the first edge after the fall and a due result dropped), except the grant phase of ``reset_phases``, whose grant was already a plain register. The two models were also compared on 40 random pictures with patches, second bands and bypass, and agree on every transfer, and each of eleven old rules put back into a copy of either model makes its named check fail.

The mutants check leaves two survivors, both out of any input's reach. Number 13 is revision F's number 13 (see Revision F). Number 24 holds bit 10 of ``pairs_sao`` in picture 0's scan at 0: the register holds the component's pair count less 3, at most 1021, so that bit is never 1. Number 14 of the first draw, a bit of picture 0's copy of the PATCH map held at 1, survived every run until ``patch_map`` was added: the copy shifts one place a band, so a held bit makes every later CTU row read as that value, and the two maps of the run catch it at either value in every place. A scratch copy with each of the 268 single bits of both pictures' copies held at 0 or at 1 failed that run in every case.

The bench's twelve runs share sign-off's limit of twelve: ``sao`` and ``coef`` share a run, as do ``core_reset`` and ``reset_phases``, ``csr`` and ``patch_map``, and the new examples and ``picture_end`` share one. Each run has 60 s, up from 40 s, because the twelve runs took 38.1 s in Verilator, too near the old limit.
