Run 007: second whole sign-off
==============================

The flow was rebuilt from synthesis after the register port and slot control changed, with M2's
global route adjustment at 0.10 (run 006) and the supplies fed at 48 points a rail (run 005). Sign-off
ran in full with ``--record``, which wrote ``runs/signoff.csv``. It gave SIGNOFF FAIL with 24 checks
passed. Every layout, timing and deck check passed, and the four that failed all stop at one bench
run on the RTL:

::

    FAIL  bench        fail run/test=csr: BENCH FAIL: 2 errors in run csr, after: ERROR: register 00000100
                       reads 000000b0 after writes with spare bits, expected 000000b2
    ERROR coverage     error run: run test=csr of celle_alf_tb does not pass
    ERROR mutants      error run: with no mutant on, run test=csr of celle_alf_tb does not pass
    FAIL  gatesim      fail synth/test=csr, fail final/test=csr: fails from seed1, seed2, seed3, ones

The netlists fail the same run as the RTL, and equiv and rtl passed, so the layout carries the RTL's
behaviour and the fault lies in the register port's RTL or its test.

Timing
------

==== ===== ================ ================
Mode Corner Setup slack      Hold slack
==== ===== ================ ================
func SS    +40.9 ps         +30.7 ps
func TT    +191.6 ps        +23.1 ps
func FF    +249.0 ps        +11.8 ps
shift SS   +4,581 ps        +30.7 ps
shift TT   +4,685 ps        +23.1 ps
shift FF   +4,734 ps        +11.8 ps
==== ===== ================ ================

Total negative slack is 0 in every mode and corner. Figures on paths through the SRAMs rest on
their typical views and are estimates.

Layout
------

============================= ============================ ============================
Figure                        Run 005                      Run 007
============================= ============================ ============================
Setup slack, func SS          +62.6 ps                     +40.9 ps
Hold slack, func FF           +12.9 ps                     +11.8 ps
Clock skew                    35.2 ps                      34.2 ps
Insertion delay, SS (mean)    232.9 ps                     222.9 ps
Port register skew            21.6 ps                      22.0 ps (limit 44.45 ps)
Clock slew, TT                49.5 ps                      47.8 ps (limit 60 ps)
Global route overflow         0                            0
Router violations             0                            0
DRC (judged rules)            0                            0
Static drop                   6.81% (15 points a rail)     2.84% (48 points a rail)
Power                         95.8 mW                      95.4 mW
Cell area                     7,616.3 um2                  7,543.6 um2
Utilization                   55.9%                        55.8%
Wire length                   490,495 um                   473,759 um
============================= ============================ ============================

The die is 278.154 x 186.84 um (51,970 um2) and the core 273.834 x 182.52 um (49,980 um2).

Not checked: the DRC deck ran on 107 of the die's 532 windows, as sign-off chooses. The macros
are black boxes in the GDS. The project's fan-out script fails on the synthesized and the final
netlist alike (45 registers over 24 loads, worst 67 at ``u_picture1.slot_s12[31]``), which is a
matter of register copies in the RTL.
