Revision C floorplan
====================

Revision C is release 1.4's function, ECO 2 included, laid out at 1,125 MHz in an outline with a fifth less area than the released one. The RTL, the constraints, the macros, the lanes and the 11-cycle latency are those of release 1.4. Make copies the frozen sources, applies the four released patches (``eco/eco1_*.patch``, ``eco/eco2_*.patch``) and synthesizes the copy whole, as it does for revision B. Only the floorplan stages change: ``flow/revc/`` holds the outline, macro, pin and global placement scripts, and every other stage is the released one. ``make gds REV=C`` builds it into ``build/revc``.

This page derives the main sizes. Figures marked with a run come from that run's layout. Figures that rest on the macros' typical views are estimates.

Outline
-------

The released outline was set by 54% utilization at RTL freeze, and its height by two 84 um row stores stacked with a 14 um gap. The synthesized netlist of revision C has 5,840 um2 of cells, and the nine macros take 20,151 um2. The 1.1 layouts placed about 7,700 um2 of cells once scan, buffers and repair were in, so the macros and cells need about 27,900 um2.

The compact outline keeps the 3:2 shape and the margin of eight rows (2.16 um) round the core. ``flow/revc/floorplan.tcl`` takes the largest even number of rows whose die stays within 41,577 um2:

=============================== ========================================
Figure                          Value
=============================== ========================================
Rows                            602 (604 would give a die of 41,672 um2)
Core                            243.81 x 162.54 um (4,515 sites)
Die                             248.13 x 166.86 um, 41,403.0 um2
Keep-out                        36.504 x 36.72 um, 1,340.4 um2
Core less keep-out              38,289.5 um2
Utilization at the floorplan    67.9% (5,840 + 20,151 um2 of 38,289.5)
=============================== ========================================

The monitor does not shrink with the block, so the keep-out keeps its released size of 676 sites by 136 rows. That is 22.6% of the new core height, more than the fifth that the requirements ask for. It carries a placement blockage and an obstruction on every routing layer out to the die's south and east edges, as before.

Macros
------

Two row stores no longer stack in 162.54 um (2 x 84 = 168 um), so no two row stores can share a column. The six of them take 6 x 33.25 = 199.5 um of the 243.81 um width in any arrangement, and every row store leaves 78.54 um of its column free. The floorplan keeps that free part in one piece: the six row stores stand in one row flush with the north edge, and everything else lies in a band 78.54 um tall below them.

The row stores stand in back-to-back pairs (MY then R0), so that each pin edge faces a channel and each channel takes two pin edges. Three channels share what the row leaves: (243.81 - 199.5) / 3 = 14.77 um, rounded down to 273 sites (14.742 um). Picture 0's row stores take the west half and picture 1's the east half:

=================================== ============ ============== ===================================
Instance                            Orientation  x (um, die)    Pin edge faces
=================================== ============ ============== ===================================
``u_picture0.u_rows.macros[0]``     MY           2.160          channel 1
``u_picture0.u_rows.macros[1]``     R0           50.152         channel 1
``u_picture0.u_rows.macros[2]``     MY           83.402         channel 2
``u_picture1.u_rows.macros[0]``     R0           131.394        channel 2
``u_picture1.u_rows.macros[1]``     MY           164.644        channel 3
``u_picture1.u_rows.macros[2]``     R0           212.636        channel 3
=================================== ============ ============== ===================================

