Implementation
==============

Celle-ALF is hardened as one flat block on ASAP7. Picture 0 takes the north half and picture 1 the south half, mirrored about the centre line, and data flows west to east in each half. Samples enter on the west edge, pass through the window and lane logic next to the west edge, and leave from output registers in the east strip. The delay line of each picture stands next to its window logic. The row stores are cold, so they stand east of centre, flush with the north or south edge. The coefficient store sits on the centre line between the two pictures' loaders. What the block does is in :doc:`specification`, and its pins and registers are in :doc:`interface`. How the chip connects to it is in :doc:`integration`.

Figures marked with a run come from that run. Figures that rest on the macros' timing or power views are estimates, because every macro has only a typical view.

Floorplan
---------

Outline
~~~~~~~

The outline is 3:2 wide, with a core of width ``1.5 H`` and height ``H``. The keep-out takes ``(H/5)^2``, so the area left for cells and macros is ``1.5 H^2 - 0.04 H^2 = 1.46 H^2``. At 54% utilization of that area,

``H = sqrt((cells + macros) / 0.54 / 1.46)``

The synthesized netlist has 36,079 cells, 10,957 of them registers, with 5,850 um2 of cells. The nine macros add 20,151 um2:

================== ===== ================ ===========
Macro              Count Size (um)        Area (um2)
================== ===== ================ ===========
fakeram7_256x256   6     33.25 x 84.00    16,758.0
fakeram7_64x256    2     33.25 x 46.80    3,112.2
fakeregfile_128x64 1     8.36 x 33.60     280.9
Total              9                      20,151.1
================== ===== ================ ===========

So ``H = sqrt(26,001 / 0.54 / 1.46) = 181.6 um``. Each picture's row stores are 84 um tall and flush with opposite edges, and the gap between the two groups must be at least 14 um so that its rows get taps. That needs ``H >= 2 x 84 + 14 = 182.0 um``, which is larger, so the core is raised to 182.0 um. The height is then rounded up to an even number of 0.27 um rows (676 rows, 182.52 um) and the width to whole 0.054 um sites (5,071 sites, 273.834 um). A margin of eight rows (2.16 um) on every side gives a die of 278.154 x 186.84 um.

========================== ===================== =====================
Figure                     Floorplan             Placement run 001
========================== ===================== =====================
Core                       273.834 x 182.52 um
Die                        278.154 x 186.84 um
Core area less keep-out    48,639.8 um2
Utilization                53.5%                 55.6%
Worst setup slack at SS                          +26.4 ps, an estimate with ideal clocks
Total negative slack                             0
========================== ===================== =====================

Utilization is the area of cells and macros, taps excluded, over the core less the keep-out. It rises at placement by the port buffers, the scan enable tree and the timing repair.

Keep-out
~~~~~~~~

The keep-out is a square of a fifth of the core height, ``182.52 / 5 = 36.504 um``, at the south-east corner of the core. It is rounded outwards to whole sites and rows, so it is 36.504 um wide and 36.72 um tall (136 rows). It carries a placement blockage and a routing obstruction on every layer. The obstruction reaches from the keep-out to the die's south and east edges, so no wire of the block passes between the keep-out and the die edge. Rows inside it are removed and rows that reach into it are cut short at its west edge. The supply straps stop at its edge as well.

Macros
~~~~~~

Every macro has its pins on its west edge in R0. Picture 1 is picture 0 mirrored about the centre line, so its macros use MX and R180 where picture 0 uses R0 and MY.

================== ================== ============ ============ ==========
Instance           Macro              North half   South half   Pins face
================== ================== ============ ============ ==========
delay line         fakeram7_64x256    R0           MX           west
row store 0        fakeram7_256x256   R0           MX           west
row store 1        fakeram7_256x256   R0           MX           west
row store 2        fakeram7_256x256   MY           R180         east
================== ================== ============ ============ ==========

The x positions are the same in both halves:

================== =========== =========== ==================================================
Macro              West (um)   East (um)   Pin edge faces
================== =========== =========== ==================================================
delay line         61.454      94.704      59.29 um of window and lane logic
row store 0        109.716     142.966     a 15.01 um channel to the delay line
row store 1        157.978     191.228     a 15.01 um channel to row store 0
row store 2        191.228     224.478     the east strip, 51.52 um in the north half and a 15.01 um channel to the keep-out in the south
coefficient store  61.454      69.814      the loaders, on the centre line
================== =========== =========== ==================================================

Each macro is moved by less than one M4 track (48 nm) so that its pins lie on the tracks, downwards in the north half and upwards in the south half. Picture 0's row stores therefore start at y = 100.656 um and picture 1's end at 86.184 um, which leaves a gap of 14.47 um between the groups. The coefficient store (fakeregfile_128x64) is in R0 at (61.454, 76.608), facing west, with its middle 12 nm below the centre line.

