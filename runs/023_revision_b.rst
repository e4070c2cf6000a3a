Run 023: revision B with spare cells
====================================

Revision B is the function of release 1.2 synthesized whole from the patched copy of the frozen sources and laid out anew in both grades, with the spare stage between global placement and scan stitching (``doc/spares.rst``). The figures come from development builds with the files of commit 186974d, made with ``make signoff REV=B`` and ``make signoff REV=B GRADE=1250``, and from ``make equivalence REV=B``, ``make spare-power REV=B``, ``make congestion REV=B`` and the spare check on each final layout. Release 1.3 rebuilds them from a clean clone (run 024). To measure what the spares cost, the same netlists were also laid out without the spare stage, with ``make gds REV=B SPARES= BUILD=build/nospares`` (and ``GRADE=1250 BUILD=build/nospares/1250``).

Both whole sign-offs passed every check but record, which had no rows for the new levels yet: 29 passed, and antenna, rebuilt, levels and faults not applicable. Every own check passed in the patched copy (fan-out, SLVT, four-state, gate-level latency, scan shift through 17 chains, and the bad inputs, 7 of 7), and so did the spare check on each final layout. The project's own equivalence proof, with the tool that ``tools/README.rst`` names, decided on both final netlists: EQUIVALENT (exit 0), with ``scan_en`` held at 0. At 1,125 MHz it set aside 99,372 cells of the netlist that drive no compared point, the fill, tap and decap cells and the spares among them. It took 18 s at 1,125 MHz and 9 s at 1,250 MHz, against the undecided proof of the ECO 1 netlists (run 020), because revision B's netlist comes from one synthesis whose stages serve as hints.

Spare inventory
---------------

========== ========= ========= ======================================================
Figure     1,125 MHz 1,250 MHz Note
========== ========= ========= ======================================================
groups     56        57        4 port, 4 copy, 4 record, 4 and 5 pclk, 40 basic
cells      1,092     1,111     tie cells included
area       120.49    122.79    um2
share      1.56%     1.56%     of 7,731.4 and 7,883.4 um2 of standard cells (limit 2%)
distance   27.19 um  28.81 um  largest, from a logic cell to a complete group (limit 30)
port       20.90 um  24.30 um  largest, from a register of ``u_port`` to a pclk flop group
========== ========= ========= ======================================================

Cells by kind, from the spare check:

========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Grade     dff   inv   buf   hold  nand2 nor2  and2  or2   and3  and4  aoi22 oai22 ao22  xor2  tielo
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
1,125 MHz 72    120   56    56    56    64    136   60    64    64    56    56    64    56    112
1,250 MHz 74    122   57    57    57    65    138   61    65    65    57    57    65    57    114
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The worst cells are input buffers at the die edge (``input3171`` at (2.43, 59.53) um and ``input4030`` at (35.69, 184.55) um). Every spare input and flop D is tied within its group, every tie net stays in its group (17 to 34 pins), every gate output is open, every spare flop is clocked from its group's clock with QN driving only the next SI, every spare is FIXED, and none stands in the keep-out, a macro halo or a hot spot (the four boxes of ``flow/hot_spots.txt`` and the tightest area of revision B's own global route). The area groups stand within 2.5 um of their aims: the port groups at (84.0, 128.8 to 132.0) um beside ECO 1's port registers, the copy groups beside each slot's copies and the record groups beside the gated record bits, at 1,125 MHz.

A change that needs several cells of one kind must reach farther. Every logic cell finds two INV or AND2 within 27.2 um (28.8 um at 1,250 MHz) and four within 54.8 um (60.7 um), but two cells of the other kinds only within 54.8 um (60.7 um) and four within 89.9 um (98.0 um).

Groups at 1,125 MHz (56):

