Run 046: revision F, first sign-off and its measurements
========================================================

``make signoff REV=F SIGNOFF_ARGS="-j 4"`` ran the whole sign-off on build 3 of run 045 (commit 418e5c2), then the project's own checks. The margins were still revision E's (7, 7 and 5 ps), and the ECO had no route fault rounds.

Sign-off
--------

SIGNOFF FAIL, 27 passed, with ``routing`` and ``record`` failed (``record`` has no row for ``celle_alf_revf`` until a run with ``--record``). The routing check found three markers at one pin:

::

    FAIL  routing      4 of 6 items passed, 975 s
          fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: VSS and _10912_ at 119.082 30.228 um,
          _10912_ and inst:u_coef.u_store.u_macro at 119.108 30.204 um

Net ``_10912_`` is the coefficient store's ``rdata_out[42]``, whose pin stands 24 nm from one of the macro's own M4 supply straps, the pin geometry that revision E at 1,250 MHz met at ``rdata_out[40]`` (run 042). The router's own count after the ECO was zero, because it does not count a signal wire against the macro's supply shapes. Its ``drt::check_drc`` on the final database, fixed shapes included, finds exactly sign-off's three markers. The ECO now runs that check and routes the 15 nets on the macro's pins within 1 um of each marker again (``checked_route_fault_rounds``). On this layout one round cleared them and left setup and hold as they were (+49.9 and +7.8 ps on the flow's extraction). In the detail route stage the same rounds on the router's own report moved nothing in three rounds, and on the next build the router left a short there, which stopped extraction (run 047), so both stages take their rounds from the fresh check.

While the sign-off ran, an edit of revision F's timing settings made the sign-off's own sub-make of the comparison with revision C rebuild revision F's detail route stage, which then stopped on these faults. So the comparison on the final netlists was not run on this build. The own checks, the bad inputs (15 of 15), the compact outline's targets with ``--halves`` (0 failures) and the spare check ran.

================================= ===================== =====================
Figure                            Revision E, run 040   Revision F, build 3
================================= ===================== =====================
setup, func, SS / TT / FF (ps)    +42.1 / +166.4 /      +46.6 / +141.2 /
                                  +215.6                +193.3
hold, func, SS / TT / FF (ps)     +26.4 / +16.7 / +9.8  +22.4 / +13.3 / +7.6
setup, shift, SS (ps)             +3,519.8 (run 044)    +3,077.3
register clock skew (ps)          23.8                  30.2
power at the workload (mW)        71.83                 73.64 (estimates)
row store macros (mW)             0.84                  1.68
static drop, VDD                  2.10%                 2.23% (estimate)
placed cells                      42,223                43,235
cell area (um2)                   7,299.4               7,484.6
wire length (um)                  383,871               430,915
hold buffers, all / SRAM inputs   1,731 / 3             2,669 / 10
================================= ===================== =====================

The row stores draw what the plan foretold, 1.68 mW. The rest of the 1.81 mW rise over revision E is in the lanes (registers 0.49 mW, logic 0.26 mW) and the clock tree (0.12 mW): with the channels kept clear, about 1,000 um2 of the row stores' logic stands in the band, where the lanes now share the rows, and the wire grew by 12%, against the plan's expectation of about revision E's. The hold buffers stand on the scan inputs (2,222 against 1,418) and the register inputs (367 against 292). All 10 on SRAM inputs are on the coefficient store's write port (revision E: 3), whose gate stays on the port clock's trunk. The port clock's tree is not revision E's either: ``pclk`` reaches the registers 22.4 ps later at SS (``clock_figures.txt``). Neither that nor why the write port's inputs need more buffers was traced.

Spares and clock pins
---------------------

The spare check failed on one item: an inverter that repair put on the scan input net of chain 16 at (97.1, 2.3) um, on the south edge east of picture 0's delay line, stood 35.5 um from the nearest group against 30 um. The spare plan now also reaches every free place along the south edge (``SPARE_EDGES``), which adds one group at (112.5, 12.4) um.

``make clock-slews REV=F`` found one clock pin over 60 ps at TT: ``clkbuf_leaf_126_clk/A``, 60.91 ps. That leaf buffer drives one spare flop in channel 2, 89 um from its driver on a net shared with ten other leaves. Three changes to the tree were built in scratch runs from the same placement, and each was discarded:

==================================================== ========================================= ===========
Change                                               Result                                    Kept
==================================================== ========================================= ===========
tree wires bounded to 60 um                          setup at the global routes -28.4 ps       no
                                                     against +6.6 ps
``repair_clock_nets`` at 50 um before the SRAM       63 buffers on 28 nets, setup -78.0 ps     no
branches                                             after the ECO
a repeater in front of each leaf 75 um or more from  2 pins over 60 ps, 60.8 and 60.3 ps, on    no
its driver                                           a trunk buffer and a delay line branch
a wider rule on every level of the tree              3 pins over 60 ps, up to 64.8 ps          no
==================================================== ========================================= ===========

Each of these moved the edges of the tree's long nets near 60 ps to other pins. The miss stands at build 3's figure, one pin 0.9 ps over, and is listed.

Hold margins
------------

The hold slack that the tree and global route stages estimated for each endpoint, and that the flow's extraction reads on the final layout, against sign-off's extraction at FF (``checks/hold_margin.py`` on build 3):

=============================== ============= =================== ==================
Estimate                        Endpoints     Loss of 99% (ps)    Worst loss (ps)
                                under 40 ps
=============================== ============= =================== ==================
placement, after the tree       14,583        5.8                 29.7
global routes                   14,636        7.4                 17.5
flow's extraction (under 30 ps) 9,934         2.2                 5.6
=============================== ============= =================== ==================

So revision F's margins are 6 ps after the tree, 8 ps on the global routes and 6 ps in the ECO, which covers the worst endpoint that the flow's extraction misreads (revision E: 7, 7 and 5 ps).

SRAM clocks
-----------

``make macro-clocks REV=F`` at FF put the row store halves 47.6 to 56.1 ps ahead of the register mean, within the plan's bounds of 41.5 and about 90 ps, the row stores of store 1 in each picture the earliest. The halves' tightest input hold paths kept +101.9 to +121.4 ps, and their read paths +564.4 to +596.5 ps of setup at SS.

What was not run
----------------

The comparison with revision C on the final netlists, the stream power, the views' read-back, the drc draws and the own equivalence proof were not run on this build; they ran on the release build (run 047).
