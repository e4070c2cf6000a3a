Run 032: revision C's power and revision D's first build
========================================================

Revision C was rebuilt from a clean build folder with ``make gds REV=C``, into the final netlist and DEF of release 1.5's hashes, and its power was measured with ``signoff run signoff/celle_alf_revc.toml --only power``. ``flow/power_table.py`` summed the instance report by component (``doc/revd.rst`` gives the table). Revision D's first build then took the RTL change of ``eco/revd_rtl.patch`` through ``make gds REV=D``, with the clock tree stage taking each gate's clock pin off before the tree and hanging it on the nearest leaf net, as it does for an SRAM clock pin. It was judged with ``--only power,ir`` and ``--only slack,electrical,clocks``. Every power and drop figure is an estimate, because the SRAMs have typical views only.

Revision C's power
------------------

::

    PASS  power        4 of 4 items passed, 250 s
    figures: power_mw=93.968
    internal 44.981, switching 8.269, leakage 1.217, clock 7.608, macro 68.703 mW

Of the 68.70 mW of macro power, 39.50 mW are the specification's fixed figures and 29.20 mW the macros' Liberty power. Each row store draws 3.026 mW of internal power, exactly its clock pin's 2.69 pJ a cycle at 1,125 MHz, and the coefficient store 3.698 mW, its read clock's 3.026 mW and its write clock's 0.673 mW at 250 MHz. Sign-off's activity file gave the share of time that each macro enable is high in the workload: 0.995%, 0 and 0.069% for row stores 0, 1 and 2 of each picture, 85.2% for the delay lines, 0.823% for the coefficient store's reads and 1.85% for its writes. So 21.7 mW of clock pin energy went to macros in cycles in which they did nothing.

Revision D's first build
------------------------

=========================================== ===================== =====================
Figure                                      Revision C            Revision D, first
=========================================== ===================== =====================
Power at the workload                       93.97 mW              72.48 mW
Clock power (sign-off's figure)             7.61 mW               7.30 mW
Macro power                                 68.70 mW              46.95 mW
Row stores' Liberty power (6)               18.94 mW              0.84 mW
Static drop, VDD                            1.99%                 1.96%
Setup at SS, sign-off                       +20.3 ps              +37.9 ps
Hold at FF, sign-off                        +16.7 ps              +17.2 ps
Hold buffers                                5,034                 6,629
Electrical                                  pass                  fail, 8 pins
Tightest global-route area                  97%                   105%
=========================================== ===================== =====================

The power fell by 21.49 mW against the 21.70 mW of the plan, so the built measures do what the Liberty energies say. Electrical failed at SS on the output of every macro gate:

::

    FAIL  electrical   11 of 13 items passed, 127 s
        fail slew/func/SS: 8 pins over; worst u_coef.u_store.u_read_gate.u_cell/GCLK 0.3903 ns (at most 0.32),
        u_coef.u_store.u_write_gate.u_cell/GCLK 0.3902 ns (at most 0.32)

Synthesis gives each gate as the wrapper's ICGx1, and an ICGx1 into a 25 fF clock pin has an edge of about 390 ps at SS. The clock tree builder does not size a gate that it does not see, and repair does not size clock nets.

The gates also moved the macros' clocks later by their own delay, because each hung on a leaf net, where the macro pin had been. Hold repair then added 1,595 hold buffers on the macros' inputs, and one of them put the row stores' write data on the block's worst setup path: ``u_picture0.u_rows.access_record[8]`` to ``macros[2]`` at +37.9 ps, against +136.2 ps on that kind of path in revision C (review row D1).

The next run sized the gates and moved them up the tree (run 033).

The RTL change and this first form of the clock tree stage were drafted and built once, in this run, before the plan was written. The plan (``doc/revd.rst``) took its power table and access counts from this run's measurements of revision C, was committed ahead of the RTL change, and was reviewed with this build's reports at hand (``doc/design_review.rst``, D1 to D3).
