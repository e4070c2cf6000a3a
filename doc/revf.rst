Revision F plan
===============

Revision F is revision E at 1,125 MHz for a chip whose single-port SRAMs have words of at most 128 bits. Each of the six row stores is built from two ``fakeram_256x128`` macros, so the block holds fifteen macros where revision E holds nine. Its function, ports, pin order, outline, latency and clocks are revision E's, so that it drops into revision E's place in the decoder without a change to the chip.

Make copies the frozen sources, applies revision E's six released patches and then ``eco/revf_rtl.patch`` and ``eco/revf_tests.patch``, and synthesizes the copy whole. ``make gds REV=F`` builds it into ``build/revf`` with the floorplan stages of ``flow/revf``, revision E's stages after them and the timing settings of ``flow/revf/timing_settings.tcl``. It has its own constraints (``constraints/celle_alf_revf_*.sdc``), which differ from revision E's only in the name of the row store macro. The sign-off level is ``celle_alf_revf``.

Figures of revision E come from its release run (run 040) unless a run is named. Every power figure is an estimate, because the macros have typical views only.

The two macros
--------------

The kit's two row store macros share their timing and power views cell for cell. Only the word width, the area and the pin count differ:

=============================== ===================== =====================
Figure                          ``fakeram7_256x256``  ``fakeram_256x128``
=============================== ===================== =====================
Size                            33.25 x 84 um         16.72 x 84 um
Signal pins, all on one edge    523                   267
Clock to read data              218 ps                218 ps
Setup and hold of every input   50 ps                 50 ps
Clock pin                       25 fF, 1.345 pJ an    25 fF, 1.345 pJ an
                                edge                  edge
Leakage                         128.9 uW              128.9 uW
Layers blocked                  M1 to M4              M1 to M4
=============================== ===================== =====================

Each edge of the 84 um pin edge holds, from the bottom, the read data (0 to 37 um), the write data (39 to 76 um), then the address, write enable, chip enable and clock in the top 6 um. A store of two halves therefore draws twice the leakage and twice the clock energy of one 256x256 macro, and its clock pins stand at the north edge of the block.

Wrapper
-------

``sram_256x256`` keeps revision E's ports. It holds bits 127 to 0 in ``u_low_half`` and bits 255 to 128 in ``u_high_half``, both with the store's address, write enable and chip enable. No other RTL changes.

Which half an access needs
~~~~~~~~~~~~~~~~~~~~~~~~~~

The row store writes and reads two kinds of word (``rtl/row_store.sv``):

=============== ================= ============= ================================
Access          Bits used         Halves        Accesses at the workload
=============== ================= ============= ================================
data word       239 to 0          both          348 a picture, row store 0
CTU record      65 to 0           low only      24 a picture, row store 2
=============== ================= ============= ================================

Data words hold twelve 20-bit groups and reach bit 239, so every data access needs both halves. A record write puts zeros in bits 66 to 255 and a record read uses bits 65 to 0, so a record access needs only the low half. The records stand at words 720 to 783, above the 684 data words of the widest band, so no data access ever reads a high half that a record access left unwritten.

A clock gate for each half
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each half has a gate of its own, both with the store's enable. The largest gate of the library, ICGx8DC, gives a load of two clock pins (51 fF with the wire across the channel) an edge of about 59.5 ps at TT, less than 1 ps under the 60 ps that every clock pin must keep, while one pin keeps about 31 ps, as in revision E (31.3 ps, run 040). A buffer behind one shared gate would clock the halves about 12 ps later at FF, which the hold offsets below cannot spare. The six added gates draw about 0.6 uW each (revision E's gates in run 040's power report), so they cost 0.004 mW.

No enable of its own for the high half
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Gating the high half off for record accesses would save the clock energy of 48 edges at the workload, ``48 x 2.69 pJ / 31,093 ns = 0.004 mW``, 0.006% of the block's power. It would need the record flag at the wrapper, a port that revision E's wrapper does not have, and a change to ``row_store``. It is not built. Every access therefore gets exactly one gated edge at both halves, and the macro clock checks of revision D are bound to ``fakeram_256x128`` as well, so that they judge all twelve halves.

Floorplan
---------

Outline
~~~~~~~

