Revision C floorplan
====================

Revision C is release 1.4's function, ECO 2 included, laid out at 1,125 MHz in an outline with a fifth less area than the released one. The RTL, the constraints, the macros, the lanes and the 11-cycle latency are those of release 1.4. Make copies the frozen sources, applies the four released patches (``eco/eco1_*.patch``, ``eco/eco2_*.patch``) and synthesizes the copy whole, as it does for revision B. Only the floorplan stages change: ``flow/revc/`` holds the outline, macro, pin and global placement scripts, and every other stage is the released one. ``make gds REV=C`` builds it into ``build/revc``.

This page derives the main sizes. Figures marked with a run come from that run's layout. Figures that rest on the macros' typical views are estimates.

Outline
-------

The released outline was set by 54% utilization at RTL freeze, and its height by two 84 um row stores stacked with a 14 um gap. The synthesized netlist of revision C has 5,840 um2 of cells, and the nine macros take 20,151 um2. Placed, with scan, buffers, repair and spares, the cells grow to about 7,500 um2 (run 028), so the macros and cells need about 27,700 um2.

Two row stores no longer stack in the height of a 41,577 um2 outline (2 x 84 = 168 um against a core of at most 162.5 um), so no two row stores can share a column. The six of them stand side by side, and their row sets the outline's width: six row stores of 33.25 um and three channels of at least 14 um (see Macros) need 241.5 um of core. ``flow/revc/floorplan.tcl`` takes the smallest even number of rows whose 3:2 core is that wide, with the released margin of eight rows (2.16 um) round the core, and fails if the die exceeds 41,577 um2:

=============================== ============================================
Figure                          Value
=============================== ============================================
Rows                            598
Core                            242.244 x 161.46 um (4,486 sites)
Die                             246.564 x 165.78 um, 40,875.4 um2
Keep-out                        36.504 x 36.72 um, 1,340.4 um2
Core less keep-out              37,772.3 um2
Utilization at the floorplan    68.8% (5,840 + 20,151 um2 of 37,772.3)
Utilization placed              about 73%, without taps, fill and decaps
=============================== ============================================

The largest outline within the limit, 602 rows and 41,403.0 um2, was built first (run 028) and closed as well, with more setup margin (run 029). The smaller one is kept because it also closes.

The monitor does not shrink with the block, so the keep-out keeps its released size of 676 sites by 136 rows. That is 22.7% of the new core height, more than the fifth that the requirements ask for. It carries a placement blockage and an obstruction on every routing layer out to the die's south and east edges, as before.

Macros
------

The six row stores stand in one row flush with the north edge, and everything else lies in a band below them. This keeps the 77.4 um that each row store leaves of its column in one piece, rather than in 33 um wide pockets between north and south row stores, which no delay line or picture's lanes would fit.

The row stores stand in back-to-back pairs (MY then R0), so that each channel takes the pin edges of both its neighbours. The three channels share what the row leaves of the width: (242.244 - 199.5) / 3 = 14.248 um, rounded down to 263 sites (14.202 um). A row store has 523 signal pins on its 84 um edge, so a channel has 1,046 pins on its two sides, one every 0.144 um on each. Each side keeps a 2 um halo, which leaves 10.2 um of rows in the middle. The least channel of 14 um keeps 10 um of rows there, room for the wrapper's staging and prefetch registers in front of the pins, the hold buffers that every row store input needs (about 50 ps at every corner), and a spare group in the middle. Their wires leave the channel downwards into the band, or cross the row stores on M5 to M7, which the macros leave free.

In the first build (run 028) channel 2 held 712 registers and 476 um2 of cells, 53% of its rows: the staging registers of two row stores, 547 hold buffers on their inputs, the register port and 215 spare cells. Channels 1 and 3 held 597 and 689 registers, and channel 3 also holds the gate and its spare groups. The compact outline's check holds each channel to at most 60% cell density.

============================== ============ ============== ===================================
Row store                      Orientation  x (um, die)    Pin edge faces
============================== ============ ============== ===================================
``u_picture0`` ``macros[0]``   MY           2.160          channel 1
``u_picture0`` ``macros[1]``   R0           49.612         channel 1
``u_picture0`` ``macros[2]``   MY           82.862         channel 2
``u_picture1`` ``macros[0]``   R0           130.314        channel 2
``u_picture1`` ``macros[1]``   MY           163.564        channel 3
``u_picture1`` ``macros[2]``   R0           211.016        channel 3
============================== ============ ============== ===================================

Each row store is moved down by less than one M4 track so that its pins lie on the tracks, so the row stands at y = 79.584 um and the band below it is 77.42 um tall.

The pictures lie side by side in the band, picture 0 below its row stores in the west half and picture 1 in the east half, rather than one above the other as in the released outline. Stacked in a band of 77.4 um, each picture would have 38.7 um, which no delay line (46.8 um) fits, and picture 1's row stores would stand 100 um and more from its window. Side by side, each picture's window, delay line and lanes lie below its own row stores, and the only traffic between the halves is picture 1's input and picture 0's output (about 56 and 24 bits), each registered at its pin and again in its picture.