========== ============ ==================   ========== ============ ==================   ========== ============ ==================
Group      Kind         Centre (um)          Group      Kind         Centre (um)          Group      Kind         Centre (um)
========== ============ ==================   ========== ============ ==================   ========== ============ ==================
port0      port         84.00, 129.87        port1      port         84.00, 130.95        port2      port         84.00, 128.79
port3      port         84.00, 132.03        pclk0      pair, pclk   87.48, 112.59        pclk1      pair, pclk   52.49, 162.54
pclk2      pair, pclk   101.52, 176.04       pclk3      pair, pclk   62.48, 127.44        copy0      pair         90.02, 112.05
copy1      pair         90.02, 113.13        copy2      pair         87.43, 96.39         copy3      pair         87.43, 95.31
record0    record       153.71, 98.01        record1    record       153.82, 96.93        record2    record       101.28, 76.68
record3    record       101.28, 77.76        grid0      basic        32.45, 62.37         grid1      basic        27.49, 117.45
grid2      basic        47.47, 92.61         grid3      basic        237.49, 102.60       grid4      basic        67.50, 57.51
grid5      basic        52.49, 37.53         grid6      basic        147.47, 142.56       grid7      basic        101.68, 27.54
grid8      basic        147.47, 22.41        grid9      basic        32.45, 137.43        grid10     basic        147.47, 57.51
grid11     basic        12.47, 87.48         grid12     basic        147.47, 172.53       grid13     basic        101.68, 137.43
grid14     basic        197.48, 92.61        grid15     basic        242.46, 176.04       grid16     basic        12.47, 42.39
grid17     basic        101.68, 62.37        grid18     basic        47.47, 12.42         grid19     basic        122.47, 97.47
grid20     basic        12.47, 142.56        grid21     basic        67.50, 72.63         grid22     basic        101.68, 17.55
grid23     basic        232.52, 82.62        grid24     basic        266.92, 112.59       grid25     basic        17.50, 12.42
grid26     basic        42.50, 176.04        grid27     basic        232.52, 137.43       grid28     basic        17.50, 172.53
grid29     basic        266.92, 72.63        grid30     basic        266.92, 176.04       grid31     basic        147.47, 132.57
grid32     basic        147.47, 12.42        grid33     basic        232.52, 42.39        grid34     basic        22.46, 67.50
grid35     basic        17.50, 117.45        grid36     basic        237.49, 12.42        grid37     basic        242.46, 162.54
grid38     basic        187.49, 92.61        grid39     basic        266.92, 102.60
========== ============ ==================   ========== ============ ==================   ========== ============ ==================

Groups at 1,250 MHz (57):

========== ============ ==================   ========== ============ ==================   ========== ============ ==================
Group      Kind         Centre (um)          Group      Kind         Centre (um)          Group      Kind         Centre (um)
========== ============ ==================   ========== ============ ==================   ========== ============ ==================
port0      port         86.37, 126.09        port1      port         86.37, 125.01        port2      port         86.37, 127.17
port3      port         86.37, 123.93        pclk0      pair, pclk   92.45, 107.46        pclk1      pair, pclk   52.49, 122.58
pclk2      pair, pclk   52.49, 172.53        pclk3      pair, pclk   101.52, 176.04       pclk4      pair, pclk   147.47, 176.04
copy0      pair         89.80, 109.35        copy1      pair         89.80, 110.43        copy2      pair         89.10, 93.96
copy3      pair         89.10, 95.04         record0    record       149.50, 110.43       record1    record       149.50, 109.35
record2    record       148.53, 86.94        record3    record       149.12, 88.02        grid0      basic        37.48, 72.63
grid3      basic        237.49, 102.60       grid4      basic        42.50, 47.52         grid5      basic        32.45, 97.47
grid6      basic        147.47, 27.54        grid7      basic        101.68, 57.51        grid8      basic        12.47, 52.38
grid9      basic        237.49, 172.53       grid10     basic        147.47, 142.56       grid11     basic        42.50, 147.42
grid12     basic        232.52, 17.55        grid13     basic        52.49, 17.55         grid14     basic        227.45, 88.83
grid15     basic        147.47, 57.51        grid16     basic        187.49, 97.47        grid17     basic        101.68, 147.42
grid18     basic        117.45, 88.83        grid19     basic        52.49, 92.61         grid20     basic        147.47, 12.42
grid21     basic        242.46, 117.45       grid22     basic        101.68, 17.55        grid23     basic        17.50, 97.47
grid24     basic        237.49, 52.38        grid25     basic        22.46, 12.42         grid26     basic        232.52, 142.56
grid27     basic        17.50, 172.53        grid28     basic        266.92, 77.49        grid29     basic        266.92, 176.04
grid30     basic        12.47, 137.43        grid31     basic        266.92, 112.59       grid32     basic        22.46, 77.49
grid33     basic        22.46, 27.54         grid34     basic        82.46, 135.27        grid35     basic        82.46, 72.63
grid36     basic        22.46, 117.45        grid37     basic        266.92, 52.38        grid38     basic        62.48, 52.38
grid39     basic        47.47, 12.42         grid40     basic        27.49, 157.41        grid41     basic        12.47, 12.42
========== ============ ==================   ========== ============ ==================   ========== ============ ==================