The outline, keep-out and pins are revision C's. Twelve halves and six channels must fit its core width of 242.244 um. Each channel takes the two pin edges of one row store and needs rows for the two clock gates beside the clock pins: a 2 um halo on each side, an ICGx8DC of 2.592 um and two tap cells of 0.108 um, 6.808 um in all. So the row needs ``12 x 16.72 + 6 x 6.808 = 241.49`` um, and ``flow/revf/floorplan.tcl`` derives revision C's 598 rows of 4,486 sites from it, as revision C derived them from its 241.5 um, and fails unless the die is revision C's.

=============================== ============================================
Figure                          Value
=============================== ============================================
Die                             246.564 x 165.78 um, 40,875.4 um2
Core                            242.244 x 161.46 um
Keep-out                        36.504 x 36.72 um, 1,340.4 um2
Macros                          20,247 um2 (revision E: 20,151 um2)
Utilization at the floorplan    69.1% (revision E: 68.8%)
=============================== ============================================

Halves and channels
~~~~~~~~~~~~~~~~~~~

The twelve halves stand in one row flush with the north edge, at y = 79.584 um, so that the band below keeps revision E's 77.4 um and its picture halves. Each row store's low half (MY, pins east) and high half (R0, pins west) face one channel, and neighbouring row stores stand back to back. A store's address, enables and clocks then stay in its own channel, and its read data leaves one channel mouth. The six channels share what the row leaves: ``(242.244 - 12 x 16.72) / 6 = 6.934`` um, rounded down to 128 sites, 6.912 um.

=============== ============== =================== =================== ==============
Row store       Channel        Low half, MY, x     High half, R0, x    Channel, x
                               (um, die)           (um, die)           (um, die)
=============== ============== =================== =================== ==============
picture 0, 0    1              2.160               25.792              18.880
picture 0, 1    2              42.512              66.144              59.232
picture 0, 2    3              82.864              106.496             99.584
picture 1, 0    4              123.216             146.848             139.936
picture 1, 1    5              163.568             187.200             180.288
picture 1, 2    6              203.920             227.552             220.640
=============== ============== =================== =================== ==============

Picture 0's row stores end where picture 1's begin, at x = 123.216 um, within 3 nm of revision E's boundary, so the delay lines, the coefficient store, the lanes and the window logic of each picture stand where revision E has them: picture 0's delay line at (58.158, 2.160) R0, picture 1's at (160.664, 2.184) MX, the coefficient store at (119.016, 24.096) R0 on the boundary, and each picture's lanes in the band below its own row stores. ``flow/revf/macros.tcl`` places them by revision C's rules.

Channel capacity
~~~~~~~~~~~~~~~~

A channel has 534 signal pins, 267 on each side, every 0.288 um on M4. Its 6.912 um hold 192 M3, 144 M5 and 108 M7 tracks that run towards the band, and the halves on either side leave M5 to M7 free over their 33.44 um, another 697 M5 and 522 M7 tracks. Over the width of one row store and its channel, 40.35 um, the power grid takes about 50 of the 841 M5 tracks and 120 of the 630 M7 tracks, so about 1,500 tracks cross the band's top for 534 nets, 36%. Revision E's channels carried 1,046 pins over the width of two row stores and a channel, 80.7 um, the same 13 pins for each um of row. Global routing is therefore expected to find its tightest area where revision E's is, at 105% or less, and the channels themselves no tighter.

The rows in a channel are 2.912 um wide between the halos. They take the two gates at the top, spare groups beside the pins (the spare plan keeps groups 2 um from a pin edge in revision F, against 4 um in revision E, because a channel has no more room) and whatever registers placement puts there.

Pins
~~~~

The pins are revision E's, in revision C's order and places. Revision E's north runs are centred on its second and third channels, at 123.213 and 203.915 um, which revision F's channels do not share, so ``flow/revf/pins.tcl`` gives those two centres to revision C's pin script. The register port's and gate's north pins then stand over halves, and their wires reach the band over the halves on M5 to M7 or down the nearest channels (3 and 4 for the register port, 5 and 6 for the gate), against budgets of 2,280 ps and 372 ps inside the block.

Power grid
----------