================== ============ ==================== ==================================================
Macro              Orientation  Place (um, die)      Reason
================== ============ ==================== ==================================================
picture 0's line   R0           (58.158, 2.160)      flush south, 56 um of window logic west of its pins
picture 1's line   MX           (160.664, 2.184)     flush south, 259 sites (13.99 um) short of the keep-out
coefficient store  R0           (119.016, 24.096)    on the boundary of the halves, halfway up the band
================== ============ ==================== ==================================================

Picture 1's delay line has 37.45 um of window logic west of its pins instead of 56 um, because it must end 259 sites short of the keep-out so that the rows between them take taps. The script takes up to 38 um and fails below 30 um. Picture 1's lanes take the band above the delay line and the keep-out. The coefficient store's read data goes to both loaders, which stand on either side of it.

Local density
-------------

The band holds 77.42 x 242.244 = 18,755 um2, less the keep-out, the two delay lines and the coefficient store: 14,025 um2. The three channels add 3,579 um2. With about 7,500 um2 of placed cells that averages 43%, against 27% in the released outline. Global placement aims at 60% locally. The densest region is picture 1's window strip between the coefficient store and its delay line, with 51% in the first build and a 10 um bin at 80%, and global routing's tightest area lies on that delay line's pin edge (run 028). ``checks/layout_targets.py --compact`` prints the density of each half of the band and of each channel, and fails above 60%.

Timing
------

The longest wires of the data path are the row stores' buses, which are registered at the pins (the wrapper's staging and prefetch registers stand in the channels) and then cross at most 84 um of channel and 60 um of band to the window, about 150 um. At SS a buffered 150 um wire on M4 to M6 costs about 100 ps, so those register-to-register paths keep most of the 889 ps period. The coefficient store's read data reaches the farthest multiplier of either picture within about 150 um. In the first build the row-store read had +392.8 ps and the coefficient store +527.2 ps at SS, and the worst paths were in the lanes.

The port budgets are unchanged, and every port is registered next to its pin. The north pins lie over the channels that hold their registers, so the register port's and gate's port wires run down the channel to registers at its top. The register port has 2,280 ps inside the block and the gate 372 ps, far more than those wires need.

Hold at FF is repaired by the released clock tree stage, with the same margins.

Pins
----

The pin sides and the written order are those of the released outline (``flow/revc/pin_order.txt`` keeps the order of ``flow/pin_order.txt``, with new anchors and pitches). West and east pins stay within the band, so that no port wire crosses a row store on M4. Each west run has 60 positions from the band's centre and must end 4 um below the band's top, within 35.8 um, so its pitch is 0.528 um (11 M4 tracks). The east edge is free between the keep-out and the band's top, 40.7 um, and each picture's 26 positions there take a pitch of 0.576 um. The north runs are centred on the channels that hold their registers, the register port's on channel 2 and the gate's on channel 3, at 0.48 um (10 M5 tracks), so that they span 39 um and 22 um. The scan pins run from the west corner to 4 um short of picture 0's delay line at 1.2 um.

Power grid
----------

The grid is the released one (``flow/grid.tcl``): M1 and M2 rails, M5 and M6 straps, M7 straps every 8.64 um that carry the block's supply pins, and macro grids joining each macro's M4 pins to M5. The chip's M8 straps cross the M7 straps every 50 um, and sign-off feeds each rail at those crossings, the released feeds that fall inside the smaller die (84 for each rail). The block draws about the same power as revision B from 21% less area. The delay lines stand flush south, so their south edges lie 42.8 um below the nearest feed row (y = 45 um), and that part of the band also holds the densest logic. The drop there is the block's worst, 1.95% on each rail in the first build (run 028).

Clock tree
----------

``clk`` enters at the west centre of the band. The farthest sinks are the staging registers at the top of channel 3 and picture 1's output registers, about 330 um away (Manhattan), against about 360 um in the released outline. The tree stage is the released one, with its bound of 30 ps on skew.

Spares
------

The spare stage and check are revision B's, run on the new layout with two changes. Each channel takes two pin edges, so a group stands 2 um clear of a pin edge rather than 5 um, which fits a group in the middle of a channel and brings every register and pin edge in the channels within reach. ECO 2 (run 026) used up the flops, AND2 and AND4 of the two groups beside the gate, so revision C asks for two gate groups beside ``u_gate``, each with two flops, four AND2, three AND4 and three AOI22 besides the basic kinds, which hold ECO 2's kinds at the gate (2 flops, 4 AND2, 2 AND4, 2 OAI22 and 3 INV) again. The port, copy and record groups of revision B stay, since ECO 1's and ECO 2's changes at the register port and the copies took them. The hot spots that keep spares out are revision C's own (``flow/revc/hot_spots.txt``).

Scan and checks
---------------

Scan swapping and stitching are the released stages, so the chains are 16 on ``clk`` and one on ``pclk``, walked in strips 10.8 um tall. ``checks/layout_targets.py --compact`` holds the placed and the final layout to this floorplan: outline, die area and keep-out, utilization, macro places and orientations and the channels, pin sides, local densities, the chains and the routing layers. ``make check REV=C`` runs it on the placed layout, and CI on the stitched one.