The delay line is read or written with 160 bits every cycle, so it stands right next to its window logic with its pins facing it. The row stores take one read and one write every three column pairs, so they can stand further east. Row stores 1 and 2 stand back to back, so that the three pin edges of a picture need only two channels besides the east strip. Each channel is 15 um rounded up to whole sites (278 sites, 15.012 um). A row store has 523 signal pins on its 84 um edge, one every 0.16 um, and the wrapper's write staging and read prefetch registers (608 for a picture's three macros) sit in front of them with their buffers, so the channel holds those registers and the wires that turn out of the pins. Rows beside a macro also need to be at least 14 um long to get taps. The output bus crosses the row stores on M5 to M7, because the macros block M1 to M4.

Pins
~~~~

The pins are placed from a written order, ``flow/pin_order.txt``, which lists every port bit along each side. ``flow/pins.tcl`` finds the die, the keep-out and the macros by query, and places each run of the order from one anchor towards another at a fixed pitch. West and east pins are on M4, north and south pins on M5. Each pin is snapped to its layer's tracks, is as wide as the layer's least width and as long as its least area needs, and is fixed. Pins keep 4 um from the die corners, the keep-out and the row stores' east edge. A run from the centre starts half a pitch off it, so that the north and south halves mirror each other. The script stops when a port is missing from the order or listed twice, when a run passes its second anchor, or when two pins are closer than the layer's spacing.