Each row store is moved down by less than one M4 track so that its pins lie on the tracks, so the row stands at y = 80.688 um and the band below it is 78.53 um tall. A row store has 523 signal pins on its 84 um edge, so a channel has 1,046 pins on its two sides, one every 0.144 um on each. The released channels were 15.01 um for one edge. Here each side keeps its 2 um halo, which leaves 10.7 um of rows in the middle for the write staging and read prefetch registers (608 for a picture's three row stores, 0.29 um2 each, so at most 400 registers and 120 um2 in one channel, about 13% of its rows). Their wires leave the channel downwards into the band, or across the row stores on M5 to M7, which the macros leave free.

The pictures lie side by side in the band, each below its own row stores, rather than one above the other as in the released outline. Stacked in a band of 78.5 um, each picture would have 39 um, which no delay line (46.8 um) fits, and picture 1's row stores would sit 100 um and more from its window. Side by side, each picture's window, delay line and lanes sit below its own row stores, and the only traffic between the halves is picture 1's input and picture 0's output (about 56 and 24 bits), registered at their pins.

=================================== ============ ==================== ===================================
Instance                            Orientation  Place (um, die)      Reason
=================================== ============ ==================== ===================================
``u_picture0.u_line``               R0           (58.158, 2.160)      flush south, 56 um of window logic west of its pins
``u_picture1.u_line``               MX           (162.039, 2.184)     flush south, 38 um from the halves' boundary, 14 um of rows to the keep-out
``u_coef.u_store``                  R0           (119.826, 24.672)    on the boundary of the halves, halfway up the band
=================================== ============ ==================== ===================================

Picture 1's delay line has 38 um of window logic west of its pins instead of 56 um, because it must end at least 14 um short of the keep-out, so that the rows between them get taps. Picture 1's lanes take the band above the delay line and the keep-out. The coefficient store's read data goes to both loaders, which stand on either side of it.

Local density
-------------

The band holds 78.53 x 243.81 = 19,147 um2, less the keep-out, the two delay lines and the coefficient store: 14,415 um2. The three channels add 3,715 um2. With the placed cells of about 7,700 um2 that averages 42%, against 27% in the released outline. Global placement aims at 60% locally. ``checks/revc_targets.py`` prints the density of each region of the placed layout, and run 028 records them.

Timing
------

The longest wires of the data path are the row stores' buses, which are registered at the pins (the wrapper's staging and prefetch registers stand in the channels) and then cross at most 84 um of channel and 60 um of band to the window, about 150 um. At SS a buffered 150 um wire on M4 to M6 costs about 100 ps, so those register-to-register paths keep most of the 889 ps period. The coefficient store's read data reaches the farthest multiplier of either picture within about 110 um. The port budgets are unchanged, and every port is still registered next to its pin, except that picture 1's inputs and picture 0's outputs cross the other half after their port register, on paths of one register to the next. The north pins lie over the row stores, so the register port's and gate's port wires run down 84 um on M5 or M7 to their registers at the channel's foot. The register port has 2,280 ps inside the block and the gate 372 ps, both far more than a wire of 100 um needs.

Hold at FF is repaired by the released clock tree stage, with the same margins. The densest region is the band west of picture 0's delay line, where the window logic and both pictures' input registers stand.

Pins
----

The pin sides and the written order are those of the released outline (``flow/revc/pin_order.txt`` keeps the order of ``flow/pin_order.txt``, with new anchors and pitches). West and east pins stay within the band, so that no port wire crosses a row store on M4. The west runs have 61 positions on each side of the band's centre in 35.3 um, so their pitch is 0.528 um (11 M4 tracks). The east edge is free between the keep-out and the band's top, 41.8 um, and each picture's 26 positions there take a pitch of 0.576 um. The north runs keep the released pitches: the register port from the west corner towards the middle at 1.44 um, and the gate from the east edge of channel 3 to the east corner at 0.96 um. The scan pins run from the west corner to 4 um short of picture 0's delay line at 1.2 um.

Power grid
----------

The grid is the released one (``flow/grid.tcl``): M1 and M2 rails, M5 and M6 straps, M7 straps every 8.64 um that carry the block's supply pins, and macro grids joining each macro's M4 pins to M5. The chip's M8 straps cross the M7 straps every 50 um, and sign-off feeds each rail at those crossings, the released feeds that fall inside the smaller die (84 for each rail). The block draws the same power as revision B (95 mW at the workload, an estimate) from 20% less area, so the drop per strap rises. The farthest macro from a feed row (y = 45, 95 and 145 um) is no more than 25 um from one, as in the released outline, so the drop is expected to stay near the released 1.6%. Sign-off's ir check measures it.

Clock tree
----------

``clk`` enters at the west centre of the band. The farthest sinks are the staging registers at the top of channel 3 and picture 1's output registers, about 330 um away (Manhattan), against about 360 um in the released outline. The tree stage is the released one, with its bound of 30 ps on skew.

Spares
------

The spare stage and check are revision B's, run on the new layout with two changes. Each channel takes two pin edges, so a group stands 2 um clear of a pin edge rather than 5 um, which fits a group in the middle of a channel and lets every register and pin edge in the channels lie within reach. ECO 2 (run 026) used up the flops, AND2 and AND4 of the two groups beside the gate, so revision C asks for two gate groups beside ``u_gate``, each with two flops, four AND2, three AND4 and three AOI22 besides the basic kinds. The port, copy and record groups of revision B stay, since ECO 1's and ECO 2's changes at the register port and the copies needed them. The hot spots that keep spares out are revision C's own (``flow/revc/hot_spots.txt``).

Scan and checks
---------------

Scan swapping and stitching are the released stages, so the chains are 16 on ``clk`` and one on ``pclk``, walked in strips 10.8 um tall. ``checks/revc_targets.py`` holds the placed layout to this floorplan: outline and area, keep-out, utilization, pin sides, macro orientation and channels, routing layers and the chains.
