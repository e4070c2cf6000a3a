Run 016: further mutant draws
=============================

A review ran the mutants check on release 1.0 with two more draws, ``--seed 2`` and ``--seed 3``, and found three survivors that the default draw never makes (``doc/design_review.rst``, U1 to U3). This run reproduced them on branch ``mutants`` at commit 5d27d96, whose RTL and bench equal those of e9c9b62, settled each one and ran the checks again on commit 0e21ba9. Each ran with ``-D build=build -j 6 --only mutants --seed N`` and its own ``--out``. Seed 2 took 2 minutes 1 second of wall time (check 120 s) and seed 3 took 1 minute 58 seconds (116 s).

Survivors
---------

- Seed 3, survivor 2 (U2), ``rtl/band_scan.sv:281``: bit 2 of ``u_picture0.u_scan.group_first`` held at 0 in the chroma arm of ``upcoming_low``. The chroma owned bound drops by four pairs whenever the first owned group has bit 2 set, so results of four chroma pairs that are not owned would be sent. No picture on slot 0 had such a first group: in all twelve runs, slot 0's 24 pictures own from group 0 or 1. The new case ``owned_right`` (2048 x 8, slot 0, parity 1, groups 510 to 511, seed 404) owns only the last two groups, and 510 sets every bit of the first group but bit 0. It runs in ``model_case`` through ``+cases=bands,owned,extreme,owned_right`` in ``design.json``. On the seed 3 mutant bench, with only this case, mutant 2 fails and the bench without a mutant passes:

  ::

      ERROR: edge 19097: slot 0 picture owned_right transfer 32 (band 0 component 1 pair 510 row 0): expected data b57f7 band_end 0 picture_end 0, got edbb7 0 0
      ERROR: slot 0: picture owned_right unfinished, 33 of 48 results
      BENCH FAIL: 3 errors in run model_case

- Seed 2, control survivor 92 (U1), ``rtl/row_store.sv:129``: ``record_read`` stuck at 1 as the enable of ``u_picture1.u_rows.record_read_target``, so the target is reloaded from the loader's address in every cycle. No input can expose it. The address is loaded at the edge that raises the read, the read is served within two cycles, and the next load of the address comes with the next release, 32 cycles or more later. It stays listed, with its argument in ``doc/verification.rst`` (Mutants, Further draws).
- Seed 3, survivor 13 (U3), ``rtl/delay_line.sv:97``: ``line_odd[0]`` stuck at 0 in ``~line_odd[0]``, so the delay line copies the odd half of the fetched word after every take instead of after even slots only. No input can expose it. The take before an odd slot is always the even slot of its pair, whose copy overwrites the extra one before an odd slot reads it. It stays listed, with its argument in the same section.

A probe checked both arguments. It was not committed: a copy of the RTL in ``build/`` with shadow registers and ``$error`` checks, built with the bench's Verilator command. All twelve runs at bench seeds 1, 2 and 3 passed, each with the four cases in model_case. Over 963 record reads the mutant's target never differed, a read was pending for at most two cycles (24 reads waited behind a data read, all in the ctu run), and the loader's address changed at least 42 cycles apart. Over 1,004,917 odd slots, 14,127 of them served from the copy, no odd slot followed an odd one and the mutant's record never differed.

Figures
-------

============================== ===================== =====================
Draw                           Before (5d27d96)      After (0e21ba9)
============================== ===================== =====================
Seed 2, all                    30 of 30, 1 set aside 30 of 30, 1 set aside
Seed 2, control                19 of 20, 1 set aside 19 of 20, 1 set aside
Seed 3, all                    28 of 30, 1 equiv.    29 of 30, 1 equiv.
Seed 3, control                20 of 20, 1 equiv.    20 of 20, 1 equiv.
Default draw, all and control  29 of 30, 20 of 20    29 of 30, 20 of 20
                               (run 015)             (1 equiv.)
============================== ===================== =====================

Before, seed 3::

    PASS  mutants      2 of 2 items passed, 116 s
            note: survivor 2 (all): rtl/band_scan.sv:281: u_picture0.u_scan.group_first[2] stuck at 0 in 'luma_next ? {1'b0, group_first, 1'b0} : {2'b00, group_first}', in the logic of u_picture0.u_scan.upcoming_low (Yosys's $mux, pin A, bit 2 of 10)
            note: survivor 13 (all): rtl/delay_line.sv:97: u_picture0.u_line.line_odd[0] stuck at 0 in '~line_odd[0]', in the logic of u_picture0.u_line.load_odd
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

After, seed 3 (the same draw; mutant 2 is caught by ``test=model_case,cases=bands,owned,extreme,owned_right``)::

    PASS  mutants      2 of 2 items passed, 122 s
            note: survivor 13 (all): rtl/delay_line.sv:97: u_picture0.u_line.line_odd[0] stuck at 0 in '~line_odd[0]', in the logic of u_picture0.u_line.load_odd
    all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Seed 2, before and after alike (135 s after)::

    PASS  mutants      2 of 2 items passed, 120 s
            note: survivor 92 (control): rtl/row_store.sv:129: u_picture1.u_loader.record_read stuck at 1 as the condition of 'record_read_target <= RECORD_BASE + {4'd0, record_read_address};', in the logic of u_picture1.u_rows.record_read_target
    all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The default draw after the change keeps survivor 30 alone (154 s). ``--only design,bench`` passed both times, 16 of 16 bench items. The runs took 14.19 s together against the 40 s limit, 13.16 s before. The model_case run went from 0.69 s to 1.29 s, of which ``owned_right`` takes about 0.33 s on its own. ``--only coverage`` stayed at 100% of lines (945 of 945) and branches (337 of 337), ``--only lock`` passed, and ``python3 -m pytest model -q`` passed 29 tests, the new case's stored-case test among them.

Not checked
-----------

Gate-level simulation was not run for this record, because no netlist was built for it. That is the model_case run with ``owned_right`` on the synthesized and final netlists, which the whole sign-off of the release runs. Neither were the whole sign-off, the release run, the record check or CI. The arguments for U1 and U3 are not formal proofs: the check's own proof gave up after its time limit, and the probe covers only the bench's runs. Only seeds 2 and 3 and the default draw were run. In all twelve runs, slot 1's 21 pictures owned from groups 0, 3 and 9 only, so the same kind of mutant in the other picture, a bit of ``u_picture1.u_scan.group_first``, would have survived too. The case ``owned_right_slot1`` is the same picture on slot 1 and now runs beside ``owned_right``. A probe on a scratch copy of the RTL, not kept, held bit 2 of the first owned group at 0 in the chroma bound of both pictures and ran the two cases alone. Both failed at their transfer 32 (band 0, Cb, pair 510)::

    fail run/test=model_case,cases=owned_right_slot1: BENCH FAIL: 3 errors in run model_case, after: ERROR: edge 19097: slot 1 picture owned_right_slot1 transfer 32 (band 0 component 1 pair 510 row 0): expected data 0b463 band_end 0 picture_end 0, got dd785 0 0
    fail run/test=model_case,cases=owned_right: BENCH FAIL: 3 errors in run model_case, after: ERROR: edge 19097: slot 0 picture owned_right transfer 32 (band 0 component 1 pair 510 row 0): expected data b57f7 band_end 0 picture_end 0, got edbb7 0 0

No draw that puts such a mutant into picture 1 was run.