The grid and the feeds are revision E's: M1 and M2 rails, M5 straps every 4.32 um, M6 straps every 8.64 um, M7 pairs every 8.64 um that carry the supply pins, and the chip's M8 straps crossing them every 50 um, where sign-off feeds each rail (rows at y = 45, 95 and 145 um). The macro grid joins each half's M4 supply pins to the M5 straps that cross it, within a 2 um halo, as it joined each row store's. Over each half run three or four M5 straps, about ten M6 straps and two M7 pairs. The channel pitch of 40.352 um drifts against the 8.64 um M7 pitch, so channels 1, 3, 4 and 6 hold one M7 pair and channels 2 and 5 none, and channels 3 and 6 hold one M5 strap and the others two.

The specification's 5 mW a row store is shared as 2.5 mW a half, so the current for each um2 of macro is revision E's, and each half is crossed by the feed rows at y = 95 and 145 um. The worst drop is expected where revision E has it, at picture 1's delay line branch buffer on the south edge, 43 um below the feed row at y = 45 um, at about revision E's 2.10%.

Clock plan
----------

The clock tree stage is revision E's (``flow/sram_branches.tcl``): two BUFx8 of register delay ahead of the trunk driver, an SRAM root ahead of them, a BUFx12f halfway from the root to each picture's row store gates and a BUFx12f at the middle of those gates. Only the number of gates changes, from three to six on each branch. The stage takes a gate's clock pin off the tree once, and sizes every gate that drives a macro to ICGx8DC.

=================================== =================== ========================================
Figure                              Revision E          Revision F, planned
=================================== =================== ========================================
gate output load                    25 fF and the wire  25 fF and the wire to the pin, one half
gate output edge at TT              31.3 ps             about 31 ps
row store branch buffer load        3 gate pins,        6 gate pins, 35.6 fF, and about 90 um
                                    17.8 fF, and wire   of wire over three channels
branch buffer edge at TT            under 30 ps         40 to 45 ps, 49 fF
=================================== =================== ========================================

Offsets and hold bounds
~~~~~~~~~~~~~~~~~~~~~~~

The hold bounds of revision E hold for each half, because a half's input pins have the same 50 ps of hold and the branch leaves the tree at the same point. A half must be clocked at least 41.5 ps before the register mean at FF for a register that drives its pin through a wire alone, and at most about 90 ps at FF (140 ps at SS), where the read paths' hold at SS takes the rest. Revision E's row stores were clocked 43.7 to 54.3 ps early at FF and 74.3 to 100.3 ps at SS, within both. The heavier branch buffer adds about 5 ps of delay at FF and each gate 1 to 3 ps, so the halves should come 6 to 8 ps later than revision E's row stores, about 36 to 48 ps early at FF. The address is the wire-driven input: ``access_address`` drives the address pins of a picture's six halves from its registers through wire alone. Its fan-out across three channels delays it, so it should keep about +21 to +23 ps of unbuffered hold (revision E's worst row store input, ``addr_in[3]``, kept +28.9 ps). Write data passes the word multiplexer. Placement wires in revision E left every row store input at least +26 ps of unbuffered hold.

The read paths of the farther half of a row store are no longer than the nearer half's, because both halves face the same channel and their read data pins stand at the same heights. From a read data pin, a path runs down at most 37 um of channel and about 60 um of band to ``u_current``, and across the three channels of a picture, 81 um apart, to the read multiplexer. Revision E's read multiplexer spanned two channels 80.7 um apart, so the read paths keep revision E's margin, over +400 ps at SS.

Scan
~~~~

In shift, ``scan_en`` opens every gate, the six new ones too, so each half is clocked at every shift edge. The gates are not flops and join no chain, so the chains are revision E's.

Hold margins and spares
~~~~~~~~~~~~~~~~~~~~~~~

The first build repairs hold with revision E's margins (7 ps after the tree and on the global routes, 5 ps in the ECO), and ``make hold-margin REV=F`` measures them again on it. The spare plan is taken from revision F's own netlist by the released spare stage.

Predictions
-----------

Power
~~~~~

