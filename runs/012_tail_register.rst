Run 012: delay line without the tail register
=============================================

The third review found that the delay line's tail register serves no result (``doc/design_review.rst``, T1). The specification now states which slot used it and why its record is never read (``doc/specification.rst``, Delay line), and the register and its selection were removed. The write kind and the record source became one bit each, so the slot queue and the pipeline lost their spare bits too. ``make signoff`` was run from an empty build folder on the RTL of commit a9b65ff (on commit 3dd8b0d with that RTL change, and the documents of 3dd8b0d), without ``--record``.

Sign-off report
---------------

::

    PASS  bench        16 of 16 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 92 s
    PASS  slack        39 of 39 items passed, 164 s
    PASS  mutants      2 of 2 items passed, 666 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 4.9473e+05, recorded as 5.2711e+05 (within 1.05e+04)
    SIGNOFF FAIL celle_alf (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that judges the design passed. The record check compares the figures with ``runs/signoff.csv`` of run 011, and the wire length fell by 6%, more than its tolerance of 2%. That is the expected effect of the smaller netlist, and the next run with ``--record`` renews the file. All six own checks passed (fan-out worst 22, SLVT 8.8%, four-state 12 of 12, gate-level latency 11 cycles, 17 chains with 10,839 scan flops, and each check failing on its bad input).

The mutants check caught 29 of 30 (96.7%) against 28 of 30 in run 011. Survivor 12 was the write kind's bit that selected the tail register, and it is gone with the register. Survivor 30 stays (``doc/verification.rst``, Mutants). Coverage stayed at 100% of lines and branches.

Before and after
----------------

============================== ================ ================
Figure                         Run 011          Run 012
============================== ================ ================
Synthesized cells              36,329           35,863
Registers                      11,049           10,843
Placed cells                   46,810           45,585
Cell area                      7,695.9 um2      7,544.3 um2
Utilization                    56.1%            55.8%
Die                            51,970 um2       51,970 um2
Wire length                    527,108 um       494,725 um
Setup slack, func SS           +26.5 ps         +39.9 ps
Hold slack, func FF            +15.4 ps         +16.2 ps
Power (estimate)               95.4 mW          94.8 mW
Static drop, VDD (estimate)    1.63%            1.63%
============================== ================ ================

The 206 registers are the 160 of the two tail registers, the spare write-kind bit in three pipeline stages of each picture, and five bits in each of the slot queue's entries. The worst setup path at SS now runs inside the ALF unit of lane 0 of picture 0, from ``select_s4[2]`` to ``high_s5[28]``. The gain in setup slack comes from the placement, which is freer with fewer cells, and not from a path through the removed logic.
