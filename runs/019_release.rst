Run 019: release 1.1
====================

The release commit is 74147ae. It holds both speed grades: the 1,125 MHz design of release 1.0 (level ``celle_alf``) and the 1,250 MHz grade (level ``celle_alf_1250``), built from the same RTL. In a fresh clone of it with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` and then ``make signoff GRADE=1250 SIGNOFF_ARGS=--record`` built each grade's netlist, layout, GDS and hand-off views, ran its whole sign-off and every own check. ``signoff run --release`` then ran on each build. Every run passed. ``runs/signoff.csv`` came out unchanged, and each grade's final DEF and netlist equal, byte for byte, those of the builds from which the README, the implementation notes and the integration notes were written (run 018). The GDS files differ only in the date fields of their library and cell records.

Whole sign-off with ``--record``
--------------------------------

=========================== ========================================== ==========================================
Check                       ``celle_alf`` (1,125 MHz)                  ``celle_alf_1250`` (1,250 MHz)
=========================== ========================================== ==========================================
Verdict                     SIGNOFF PASS, 28 passed                    SIGNOFF PASS, 28 passed
Not applicable              frozen, antenna, rebuilt, levels, faults,  the same
                            record
Goals                       samples per cycle 1.752 (at least 1.42),   samples per cycle 1.752, latency 11 (at
                            latency 11 (at most 15), spread 0, die     most 11 and at least 11), spread 0, die
                            51,970 um2 (at most 51,971)                51,970 um2 (at most 51,971)
Own checks                  6 of 6 pass, and 6 of 6 fail on their      6 of 6 pass, and 6 of 6 fail on their
                            bad inputs                                 bad inputs
=========================== ========================================== ==========================================

The grade's report::

    PASS  slack        39 of 39 items passed, 137 s
    PASS  clocks       16 of 16 items passed, 356 s
    PASS  gatesim      24 of 24 items passed, 447 s
    PASS  drc          3 of 3 items passed, 526 s
    PASS  mutants      2 of 2 items passed, 543 s
    PASS  ir           2 of 2 items passed, 571 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_samples_per_cycle=1.752 bench_latency_cycles=11 bench_cycles=35547 synth_cells=37165 die_area_um2=51970 core_area_um2=49980 cell_area_um2=7725.8 wire_length_um=5.2446e+05 power_mw=101.17 period_ns=0.8 setup_slack_ns=0.01928 hold_slack_ns=0.015116 timed_endpoints=48094 exceptions=16 excepted_endpoints=700 max_delays_ns=14.8 latency_spread_cycles=0
    SIGNOFF PASS celle_alf_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks, alike in both grades but for the SLVT share (7.7% and 9.0%)::

    fanout: PASS, worst 23 loads, limit 24
    slvt: PASS, SLVT share 9.0%, limit 28%
    four_state: PASS, 12 control outputs known at every edge after reset
    gate_latency: PASS, latency 11 cycles in RTL and netlist
    scan_chains: PASS, 17 chains hold all 10851 scan flops
    scan_shift: PASS, 256 bits through each of 17 chains
    6 passed, 0 failed            (each check on its bad input, which it must fail)

Release runs
------------

The two release runs were first started side by side on the same machine. The grade's run was stopped by the kernel for lack of memory (exit 137) after its equiv check, while the 1,125 MHz run went on and passed. The grade's release run was then repeated alone, which is how the flow notes say a whole sign-off should run.

::

    celle_alf:
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS celle_alf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

    celle_alf_1250, repeated alone:
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS celle_alf_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    celle_alf_1250, first try beside the other run, its last lines before the kill:
    PASS  crossings    6 of 6 items passed, 120 s
    PASS  equiv        6 of 6 items passed, 130 s
            note: compared only with scan_en = 0

Figures
-------

=================================== ============================ ============================
Figure                              1,125 MHz                    1,250 MHz
=================================== ============================ ============================
Setup slack, func, SS / TT / FF     +39.5 / +180.2 / +230.6 ps   +19.3 / +113.2 / +160.6 ps
Hold slack, func, SS / TT / FF      +43.2 / +25.2 / +15.7 ps     +33.9 / +18.9 / +15.1 ps
Setup slack, shift, SS / TT / FF    +4,563 / +4,666 / +4,717 ps  +4,573 / +4,669 / +4,722 ps
Hold slack, shift, SS / TT / FF     as func                      as func
TNS                                 0                            0
Clock skew, insertion at SS         37.7 ps, 232 ps              36.3 ps, 237 ps
Synthesized cells                   36,024                       37,165
Placed cells                        46,950                       47,878
Cell area                           7,681.1 um2                  7,725.8 um2
Wire length                         526,883 um                   524,455 um
SLVT share                          7.7%                         9.0%
Power (estimate)                    95.5 mW                      101.2 mW
Static drop, VDD and VSS (estimate) 1.62%, 1.64%                 1.81%, 1.76%
=================================== ============================ ============================

Further draws
-------------

``make drc-draws`` ran the drc check with seeds 1 to 4 on each grade's final layout, four draws side by side, each in its own folder. Each draw checks 107 of the die's 532 windows, weighted towards those with the most wires, so five draws with the default one still leave part of the die unchecked by the deck.

========================= ========================================= =========================================
Draw                      1,125 MHz                                 1,250 MHz
========================= ========================================= =========================================
default (whole sign-off)  PASS; 53,568 markers in 13 rules          PASS; 53,634 markers in 13 rules
``--seed 1``              PASS; 50,423 markers in 15 rules          PASS; 50,548 markers in 15 rules
``--seed 2``              PASS; 50,789 markers in 15 rules          PASS; 50,327 markers in 15 rules
``--seed 3``              PASS; 51,228 markers in 13 rules          PASS; 50,735 markers in 15 rules
``--seed 4``              PASS; 50,354 markers in 15 rules          PASS; 50,312 markers in 15 rules
========================= ========================================= =========================================

Every draw ran the deck's 258 rules and found no error in a judged rule. The markers counted here lie in rules that stock blocks break too, which the check does not judge. A draw took 27 to 32 minutes on two cores, with four draws side by side. The grade's ``make drc-draws GRADE=1250`` ended::

    seed 1: PASS  drc          3 of 3 items passed, 1663 s
    seed 2: PASS  drc          3 of 3 items passed, 1629 s
    seed 3: PASS  drc          3 of 3 items passed, 1670 s
    seed 4: PASS  drc          3 of 3 items passed, 1714 s

The same eight draws had passed before the release on the builds of run 018, whose layouts are the same.

The mutants check with ``--seed 2`` and ``--seed 3`` on the release commit's RTL gives the outcome of run 016:

::

    --seed 2:
    PASS  mutants      2 of 2 items passed, 296 s
            note: survivor 92 (control): rtl/row_store.sv:129: u_picture1.u_loader.record_read stuck at 1 as the condition of 'record_read_target <= RECORD_BASE + {4'd0, record_read_address};', in the logic of u_picture1.u_rows.record_read_target
    all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

    --seed 3:
    PASS  mutants      2 of 2 items passed, 278 s
            note: survivor 13 (all): rtl/delay_line.sv:97: u_picture0.u_line.line_odd[0] stuck at 0 in '~line_odd[0]', in the logic of u_picture0.u_line.load_odd
    all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Survivor 2 of seed 3 stays caught, and survivors 92 and 13 stay listed as out of reach of any input (``doc/verification.rst``, Mutants; ``doc/design_review.rst``, U1 and U3).

Continuous integration
----------------------

``bash .ci/run`` with ``CI=true`` and an empty HOME, in another fresh clone of 74147ae, passed in 8 min 50 s while the release build ran beside it. It ran the model tests (30 passed), the unit benches (3 passed, 0 failed), the function checks of the 1,125 MHz design, both grades' flow through scan stitching with their landing checks, the equivalence of each stitched netlist with the RTL and each grade's early sign-off.

Not checked
-----------

The drc deck has not seen every window of either layout, and the kit has no LVS deck. Timing through the SRAMs, power and drop rest on the SRAMs' typical views. The mutant draws ran on the configuration of the 1,125 MHz design only, because they read the RTL and the bench alone, and the grade differs from it only in the bench's clock period.