Against release 1.1
-------------------

Sign-off figures of each grade's release 1.1 layout (run 021) against revision B's. Slack in ps. Shift hold equals functional hold at each corner in all four.

================================= =========== =========== =========== ===========
Figure                            1.1, 1,125  B, 1,125    1.1, 1,250  B, 1,250
================================= =========== =========== =========== ===========
synthesized cells                 36,024      35,903      37,165      37,182
placed cells                      46,950      47,630      47,878      49,191
cell area (um2)                   7,681.1     7,731.4     7,725.8     7,883.4
SLVT share                        7.7%        6.8%        9.0%        7.5%
power (mW, estimate)              95.48       95.24       101.17      101.56
leakage (mW)                      1.217       1.212       1.223       1.217
clock power (mW)                  8.64        8.46        9.27        9.59
IR drop, worst rail (estimate)    1.64%       1.60%       1.81%       1.69%
func setup SS                     +39.5       +24.4       +19.3       +24.0
func setup TT                     +180.2      +174.4      +113.2      +112.5
func setup FF                     +230.6      +221.0      +160.6      +156.5
func hold SS                      +43.2       +37.7       +33.9       +33.3
func hold TT                      +25.2       +23.0       +18.9       +21.5
func hold FF                      +15.7       +16.4       +15.1       +15.1
shift setup SS                    +4,562.9    +4,563.8    +4,572.8    +4,554.0
shift setup TT                    +4,665.9    +4,664.3    +4,668.7    +4,655.6
shift setup FF                    +4,717.3    +4,722.6    +4,721.6    +4,716.9
clock skew (ps)                   37.7        33.7        36.3        41.0
wire length (um)                  526,883     495,592     524,455     534,320
tightest global-route area        119%        122%        123%        119%
share of the die above 100%       5.3%        4.6%        6.8%        6.8%
================================= =========== =========== =========== ===========

The tightest areas of revision B lie at (109.4, 68.4) to (111.7, 70.7) um, on row store 0's pin edge in picture 1, and at (171.0, 68.4) to (173.3, 70.7) um, at the 1,250 MHz grade between picture 1's row stores 1 and 2. ``make congestion REV=B`` lists 59 and 41 nets through them, none of them a spare's. Both layouts route with no violation.

Setup at SS of the 1,125 MHz grade fell from +39.5 to +24.4 ps. The worst path is the ALF sum of products in picture 1, ``u_picture1.lanes[1].u_lane.u_alf.product_s6`` to ``group_s7``, whose launch clock arrives 45 ps after its capture clock at the flow's last stage. The build without spares gives the same slack at that stage (+19.7 against +19.9 ps), so the loss comes with the new netlist's placement and tree, not with the spares. The 1,250 MHz grade gained 4.7 ps.

What the spares cost
--------------------

================================== ============= ============= ============= =============
Figure, flow's last stage          B, 1,125      no spares     B, 1,250      no spares
================================== ============= ============= ============= =============
setup (ps, extracted, SS)          +19.9         +19.7         +21.4         +15.9
hold (ps, extracted, FF)           +17.1         +15.2         +16.2         +17.3
tightest area                      122%          122%          119%          120%
share of the die above 100%        4.6%          4.4%          6.8%          6.4%
nets through revision B's area     59            64            41            39
================================== ============= ============= ============= =============

The differences with and without spares are as large as those between two placements of one netlist, in both directions, so no timing or congestion cost of the spares could be told apart from that spread. Their area is 120.5 and 122.8 um2, 0.23% of the die. ``make spare-power REV=B`` gives their power at the typical corner with the tie nets held and the spare flops holding 0: 81.3 uW (1,125 MHz) and 89.4 uW (1,250 MHz), 0.09% of the block, nearly all of it in the 72 and 74 flops' clock pins. Their leakage is 0.11 uW, under 0.01% of the block's 1.21 mW at TT. The clock tree buffers that drive those pins are not in that figure.

Not checked here
----------------

No metal-only change has been made with the spares, so whether a real change finds and routes its cells is still open (design review P7). The spare flops' stuck-at faults on D are not testable, since D is tied. The distance figures measure to each group's centre, ignoring the macros in the way.