Revision E's row stores drew 0.85 mW at the workload: 0.773 mW of leakage, 0.064 mW of clock energy for their 744 accesses (``744 x 2.69 pJ / 31,093 ns``) and 0.01 mW on their inputs. Revision F has twelve clock pins and twelve leakage figures, so its row stores should draw ``2 x 0.773 + 2 x 0.064 + 0.01 = 1.68`` mW, 0.83 mW more. Six more gates add 0.004 mW, and the branch buffers drive 17.8 fF more at every edge, about 0.02 mW. The specification's macro figures stay at 39.5 mW (12 x 2.5 in place of 6 x 5). So revision F should draw ``71.83 + 0.83 + 0.004 + 0.02 = 72.7`` mW at the workload, 2.3 mW under the goal of 75.0 mW, and about 74.5 mW on a stream with both slots busy (revision E: 73.69 mW, run 039).

Congestion, wire and drop
~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== =================== ======================================
Figure                              Revision E          Revision F, expected
=================================== =================== ======================================
tightest global-route area          105%                105% or less, over a row store
wire length                         383,737 um          about 385,000 um: the channels are
                                                        half as wide, the buses as long
static drop                         2.10%               about 2.10%, same place
placed cells                        42,223              about 42,300, six gates more
=================================== =================== ======================================

Setup at SS by path class
~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== =================== ======================================
Path class                          Revision E          Revision F, expected
=================================== =================== ======================================
ALF lanes, reset bound (worst)      +42.1               about +42, repaired to 35 ps in the
                                                        routed ECO
row store read, farther half        over +400           over +390
row store write data and address    over +180           over +180, clocked 6 to 8 ps later
row store gate enables              over +270           over +270
=================================== =================== ======================================

So setup at SS is expected at about revision E's +42.1 ps, limited by the same ALF and reset paths, and no row store path is expected within 150 ps of it.

Measured against the plan
-------------------------

Revision F was built four times while its floorplan stages were written (run 045), signed off on the third build (run 046), whose own hold margins the fourth build takes (run 047), and released from that fourth build (run 048). The review's findings are rows F1 to F5 of :doc:`design_review`. Figures are from run 048, and every power figure is an estimate.

=================================== ======================== ======================== ===========================
Figure                              Planned                  Measured                 Reason for a difference
=================================== ======================== ======================== ===========================
row store macros' power             1.68 mW                  1.68 mW
power at the workload               72.7 mW                  73.79 mW                 lanes and clock tree, see
                                                                                      below
tightest global-route area          105% or less             94%, on picture 1's
                                                             delay line pin edge
wire length                         about 385,000 um         431,744 um               the channels hold no
                                                                                      registers
static drop, VDD                    about 2.10%              2.36%
setup at SS                         about +42 ps             +27.8 ps, reset bound    the synchronizer stands
                                                                                      228 um from its pin
row store read paths at SS          over +390 ps             at least +564.9 ps
halves' offset at FF                36 to 48 ps early        50.8 to 58.6 ps early
halves' offset at SS                                         81.7 to 89.1 ps early
hold buffers on SRAM inputs         none on the halves       4, all on the write port
clock pins over 60 ps at TT         none                     1, 63.66 ps              a leaf on a long net of
                                                                                      the tree
placed cells                        about 42,300             42,767
=================================== ======================== ======================== ===========================

The plan kept the channels' rows for the gates and whatever placement put there. Placement filled them with the row stores' staging and read registers, 450 to 580 cells a channel, and the global routes' tightest area rose to 112% at a channel's mouth, where those registers' own pins and the 534 buses met (run 045). The kept floorplan fixes each half's gate at the top of its channel and keeps logic out of the channels below their top 10 um while placing, so the registers stand in the band. That cleared the mouths, but the buses now run the length of a channel, so the wire is 12% longer than revision E's, and the lanes, which share the band with about 1,000 um2 of row store logic, draw 0.58 mW more in their registers and 0.22 mW more in their logic. With the clock tree's 0.20 mW more, revision F draws 1.96 mW more than revision E at the workload, 1.21 mW under the goal.

The spare groups in the channels carry a flop each, and the tree reaches them up the channels on long nets. One leaf buffer's input edge is over 60 ps at TT in each build, and four changes to the tree moved such edges to other pins without removing them (run 046). The halves stand earlier than planned, because the register tree's insertion grew (300.1 ps at SS against 280.2 ps) while the SRAM branch did not, and every half's inputs keep at least +93.5 ps of hold at FF.