.. list-table::
   :header-rows: 1
   :widths: 8 46 18 10 18

   * - Side
     - Run, in order from the first anchor
     - Anchors
     - Pitch
     - Span (um)
   * - west
     - ``clk``, picture 0's CTU parameters, ``in0_first``, ``in0_valid``, ``in0_ready``, ``in0_data``
     - centre to north corner
     - 1.44 um
     - 94.14 to 179.10
   * - west
     - ``rst_n``, then picture 1's pins in the same order
     - centre to south corner
     - 1.44 um
     - 92.70 to 7.74
   * - east
     - ``out0_band_end``, ``out0_picture_end``, ``out0_valid``, ``out0_ready``, ``out0_data``
     - centre to north corner
     - 1.44 um
     - 94.14 to 130.14
   * - east
     - picture 1's pins in the same order
     - centre to keep-out
     - 1.44 um
     - 92.70 to 56.70
   * - north
     - ``csr_wdata``, ``csr_addr``, ``csr_write``, ``csr_req``, ``pclk``, ``prst_n``, ``csr_ack``, ``csr_rdata``
     - west corner to middle
     - 1.44 um
     - 4.00 to 120.64
   * - north
     - ``gate_req``, ``gate_slot``, ``gate_parity``, ``gate_row``, ``gate_grant``, ``gate_final0``, ``gate_final1``
     - row stores to east corner
     - 0.96 um
     - 228.49 to 271.69
   * - south
     - ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` for each chain
     - west corner to macros
     - 1.44 um
     - 4.00 to 54.40

Each bus starts with bit 0 at the end nearer the run's first anchor, and one empty position separates the groups. The order follows the data flow. The clock and the core reset are at the centre of the west edge, where both pictures' input logic and the coefficient store meet. Picture 0's data bits lie opposite its delay line, which takes the window's samples every cycle, and the handshake and CTU parameters lie between them and the centre. The results of each picture leave the east strip next to the centre, and picture 1's last pin is 17.8 um above the keep-out. The register port lies over the west half, where its logic sits next to the coefficient store. The dependency gate lies over the east strip, next to the output queues whose transfers drive its counters. The scan pins lie west of picture 1's delay line.

Compared with the regions that placement run 001 gave the pin placer, the written order in placement run 002 shortened the port nets after global placement from 22,198 um to 19,851 um, with a worst setup slack of +26.2 ps (an estimate). Five of the gate pins are in line with an M5 strap of the grid. Their wires turn in the 2.16 um margin above the core.

Clocking
--------

Clocks
~~~~~~

============== ======= ==================== ============= ======================================
Clock          Port    Period func          Period shift  Registers
============== ======= ==================== ============= ======================================
core           clk     889 ps (800 ps in    10 ns         10,598
                       the 1,250 MHz grade)
register port  pclk    4 ns                 10 ns         266
============== ======= ==================== ============= ======================================

Of these 10,864 registers (release 1.1, both grades), 10,851 are in the 17 scan chains.

The clocks are asynchronous in both modes. Each tree is built after placement from BUFx8, BUFx12f and BUFx16f cells, with a BUFx16f at the root and clusters of at most 20 registers within 30 um. The SRAM clock pins are taken off the tree while it is built and are then joined to the nearest leaf net of their own clock that carries no other SRAM, so that each macro is clocked with the registers around it. On the routed layouts of release 1.1, sign-off measured these figures on the trees (run 019):

=============================== ============================== ==============================
Figure                          1,125 MHz                      1,250 MHz
=============================== ============================== ==============================
Clock skew, ``clk``             37.7 ps                        36.3 ps
Insertion delay, ``clk``, SS    232 ps (mean arrival at the    237 ps
                                registers)
Insertion delay, ``pclk``, SS   112 ps                         113 ps
Port register skew, ``clk``     21.1 ps at SS, against at      8.5 ps at SS, against at
                                most 44.45 ps                  most 40 ps
Port register skew, ``pclk``    12.5 ps at SS, against at      14.5 ps at SS, against at
                                most 200 ps                    most 200 ps
Clock slew, TT                  40.7 ps at worst, against at   47.9 ps at worst, against at
                                most 60 ps                     most 60 ps
=============================== ============================== ==============================

Release 1.0 measured 34.1 ps of skew, 234 ps of insertion at SS and 49.0 ps of slew (run 015).

Crossings
~~~~~~~~~

Every crossing between the clocks is one of these:

=============================== ============ ==================================================
Crossing                        Direction    Synchronization
=============================== ============ ==================================================
start request of each slot      pclk to clk  two-flop synchronizer, four-phase handshake
geometry and parity of a start  pclk to clk  held while the request is up, and copied through a clock gate that the synchronized request enables
start acknowledge of each slot  clk to pclk  two-flop synchronizer
busy level of each slot         clk to pclk  two-flop synchronizer that resets to busy
core ready                      clk to pclk  two-flop synchronizer
coefficient store               pclk to clk  two-clock macro, whose ports never meet on a set in use
=============================== ============ ==================================================

Each crossing is bounded to one core period (889 ps, or 800 ps in the 1,250 MHz grade) with clock latency ignored, so that a value is never more than one core cycle old when the other side samples it, and its hold check is dropped. In shift the bound is one shift period.

Resets
~~~~~~

``rst_n`` and ``prst_n`` assert asynchronously and are released through a two-stage reset synchronizer in their own domain (``u_core_reset`` and ``u_port_reset``). These four flops keep their asynchronous reset, so they have no scan twin and stay out of the chains. Every other register resets synchronously on the synchronized reset, and datapath registers have no reset. Each reset port is bounded to one period of its own clock to the synchronizer, and its hold check is dropped. The reset order seen by the chip is in :doc:`integration`.

Modes
~~~~~

=========== ===================================== ============================================
Mode        Case analysis                         Timed
=========== ===================================== ============================================
``func``    ``scan_en`` = 0                       both clocks at speed, the port budgets
``shift``   SE of every scan flop = 1,            both clocks at 10 ns, every port at half the
            ``rst_n`` = 1, ``prst_n`` = 1         period, ``scan_en`` included
=========== ===================================== ============================================

In shift, ``scan_en`` itself is left free and each scan flop's SE pin is held at 1 instead, so that the clock gates' test enables are not constants. With SE held at 1, the condition of the kit's ICG's first falling arc (ENA or SE) is true, and OpenSTA then disables the unconditional arc between the same pins, which is the only one that carries the rise. With ``scan_en`` held, 8,938 registers behind the gates of revision E were left unclocked (run 041).

The flow's own constraints read the functional mode and then free ``scan_en``, so that repair sees the shift paths and builds a buffer tree for its load. In placement run 001 that tree has 738 buffers.

Scan chains
~~~~~~~~~~~

Scan is mux-D. After the floorplan, each plain flop is replaced by the SDFH scan flop of the same size and threshold, with its enable on ``scan_en``. That is 10,953 of the 10,957 registers. After global placement the flops of each clock are walked in a serpentine over horizontal strips 10.8 um tall and cut into equal chains, so that neighbours in a chain are neighbours on the die. A chain never crosses between the clocks, and a synchronizer's first stage is moved off the end of a chain.

========= ======= ====== =================================
Chains    Clock   Count  Flops each (placement run 001)
========= ======= ====== =================================
0 to 15   clk     16     668, and 669 in chain 15
16        pclk    1      264
========= ======= ====== =================================

Clock gates
~~~~~~~~~~~

The synthesized netlist has 248 clock gates (ICGx1), all behind the ``clock_gate`` wrapper. ASAP7 has no enable flip-flop, so each group of enabled registers, about 24 at most, is clocked through a gate. Each picture has 117 of them, in its loader, delay line, window, row store and scan. The other 14 hold the register port's geometry and the slot control. Their test enable is ``scan_en``, so every gate is open in shift and every chain shifts on each clock edge.

Power grid
----------

======= =================== ========== ============== ====================================
Layer   Use                 Width      Pitch          Direction
======= =================== ========== ============== ====================================
M1, M2  rails               0.018 um   every row edge along the rows, VDD and VSS alternating
M5      straps              0.12 um    4.32 um        vertical, VDD and VSS 0.072 um apart
M6      straps              0.288 um   8.64 um        horizontal, VDD and VSS 0.096 um apart
M7      straps, block pins  0.544 um   8.64 um        vertical, VDD and VSS 0.32 um apart
======= =================== ========== ============== ====================================

The pitch of a strap is that of one VDD and VSS pair. Vias join M1 to M2, M2 to M5, M5 to M6 and M6 to M7. The M6 to M7 cuts are spaced 80 nm apart, because the default arrays break the via spacing rule. Each macro's supply pins are horizontal M4 bars, one every 0.768 um, and are joined by vias to every M5 strap that crosses the macro. The row stores use the core's M5 straps, seven or eight pairs over each 33.25 um macro. The delay lines and the coefficient store have M5 straps of their own, which replace the core's over them:

================== ============ ========== ================ =============
Macro              M5 pitch     Pairs      Power (run 008)  Power per um2
================== ============ ========== ================ =============
fakeram7_256x256   4.32 um      7 or 8     8.2 mW           2.9 uW
fakeram7_64x256    2.16 um      15         7.2 mW           4.6 uW
fakeregfile_128x64 1.08 um      8          5.3 mW           19 uW
================== ============ ========== ================ =============

A macro's power is its Liberty power at the workload plus the figure that the requirements state for it (5, 4 and 1.5 mW). The coefficient store draws ten times the logic's power per area, and with the core's straps alone only one pair crossed it, so it was the worst place on the die. The macro grids keep 1 um from the rows above and below a macro, so that the core's straps still reach the rail 2 um beside it. The grid stage stops when a supply pin is left without a net, and checks that each net is one piece.

The limit is a static drop of 3% per rail, 21 mV at the typical supply of 0.7 V. Sign-off feeds each rail where the chip's M8 straps, a pair every 50 um, cross the block's M7 straps, so current runs up to 25 um along a strap from its feed. The block draws 94.3 mW over 48,640 um2 (run 008), or 2.8 uA/um2 on each rail at 0.7 V. An M7 strap of 0.544 um at 0.401 ohm a square has 0.74 ohm/um, so a strap that serves a band ``P`` um wide drops ``2.8 uA/um2 x P x 0.74 ohm/um x (25 um)^2 / 2`` over its half-length, or 0.64 mV for each um of ``P``. At a pitch of 17.28 um that is 11 mV, half the limit, on M7 alone. At 8.64 um it is 5.5 mV, which leaves room for the rails, the vias and the macros' own connections. The M7 straps then take 12.6% of the layer's tracks, where signals use under 8%. M8 and M9 are left to the chip.

======================== ===================== =====================
Figure                   17.28 um M7 (run 007) 8.64 um M7 (run 008)
======================== ===================== =====================
Feed points a rail       48                    96
VDD drop                 2.84% (19.9 mV)       1.48% (10.4 mV)
VSS drop                 2.84% (19.9 mV)       1.48% (10.4 mV)
Coefficient store        19.9 mV               9.2 mV
Worst place              coefficient store     cells 6.7 um above the south edge, between row stores 0 and 1
======================== ===================== =====================

The drop rests on the macros' typical views, so it is an estimate.

Constraints
-----------

The constraints are in ``constraints/celle_alf_func.sdc`` and ``constraints/celle_alf_shift.sdc``. The 1,250 MHz grade has its own functional constraints, ``constraints/celle_alf_1250_func.sdc``, and shares the shift constraints. Times are in ps and loads in fF.

Clocks and margins
~~~~~~~~~~~~~~~~~~

========= ============ ============ ================== ================
Clock     Period       Period       Setup uncertainty  Hold uncertainty
          (1,125 MHz)  (1,250 MHz)
========= ============ ============ ================== ================
clk       889 ps       800 ps       27 ps              8 ps
pclk      4,000 ps     4,000 ps     120 ps             8 ps
========= ============ ============ ================== ================

Cell and net delays are derated by 5%, early and late. The macros have a typical view only, so their delays are derated by 10% early and late, and their setup checks by 10% late.

Ports
~~~~~

Every input is driven by BUFx4_ASAP7_75t_R. Every output drives 4 fF, except the gate and register port outputs, which drive 10 fF. Budgets are external delays counted from the mean clock arrival at the block's registers, and every minimum is 0. The time left inside the block is the period less the budget and the setup uncertainty, for the input buffer, the wire and the setup of the register next to the pin, or for the clock-to-output, the wire and the output buffer.

========================================= ======= ==================== ========================
Ports                                     Clock   Budget               Left inside
                                                  (1,125 / 1,250 MHz)  (1,125 / 1,250 MHz)
========================================= ======= ==================== ========================
west, ``in0_`` and ``in1_``               clk     355 ps               507 ps / 418 ps
east, ``out0_`` and ``out1_``             clk     400 ps               462 ps / 373 ps
north, ``gate_``                          clk     490 ps               372 ps / 283 ps
north, ``csr_``                           pclk    1,600 ps             2,280 ps
``scan_en``, chains 0 to 15, ``rst_n``    clk     444.5 ps / 400 ps    417.5 ps / 373 ps
chain 16, ``prst_n``                      pclk    2,000 ps             1,880 ps
every port in shift                       either  5,000 ps             4,880 ps or more
========================================= ======= ==================== ========================

The budgets in ps are the same in both grades, so the grade leaves 89 ps less inside the block on every ``clk`` port. The ports that the requirements give no budget are held to half their clock's period. Before the clock trees exist the budgets count from the ideal clock edge, and the flow reads the constraints again once the trees are built, so that repair sees them from the mean arrival.

Flow settings
~~~~~~~~~~~~~

Signals are routed on M2 to M7 and clocks on M4 to M7. Global placement aims at 60% local density and is timing driven. It holds the gap between the two row-store groups, and the last 10.8 um of each channel between row stores 0 and 1, to 30% density, because left free it filled the gap with loader and scan logic and overflowed at the channels' mouths (run 009). Global routing keeps 15% of M2 and M3 free for pin access and 10% of M4 to M7 for the detailed router. Each port's buffer and its wire to the pin are marked as not to be touched once the ports are buffered, because setup repair took the buffer of ``in1_first`` out in run 010, and sign-off wants a buffer at every port.

Flow stages
-----------

Each stage reads the previous stage's database and writes its own under ``build/``, with a DEF beside it. The tools that run each stage are listed in ``tools/README.rst``.

============== =========================== =========================================================
Make target    Script                      Work
============== =========================== =========================================================
``synth``      synthesis script in tools/  netlist at the slow corner, registers kept under their RTL names
``floorplan``  ``flow/floorplan.tcl``      outline, rows and keep-out
               ``flow/macros.tcl``         macro placement
               ``flow/pins.tcl``           pins from ``flow/pin_order.txt``
               ``flow/taps.tcl``           well taps, rows cut 2 um clear of the macros
               ``flow/grid.tcl``           power grid
               ``flow/scan_swap.tcl``      scan flops in place of plain flops
``place``      ``flow/global_place.tcl``   timing-driven global placement
               ``flow/scan_stitch.tcl``    scan chains by location
               ``flow/repair.tcl``         port buffers, slew and load repair, setup repair, detailed placement
``clock_tree`` ``flow/clock_tree.tcl``     both clock trees, then setup and hold repair at SS and FF
``route``      ``flow/global_route.tcl``   global routing with repair on the routed wires
               ``flow/detail_route.tcl``   decaps and fill, detailed routing, extraction
``eco``        ``flow/eco.tcl``            timing ECO on the extracted layout, final database, DEF and netlist; every step runs even when nothing needs repair
``gds``        ``flow/gds.py``             GDS of the final layout
``views``      ``flow/abstract.tcl``       abstract LEF without the keep-out's obstructions
               ``flow/timing_view.tcl``    timing view and parasitics of one corner, in a session of its own
               ``flow/view_margin.tcl``    input slacks of the block and of the raw timing view at one corner
               ``flow/view_margin.py``     timing view with each input check raised where it reads looser than the block
               ``flow/clock_arrival.tcl``  mean clock arrival and reset capture insertion of one mode and corner
               ``flow/view_sdc.tcl``       hand-off SDC of one mode and corner, with every port delay and reset bound as a number
               ``flow/clock_figures.tcl``  insertion delay, skew and port register arrivals of one corner
``picture``    ``flow/layout_picture.py``  ``doc/layout.png``, the picture of the final layout
============== =========================== =========================================================

``doc/layout.png`` colours each standard cell by the picture it serves. Cells under ``u_picture0`` and ``u_picture1`` belong to their picture, and the other named cells are shared. Synthesis and repair give most cells generated names (``_12345_``, buffers), so each of those takes the group that most of the already grouped cells on its nets belong to, in rounds outward from the named cells. Nets of more than 32 pins, such as clock roots, ``scan_en`` and the resets, are left out, and a tie counts as shared. Fill, decap and tap cells are not drawn.

``make ci-flow`` runs the flow through scan stitching, checks both modes' constraints, the macros and the supplies, and holds the stitched layout to the floorplan and scan targets. ``make signoff`` rebuilds to GDS and the hand-off views, and runs the sign-off command and the project's own checks. Every target takes the build folder from ``BUILD`` on make's command line (``build/`` by default), and ``signoff run -D build=FOLDER`` points sign-off at the same folder.

Speed grades
------------

The block comes in two speed grades that share the RTL, the outline, the floorplan, the pins, the macros, the grid and every flow setting. Only the functional constraints differ. ``GRADE`` on make's command line selects one:

=========== =================================== ============== ============================= ================
``GRADE``   Level and sign-off configuration    ``clk`` (func) Functional constraints        Build folder
=========== =================================== ============== ============================= ================
1125        ``celle_alf``,                      889 ps         ``celle_alf_func.sdc``        ``build/``
            ``signoff/celle_alf.toml``
1250        ``celle_alf_1250``,                 800 ps         ``celle_alf_1250_func.sdc``   ``build/1250/``
            ``signoff/celle_alf_1250.toml``
=========== =================================== ============== ============================= ================

1125 is the default, so every command above builds release 1.0's design. ``make signoff GRADE=1250`` builds and signs off the faster grade. The make include exports the grade's functional constraints as ``SDC_FUNC`` and the shift constraints as ``SDC_SHIFT``, and synthesis and every flow stage read them from there, so the whole flow from synthesis on is timed at the grade's clock. The grade's sign-off configuration reads ``designs/celle_alf_1250.json``, which equals ``design.json`` except for the clock period and the constraint files, so that the bench runs at 800 ps. Both configurations include ``signoff/celle_alf_block.toml``, which holds the supply feeds, the macros' models, the crossings and the inserted scan ports that they share.

The latency of both grades is 11 cycles, so the grade takes the same place in the decoder's writeback alignment. Synthesized against 800 ps, the same RTL meets the grade's clock without any other change to the flow (run 017). Revision E has a 1,250 MHz grade of its own, ``make gds REV=E GRADE=1250`` in ``build/1250/reve``, laid out in revision C's compact outline with revision E's clock plan and its own settings (:doc:`reve_1250`).

ECOs
----

A change asked for after a release is made as an ECO on the frozen release's routed database, so that the frozen RTL, tests and scripts stay as they are and make still rebuilds that database. ``ECO=1`` selects ECO 1 (``doc/eco1.rst``) on either grade. Make copies the frozen sources into the grade's build folder, applies the patches ``eco/eco1_*.patch`` in name order, gives every file of the copy one date, and writes a design description with the copy's paths (``eco/design_paths.py``). The copy is synthesized for equivalence, and ``flow/eco1.tcl`` edits the grade's ``final/celle_alf.odb``.

The script finds every object by name. It takes the fill out and opens an incremental global route, adds the cells and connections, places each new cell at the centre of the cells that it connects, stitches each new register into the chain of its unit, and legalizes with every start cell locked. It then removes the wires of every net with a new or changed cell, ends the incremental route, fills the rows and routes in detail. If the extracted slack then misses the margins of the frozen timing ECO (5 ps setup, 10 ps hold), a second round repairs with every start cell and untouched net held. ECO 1 needed no second round in either grade.

==================== =========================================== =========================================
ECO 1 folder         Contents                                    Made by
==================== =========================================== =========================================
``eco1/tree``        the patched copy, where the own checks run  ``make eco ECO=1``
``eco1/synth``       synthesis of the patched RTL                ``make signoff ECO=1``
``eco1/final``       ECO database, DEF, netlist, GDS, guides,    ``make eco ECO=1``
                     SPEF and the list of added cells
``eco1/views``       hand-off views of the ECO layout            ``make views ECO=1``
``eco1/signoff``     sign-off reports                            ``make signoff ECO=1``
==================== =========================================== =========================================

Revision B
----------

Revision B is the next full layout of each grade, with ECO 1's function synthesized in and spare cells in its base layers (:doc:`spares`). ``REV=B`` selects it, alone or with ``GRADE=1250``. Make copies the frozen sources into the grade's ``revb`` folder and applies ``eco/eco1_rtl.patch`` and ``eco/eco1_tests.patch``, as ECO 1 does, and then runs every stage of the flow on that copy's RTL in that folder, with one stage more. The frozen sources, ``flow/`` and the constraints are those of release 1.1, so revision B has the same outline, keep-out, macros, pins and grid.

The spare stage comes between global placement and scan stitching. ``flow/spares.tcl`` runs ``flow/spare_plan.py`` on the globally placed DEF, which writes the place of every spare cell to ``place/spare_plan.txt``. The stage adds the cells under their own names, places them fixed, ties their inputs to their groups' tie nets, hangs the flops on the root of their clock with their enable on ``scan_en``, marks the gates, tie cells and tie nets as not to be touched, and legalizes the logic around the groups. Scan stitching then takes the spare flops into the chains by location like every other flop, and the clock tree builder gives them leaves. ``STITCH_START`` tells the stitching stage which database to start from, and the builds of the released configurations keep starting from global placement, so their final netlists and DEFs stay byte-identical (run 024).

=================== ============================================ ==================================
Revision B folder   Contents                                     Made by
=================== ============================================ ==================================
``revb/tree``       the patched copy, where the own checks run   ``make synth REV=B``
``revb/synth``      synthesis of the patched RTL                 ``make synth REV=B``
``revb/place``      global placement, the spare plan and stage,  ``make place REV=B``
                    stitching and repair
``revb/final``      final database, DEF, netlist and GDS         ``make gds REV=B``
``revb/views``      hand-off views                               ``make views REV=B``
``revb/signoff``    sign-off reports                             ``make signoff REV=B``
=================== ============================================ ==================================

The sign-off configurations ``signoff/celle_alf_revb.toml`` and ``signoff/celle_alf_1250_revb.toml`` take the grade's build folder and read revision B's files from its ``revb`` folder. Their ``[frozen]`` table compares revision B with the grade's 1.1 final DEF and keeps its ports, pin shapes, pin edges and order, and outline, so that revision B drops into the chip's floorplan where 1.1 sat. ``make signoff REV=B`` first rebuilds that 1.1 layout from its own netlist and checks it against the hashes of release 1.2 (``runs/release_1.2.sha256``). Its goals hold the latency to exactly 11 cycles. After the sign-off, the own checks run in the patched copy, and the spare check (``checks/spares.py``) runs on the final layout with the tightest areas of ``flow/hot_spots.txt`` and of revision B's own global route.

Revision C
----------

Revision C is release 1.4's function, ECO 2 included, in a compact outline of 246.564 x 165.78 um (40,875.4 um2), at 1,125 MHz alone. ``REV=C`` selects it. Make copies the frozen sources into ``build/revc``, applies ECO 1's and ECO 2's patches in that order, and runs every stage of the flow on the copy's RTL, with the spare stage as in revision B. The outline, macro, pin and global placement stages are revision C's own, in ``flow/revc``, and read ``flow/revc/pin_order.txt`` and ``flow/revc/hot_spots.txt``. Every other stage is the released one. The floorplan and its derivation are in :doc:`revc`.

=================== ============================================ ==================================
Revision C folder   Contents                                     Made by
=================== ============================================ ==================================
``revc/tree``       the patched copy, where the own checks run   ``make synth REV=C``
``revc/synth``      synthesis of the patched RTL                 ``make synth REV=C``
``revc/floorplan``  compact outline, macros, pins, taps, grid    ``make floorplan REV=C``
``revc/place``      global placement, spares, stitching, repair  ``make place REV=C``
``revc/final``      final database, DEF, netlist and GDS         ``make gds REV=C``
``revc/views``      hand-off views                               ``make views REV=C``
``revc/signoff``    sign-off reports                             ``make signoff REV=C``
=================== ============================================ ==================================

The sign-off configuration ``signoff/celle_alf_revc.toml`` takes the build folder and reads revision C's files from its ``revc`` folder. It has no ``[frozen]`` table, because the outline, the pin positions and every layer are new. It feeds each rail at the released feed points that fall inside the smaller die, and its goals hold the latency to exactly 11 cycles. After the sign-off, the own checks run in the patched copy, then the spare check, and ``checks/layout_targets.py --compact`` holds the final layout to the compact outline. The spare stage keeps its groups 2 um from a pin edge (``SPARE_PIN_EDGE_CLEARANCE``), because each channel takes two pin edges, and adds two groups beside the gate (``SPARE_GATE_GROUPS``). Make sets both for revision C alone, so revision B's plan is unchanged.

Revisions D and E
-----------------

Revision D (``REV=D``) is revision C with the macros' clocks gated (:doc:`revd`): make applies ``eco/revd_rtl.patch`` and ``eco/revd_tests.patch`` after the four released patches, and builds the copy in ``build/revd`` with revision C's floorplan stages and settings. Revision E (``REV=E``) builds the same copy in ``build/reve``, so its netlist and its placed layout are revision D's, and ``make check-start REV=E`` compares them file by file. It differs from the clock tree stage on, where the stages read ``flow/reve/timing_settings.tcl`` in place of ``flow/timing_settings.tcl`` (:doc:`reve`):

=============================== ========================== ==========================
Setting                         Released configurations    Revision E
=============================== ========================== ==========================
SRAM clocks (``sram_clocks``)   on the register tree's     on branches of their own
                                leaves (``leaf``)          (``branch``)
hold margin after the tree      20 ps                      7 ps
hold margin after global route  15 ps                      7 ps
setup margin in the ECO         5 ps                       35 ps
hold margin in the ECO          10 ps                      5 ps
=============================== ========================== ==========================

With ``branch`` the tree stage runs ``flow/sram_branches.tcl`` after the register tree stands. It puts two BUFx8 ahead of the trunk driver, whose net feeds the tree's two halves, so that every register is clocked about 35 ps later, and it clocks the row stores from a BUFx16f beside the trunk driver, ahead of that delay, through a BUFx12f halfway to the north edge and a BUFx12f at each picture's three gates. The delay lines and the read port hang on the trunk through a BUFx8 each, and the write gate stays on the port clock's trunk. The margins come from ``make hold-margin`` on revision D's layout (run 036). ``make hold-buffers``, ``make macro-clocks`` and ``make clock-slews`` report the hold buffers by class, the SRAMs' arrivals and every clock pin's edge on a final layout.

Revision F
----------

Revision F (``REV=F``) is revision E with each row store built from two ``fakeram_256x128`` macros (:doc:`revf`). Make applies ``eco/revf_rtl.patch`` and ``eco/revf_tests.patch`` after revision E's six patches and builds the copy in ``build/revf``. Its constraints, ``constraints/celle_alf_revf_func.sdc`` and ``constraints/celle_alf_revf_shift.sdc``, are revision E's with the half in place of the 256x256 macro in the macro derates, and make passes the row store macro to every script as ``ROW_STORE_MACRO`` and the macro set as ``SRAM_MACROS``, which the released configurations leave at their own.

Its floorplan stages stand in ``flow/revf``. The floorplan and pin scripts run revision C's with revision F's least width and revision E's north run centres, so the die and the pins are revision E's, and ``make check-pins REV=F`` compares the placed pins with revision E's. ``flow/revf/macros.tcl`` puts each row store's low half (MY) and high half (R0) on one channel of 6.912 um. ``flow/revf/global_place.tcl`` places each half's gate at the top of its channel beside the half's clock pin, fixed and sized to ICGx8DC, and keeps logic out of the channels below their top 10 um with soft blockages while it places, which it removes afterwards. The spare groups stand at the 2 um halo in the channels (``SPARE_PIN_EDGE_CLEARANCE`` of 0). The stages after placement are revision E's, with the margins of ``flow/revf/timing_settings.tcl``. ``checks/layout_targets.py --compact --halves`` holds the placed and final layouts to this floorplan.

Revision G
----------

Revision G (``REV=G``) is revision F with SAO and ALF as the AVS3 standard defines them (:doc:`revg`). Make applies ``eco/revg_rtl.patch`` and ``eco/revg_tests.patch`` after revision F's eight patches, replaces the copy's stored cases with those of ``eco/revg_cases``, which its own model writes, and builds the copy in ``build/revg``. The level is ``celle_alf_revg``, signed off by ``signoff/celle_alf_revg.toml``.

Revision G keeps revision F's macros, floorplan and settings. Its outline and macro stages run revision F's scripts, its global placement places the half gates and keeps the channels clear as revision F's does, and it takes revision F's timing settings (``flow/revf/timing_settings.tcl``), tightest areas (``flow/revf/hot_spots.txt``) and spare settings. Only the spare groups of the loader's records stand at revision G's own records, two SAO records and two ALF enables a picture (``SPARE_RECORDS``). ``checks/layout_targets.py --compact --halves`` holds its placed and final layouts to revision F's floorplan. Three things are its own:

- Pins. ``flow/revg/pins.tcl`` runs revision C's pin script with revision F's north run centres and revision G's own order, ``flow/revg/pin_order.txt``. The order adds the second band position of each input after the first and puts each input's handshake next to ``clk`` and ``rst_n`` at the centre of the west edge.
- Reset placement. ``flow/revg/global_place.tcl`` asks ``flow/revf/global_place.tcl`` to place the core reset synchronizer beside ``rst_n``. The script puts the two flops of ``u_core_reset`` side by side in the row nearest the pin, about 1 um in from the core's west edge, and locks them before placement, because placement otherwise pulls the synchronizer towards the registers that it clears (:doc:`revg`, Reset path). The two gates from ``rst_n`` to the ready pins are left to timing-driven placement.
- Constraints. ``constraints/celle_alf_revg_func.sdc`` is revision F's with the ``rst_n`` bound and its dropped hold check limited to the reset synchronizers (``-to [all_registers -async_pins]``), so that the paths from ``rst_n`` through the gates to ``in0_ready`` and ``in1_ready`` are timed with the reset's input budget and the ready pins' output budget (:doc:`revg`, Reset path). ``constraints/celle_alf_revg_shift.sdc`` equals revision F's shift constraints. The view SDCs leave the limited bound out, because a timing view holds no register for it (:doc:`integration`, Revision G).
