Run 033: the macro gates' size and place in the clock tree
===========================================================

Run 032 left two faults, both in the clock tree stage: the gates' ICGx1 gave the macros' clock pins a 390 ps edge at SS, and hung on leaf nets the gates clocked the macros a gate delay late, which cost 1,595 more hold buffers than revision C and made the row stores' write data the worst setup path. The stage now sizes every gate that drives an SRAM clock pin to ICGx8DC, whose edge into about 30 fF is 36 ps at TT and 55 ps at SS, and three places in the tree were built, each with ``make gds REV=D`` into a folder of its own and timed with ``signoff run signoff/celle_alf_revd.toml --only slack,electrical,clocks``:

=========================================== =============== =============== =============== ===============
Figure                                      Revision C      Gate on the     Gate on the     Gate two levels
                                                            leaf net        leaf buffer's   above the leaf
                                                                            input           (kept)
=========================================== =============== =============== =============== ===============
Electrical                                  pass            pass            pass            pass
Hold buffers                                5,034           6,035           5,461           4,871
Tightest global-route area                  97%             108%            109%            111%
Detailed routing                            0 violations    3 left after    0 violations    0 violations
                                                            6 rounds
Setup at SS, sign-off                       +20.3 ps        +34.5 ps        +33.0 ps        +37.6 ps
Hold at FF, sign-off                        +16.7 ps        +15.3 ps        +16.3 ps        +16.6 ps
Clock skew, clk                             31.5 ps         25.3 ps         27.9 ps         39.1 ps
Port register skew, clk                     20.4 ps         9.5 ps          11.0 ps         21.1 ps
Clock slew at TT                            49.0 ps         37.2 ps         37.2 ps         37.2 ps
=========================================== =============== =============== =============== ===============

The revision C column is run 029's and 031's. Every build ended global routing without overflow, and its tightest area lies on picture 1's delay line pin edge, as revision C's does.

The macros' clocks and their inputs were timed on each layout with its sign-off parasitics (OpenSTA, the function mode's constraints and 5% OCV). At FF, the clock arrives at these macro pins, against the register that launches each macro's tightest hold path:

============================================ ============================== ==============================
Macro clock pin at FF                        Revision C                     Revision D, kept
============================================ ============================== ==============================
``u_picture0.u_rows.macros[0]`` ``clk``      162.2 ps, 31.4 ps after        149.3 ps, 12.3 ps after
``u_picture1.u_rows.macros[2]`` ``clk``      175.7 ps, 43.7 ps after        166.0 ps, 13.9 ps after
``u_coef.u_store`` ``rclk``                  154.8 ps, 31.7 ps after        146.7 ps, 15.4 ps after
``u_picture0.u_line`` ``clk`` (not gated)    155.8 ps, 31.9 ps after        160.2 ps, 31.6 ps after
============================================ ============================== ==============================

The gate's delay at FF is about 32 ps into its macro, so a gate on the leaf net moves its macro that much later, and one on the leaf buffer's input leaves it about as late as revision C's macros. Two levels up, the gate's delay takes the place of two buffers, and every gated macro is clocked 8 to 13 ps earlier than in revision C.

That moves setup from the macros' inputs to their read paths. Worst slack into the row stores at SS, over all six:

================================= =============== ===============
Pins at SS                        Revision C      Revision D, kept
================================= =============== ===============
``wd_in`` setup                   +136.2 ps       +188.6 ps
``wd_in`` hold                    +118.3 ps       +93.1 ps
``addr_in`` setup                 +430.0 ps       +428.3 ps
``ce_in`` setup                   +386.2 ps       +454.0 ps
================================= =============== ===============

The write data gained setup because fewer hold buffers stand on it. The cost of the kept place is skew: the gates add a pin and a branch of up to 35 um to nets two levels above the leaves, and the macros now arrive ahead of the registers, so the clock skew rose to 39.1 ps and the port register skew to 21.1 ps, against its limit of 44.45 ps. Both pass the clocks check. The place two levels up was kept for its 590 fewer hold buffers and 4.6 ps more setup than the leaf buffer's input.

The pclk gate sits two levels above its leaf too, which on pclk's three-level tree is the net below the root (``clknet_0_pclk``). Revision C's released configurations have no gate on an SRAM pin, so the stage does as before for them, and revision C rebuilt with release 1.5's hashes after the change.
