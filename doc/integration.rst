Integration
===========

Celle-ALF is a flat block of 278.154 x 186.84 um (246.564 x 165.78 um in revisions C to G, see the last sections) with its pins on all four sides, a keep-out at its south-east corner that belongs to the chip, and one supply pair on its M7 straps. The decoder carries four instances. The pins and the register map are in :doc:`interface`, and the floorplan and constraints in :doc:`implementation`.

The block comes in two speed grades, built from the same RTL into the same outline. Pins, keep-out, supplies, resets and the register port are the same in both. Each grade has its own netlist and layout, so its timing views, port delays and clock figures are its own, and you must take every view from the grade that you integrate.

=========== ============== ====================== ================================ ===================
Grade       ``clk`` (func) Level                  Functional constraints           Views
=========== ============== ====================== ================================ ===================
1,125 MHz   889 ps         ``celle_alf``          ``celle_alf_func.sdc``           ``build/views/``
1,250 MHz   800 ps         ``celle_alf_1250``     ``celle_alf_1250_func.sdc``      ``build/1250/views/``
=========== ============== ====================== ================================ ===================

The clock, port and drop figures below come from the release 1.1 builds (run 018) of both grades, from their hand-off views, the read-back of those views and their whole sign-off. They rest on the SRAMs' typical views, so they are estimates.

Pins
----

The pins are placed from the written order in ``flow/pin_order.txt``, at the same positions in both grades. West and east pins are on M4, north and south pins on M5. Each run starts at its first anchor and places one pin every pitch towards the second, with one empty position between groups. Each bus starts with bit 0 at the end nearer the run's first anchor. Positions are the pin centres along the edge, from the die's south-west corner.

======= ======================================================================================= ========= ===============
Side    Run, in order from the first anchor                                                     Pitch     Span (um)
======= ======================================================================================= ========= ===============
west    ``clk``, picture 0's CTU parameters, ``in0_first``, ``in0_valid``, ``in0_ready``,        1.44 um   94.14 to 179.10
        ``in0_data``, from the centre northwards
west    ``rst_n``, then picture 1's pins in the same order, from the centre southwards           1.44 um   92.70 to 7.74
east    ``out0_band_end``, ``out0_picture_end``, ``out0_valid``, ``out0_ready``, ``out0_data``,   1.44 um   94.14 to 130.14
        from the centre northwards
east    picture 1's pins in the same order, from the centre southwards                          1.44 um   92.70 to 56.70
north   ``csr_wdata``, ``csr_addr``, ``csr_write``, ``csr_req``, ``pclk``, ``prst_n``,            1.44 um   4.00 to 120.64
        ``csr_ack``, ``csr_rdata``, from the west corner
north   ``gate_req``, ``gate_slot``, ``gate_parity``, ``gate_row``, ``gate_grant``,              0.96 um   228.49 to 271.69
        ``gate_final0``, ``gate_final1``, from east of the row stores
south   ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]`` for each chain, from the west      1.44 um   4.00 to 54.40
        corner
======= ======================================================================================= ========= ===============

Views
-----

``make views`` writes the hand-off views of the final layout under ``build/views/``, and ``make GRADE=1250 views`` those of the 1,250 MHz grade under ``build/1250/views/``. ``make signoff`` builds them too. The files have the same names in both grades. The header of each view SDC names the constraints that it was written from, and its ``create_clock`` gives the grade's period.

================================= =========================================================================
File                              View
================================= =========================================================================
``celle_alf.gds``                 layout, with the SRAMs as black boxes
``celle_alf.lef``                 abstract: pins, supply straps and obstructions, none in the keep-out
``celle_alf.v``                   final netlist
``celle_alf_slow.lib``            timing view at SS, 0.63 V, 100 C
``celle_alf_typical.lib``         timing view at TT
``celle_alf_fast.lib``            timing view at FF
``celle_alf_CORNER.spef``         parasitics of the routed wires, one file for each of the three corners
``celle_alf_func_CORNER.sdc``     functional constraints, one file for each corner
``celle_alf_shift_CORNER.sdc``    scan shift constraints, one file for each corner
``clock_figures.txt``             insertion delay, arrival spread and port register arrivals at SS and FF
================================= =========================================================================

The SRAMs in the GDS are black boxes, so you must merge the macros' own layouts at the chip. Each timing view is written in a session that holds its corner alone, from the functional constraints without their input driving cells and with ``scan_en`` free, so that an arc from a port carries no delay of a driver that the chip replaces with its own, and the view holds the checks of ``scan_en`` for the shift mode.

The six SDC files are written by ``flow/view_sdc.tcl`` from the grade's mode constraints in ``constraints/``. They give every port delay and bound as a number and need no other file. Clocks, uncertainty, case analysis, drivers, loads, derates and the other exceptions are those of the mode constraints. Read the file of the mode and corner that you time, with the timing view of that corner or with the block's netlist and SPEF, and with propagated clocks.

Each port delay is taken from that corner's own clock arrivals, so each file gives sign-off's budgets at its own corner, for setup and hold alike. A single file for all corners can't do that, because the reference register's arrival moves by 45 to 115 ps between SS and FF. Release 1.7 and earlier had one file a mode, which was off by the difference of the arrivals at every corner but SS for setup and FF for hold (about 80 ps for hold at SS and 97 ps for setup at FF, run 018), judging inputs that much too strictly and outputs that much too loosely. Revision E's worst shift hold at SS read -46.0 ps there, where the block has +26.5 ps (run 041).

Reset bounds
~~~~~~~~~~~~

The block bounds ``rst_n`` to one ``clk`` period and ``prst_n`` to one ``pclk`` period with clock latency ignored, and drops their hold check, because each reaches only its two-stage reset synchronizer. A timing view can't hold that bound as it stands, because its check arc at the pin already contains the clock insertion up to the synchronizer, which ``-ignore_clock_latency`` can't take out again. The view SDCs therefore state each bound with latency counted, as the period less the synchronizer's capture insertion at that corner plus the setup uncertainty of its clock, which a bound that counts latency subtracts. The value then means the same requirement in a reading of the netlist and of the timing view. In revision E at SS, for example, the ``rst_n`` bound is 655.3 ps (889 ps less 260.7 ps, plus 27 ps), and its slack is 78.8 ps under the view SDC and 78.95 ps in the block, against 335.4 ps in the view of release 1.7.

Time the resets with the view SDC of the corner, either on the timing view or on the netlist. The bound counts from the clock edge at the block's ``clk`` or ``pclk`` pin, so if your clock reaches that pin later than your reset's launching clock reaches its register, take the difference out of the bound.

Shift mode
~~~~~~~~~~

In shift, ``scan_en`` is a timed input like the other core ports, and each scan flop's select pin is held at 1 inside the block instead (:doc:`implementation`, Modes). The clock gates' test enables are then free, so OpenSTA passes the shift clock through every gate and times every register. Drive ``scan_en`` at 1 from your test controller in shift, and do not hold it by case analysis in your own shift constraints, or the registers behind the block's 256 gates are left unclocked in OpenSTA with the kit's Liberty.

The timing view has a check arc of ``scan_en`` for every scan flop's select as well as for the gates' test enables, so in shift it reads ``scan_en`` up to 604 ps more strictly than the block, which holds the selects (run 041). With half a shift period of budget, that is far from binding.

Crossings between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths that cross between ``clk`` and ``pclk`` lie inside the block, through its synchronizers and qualified registers. The block bounds them to one ``clk`` period (one shift period in shift) with clock latency ignored and drops their hold check, in both directions, and the view SDCs keep those bounds. A timing view holds no path inside the block, so it can't hold the crossings, and the block's own sign-off closes them. Under the view SDC on the block's netlist and SPEF their slacks equal those under the source constraints at every corner (run 041, revision E at SS: 730.2 ps from ``clk`` to ``pclk`` and 666.6 ps from ``pclk`` to ``clk``).

At the chip, ``clk`` and ``pclk`` must stay asynchronous to each other. Declare the clocks that drive them as asynchronous, or bound the paths between them, so that your own tool does not time the block's crossings as synchronous when you time the netlist flat. The block needs nothing else of you for them.

Limits of the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs have typical views only, so every figure through them is an estimate.
- The kit's extraction rules hold a single corner, so the three SPEF files hold the same parasitics.
- The delay arcs of a timing view are nominal, and its setup and hold tables already hold the block's derates. Apply the chip's cell derates to the block's arcs as to any other cell.
- The timing model reads some ports looser than the block, most of all an input with a long wire from its pin at hold (up to 12.8 ps, ``in0_sao_mode[0]`` in ECO 1 of the 1,125 MHz grade) and a few outputs by about 2 ps. After the model is written, ``make views`` times every port in the block as sign-off does and in the raw view with the view SDC of the corner, both in OpenSTA, and moves each check that the view reads looser to the block's own figure, with the constraints' driving cells and loads. The checks that the model reads more strictly keep their figure.
- Read with the view SDC of its corner, every port check of the timing views is within 2.0 ps of the block's own or stricter, in both modes and at every corner, in every released configuration (run 041). The table gives the view's slack less the block's over the eleven configurations.

  =========================================== =================================================
  Ports and check                             Difference
  =========================================== =================================================
  every other port and check                  -3.3 to +0.1 ps
  west sample inputs, setup                   down to -13.1 ps (revision B ECO 2, 1,250 MHz, SS)
  west sample inputs, hold                    down to -24.2 ps (revision E, SS)
  ``out0_ready`` and ``out1_ready``, hold     down to -12.4 ps (revision B, 1,250 MHz, SS)
  ``scan_en`` in shift, setup                 -20.8 to -604.1 ps, see Shift mode
  ``scan_en`` in shift, hold                  -39.3 to -315.3 ps
  =========================================== =================================================

  The largest differences are at SS. Allow for them when you close the west interface on the view.
- The area of a timing view is the area of the block's cells (27,502.5 um2 in the 1,125 MHz grade, 27,547.2 um2 in the 1,250 MHz grade), not of its outline (51,970.3 um2). Take the outline from the abstract.
- The abstract marks ``clk`` and ``pclk`` as signal pins. The timing views mark them as clocks.

Port budgets
------------

Each budget in the constraints table of :doc:`implementation` is the time outside the block, counted from the clock edge at the block's registers. The budgets in ps are the same in both grades, except those that are half of the ``clk`` period (``scan_en``, chains 0 to 15 and ``rst_n``), which are 444.5 ps at 1,125 MHz and 400 ps at 1,250 MHz. The reference is the register whose clock arrives nearest the mean arrival of all the block's registers: its late arrival for setup and its early arrival for hold. An input must reach its pin no later than the budget after that edge, and an output leaves its pin early enough to give you the budget before the next one. The minimum is 0 on every port, so data may change at the pin right at that edge. Sign-off measures the reference in each corner's session, and the view SDCs repeat that measurement on the views' SPEF.

The view SDCs turn each budget into a port delay against the clock at its port, with propagated clocks. An input delay is the budget plus the reference arrival, and an output delay is the budget less it. Each corner's file takes that corner's arrivals, the late one for every ``-max`` value and the early one for every ``-min`` value, and lists them in its header. The arrivals are the same in both modes. The release 1.1 figures follow.

======= ====== ====== ======== ========== ====== ======== ==========
..             1,125 MHz                  1,250 MHz
-------------- -------------------------- --------------------------
Clock   Corner Mean   Early    Late       Mean   Early    Late
======= ====== ====== ======== ========== ====== ======== ==========
clk     SS     229.6  210.5    248.6      234.6  215.1    254.1
clk     TT     172.6  159.1    186.0      177.1  162.5    191.7
clk     FF     141.3  129.4    153.1      145.7  134.3    157.1
pclk    SS     111.2  100.7    121.7      111.7  102.8    120.7
pclk    TT     81.4   73.7     89.2       81.1   74.7     87.5
pclk    FF     65.9   59.7     72.2       65.0   60.1     69.8
======= ====== ====== ======== ========== ====== ======== ==========

The mean is that of all the clock's registers, and early and late are the arrivals at the reference register, all in ps.

The port delays of release 1.1's view SDCs follow, the ``-max`` values from the slow corner's files and the ``-min`` values from the fast corner's. The files of the other corners differ by the difference of the reference arrivals.

============================================ ======= ========= =========== =========== ============ ============
1,125 MHz ports                              Clock   Budget    Input       Input       Output       Output
                                                               ``-max``    ``-min``    ``-max``     ``-min``
============================================ ======= ========= =========== =========== ============ ============
west, ``in0_`` and ``in1_``                  clk     355 ps    603.6 ps    129.4 ps    106.4 ps     -129.4 ps
east, ``out0_`` and ``out1_``                clk     400 ps    648.6 ps    129.4 ps    151.4 ps     -129.4 ps
north, ``gate_``                             clk     490 ps    738.6 ps    129.4 ps    241.4 ps     -129.4 ps
north, ``csr_``                              pclk    1,600 ps  1,721.7 ps  59.7 ps     1,478.3 ps   -59.7 ps
``scan_en``, chains 0 to 15, ``rst_n``       clk     444.5 ps  693.1 ps    129.4 ps    195.9 ps     -129.4 ps
chain 16, ``prst_n``                         pclk    2,000 ps  2,121.7 ps  59.7 ps     1,878.3 ps   -59.7 ps
every ``clk`` port in shift                  clk     5,000 ps  5,248.6 ps  129.4 ps    4,751.4 ps   -129.4 ps
every ``pclk`` port in shift                 pclk    5,000 ps  5,121.7 ps  59.7 ps     4,878.3 ps   -59.7 ps
============================================ ======= ========= =========== =========== ============ ============

============================================ ======= ========= =========== =========== ============ ============
1,250 MHz ports                              Clock   Budget    Input       Input       Output       Output
                                                               ``-max``    ``-min``    ``-max``     ``-min``
============================================ ======= ========= =========== =========== ============ ============
west, ``in0_`` and ``in1_``                  clk     355 ps    609.1 ps    134.3 ps    100.9 ps     -134.3 ps
east, ``out0_`` and ``out1_``                clk     400 ps    654.1 ps    134.3 ps    145.9 ps     -134.3 ps
north, ``gate_``                             clk     490 ps    744.1 ps    134.3 ps    235.9 ps     -134.3 ps
north, ``csr_``                              pclk    1,600 ps  1,720.7 ps  60.1 ps     1,479.3 ps   -60.1 ps
``scan_en``, chains 0 to 15, ``rst_n``       clk     400 ps    654.1 ps    134.3 ps    145.9 ps     -134.3 ps
chain 16, ``prst_n``                         pclk    2,000 ps  2,120.7 ps  60.1 ps     1,879.3 ps   -60.1 ps
every ``clk`` port in shift                  clk     5,000 ps  5,254.1 ps  134.3 ps    4,745.9 ps   -134.3 ps
every ``pclk`` port in shift                 pclk    5,000 ps  5,120.7 ps  60.1 ps     4,879.3 ps   -60.1 ps
============================================ ======= ========= =========== =========== ============ ============

Sign-off extracts the wires itself. Its mean arrival of ``clk`` is 231.9 ps at SS and 143.1 ps at FF in the 1,125 MHz grade, and 237.0 ps at SS and 147.5 ps at FF in the 1,250 MHz grade, about 2 ps later than on the views' SPEF in both.

Clock figures
-------------

The figures are taken at each register's clock pin, midway between its early and late arrival, with the macros and clock gates left out. The spread is the latest arrival less the earliest, over every register of the clock. Both grades have 10,598 registers on ``clk`` and 266 on ``pclk``. The skew that sign-off's clocks check reports, between registers that launch and capture on one path, is 37.7 ps in the 1,125 MHz grade and 36.3 ps in the 1,250 MHz grade.

============================ ============== ============== ============== ==============
..                           1,125 MHz                     1,250 MHz
---------------------------- ----------------------------- -----------------------------
Figure (ps)                  SS             FF             SS             FF
============================ ============== ============== ============== ==============
``clk``, earliest to latest  217.4 to 256.6 132.2 to 161.9 223.6 to 261.8 137.2 to 166.7
``clk``, mean                229.6          141.3          234.6          145.7
``clk``, spread              39.2           29.7           38.2           29.5
``pclk``, earliest to latest 107.7 to 123.4 63.1 to 72.2   108.0 to 125.7 62.0 to 72.9
``pclk``, mean               111.2          65.9           111.7          65.0
``pclk``, spread             15.7           9.1            17.8           10.8
============================ ============== ============== ============== ==============

The registers next to the pins are clocked within 20 ps of the mean. The table gives, for each group of ports, how far the earliest and latest of the registers on its paths are clocked from the mean arrival of their clock. The register counts are the same in both grades. You should balance the chip's registers on these paths to the block's reference arrival, or take the difference out of the budget.

=========================== ===== ==== ============== ============== ============== ==============
..                                     1,125 MHz                     1,250 MHz
-------------------------------------- ----------------------------- -----------------------------
Ports                       Clock Regs SS (ps)        FF (ps)        SS (ps)        FF (ps)
=========================== ===== ==== ============== ============== ============== ==============
west inputs                 clk   244  -7.8 to +16.6  -7.1 to +12.5  -8.8 to +6.6   -4.3 to +5.9
west outputs (ready)        clk   2    -2.8 to +6.3   -2.4 to +2.1   -0.8 to +1.1   -1.2 to +3.8
east inputs (ready)         clk   136  -6.9 to +19.6  -5.5 to +13.7  -7.8 to +1.1   -6.3 to +5.4
east outputs                clk   47   -6.9 to +7.5   -5.3 to +7.7   -2.9 to +1.7   -1.0 to +4.1
gate inputs                 clk   16   +3.6 to +19.8  +5.6 to +13.9  -1.0 to +7.0   +4.5 to +7.2
gate outputs                clk   27   +4.4 to +19.8  +6.5 to +13.9  -7.8 to +0.0   -1.2 to +5.4
register port inputs        pclk  44   -1.4 to +12.2  -2.4 to +6.3   -1.9 to +14.0  -1.1 to +7.9
register port outputs       pclk  33   -2.3 to -1.1   -2.8 to -0.1   -3.7 to +2.2   -2.9 to +2.6
``scan_in``, chains 0-15    clk   16   -7.6 to +9.5   -6.2 to +9.2   -5.7 to +7.5   -3.1 to +5.7
``scan_in[16]``             pclk  1    -1.2           -0.3           +14.0          +7.9
``scan_out``, chains 0-15   clk   16   -10.0 to +11.9 -7.3 to +8.8   -4.7 to +6.4   -6.1 to +6.7
``scan_out[16]``            pclk  1    -1.2           -0.1           +2.1           +2.5
``rst_n``                   clk   2    +1.2 to +1.4   +0.8 to +1.3   +1.6 to +1.7   -0.7 to -0.6
``prst_n``                  pclk  2    -1.2 to -1.1   -1.1 to -1.0   +0.2 to +0.4   -0.1 to +0.1
=========================== ===== ==== ============== ============== ============== ==============

Resets
------

The two resets are independent. At power-up, hold ``rst_n`` and ``prst_n`` low with both clocks running, for the times given in :doc:`interface`, and release them in either order. Before the first start, read STATUS until CORE_READY is 1, because a start while it is 0 is refused. After a core reset alone, CORE_RESET is set and the pictures in flight are lost. Clear it and start them again. A port reset alone leaves the pictures in flight running, but clears the geometry registers, so you must write them again before the next start. In scan shift both resets must be held high.

Starting a picture
------------------

For slot ``s``, with every access a four-phase handshake on the register port:

#. Read STATUS and wait until CORE_READY is 1 and BUSY of slot ``s`` is 0.
#. Write the slot's 18 coefficient sets, 72 halves at 0x000 to 0x047 for slot 0 or 0x048 to 0x08F for slot 1.
#. Write WIDTH, HEIGHT, OWNED, REGION_X and REGION_Y of the slot.
#. Write START of the slot with bit 0 set and bit 1 as the picture's parity. Motion fetch must use the same parity in its gate requests.
#. Read STATUS. If ERR_WRITE or ERR_START is set, a write or the start was refused, so clear the bit and begin again once the slot is idle.
#. Send the picture on ``in0_`` or ``in1_``, with ``in0_first`` or ``in1_first`` high on its first transfer.

The slot stays busy until its last result leaves with ``out0_picture_end`` or ``out1_picture_end``, and its coefficients and geometry can't be written until then. The other slot can be loaded and started in the meantime.

ECO 1 (release 1.2)
-------------------

Release 1.2 adds the register CONTROL at 0x106 + 8s by ECO 1 (:doc:`interface`, CONTROL). To bypass a filter for a picture, write CONTROL of the slot between the geometry and START, in the sequence above. A slot whose CONTROL you never write filters as in release 1.1, because CONTROL resets to 0. A refused CONTROL write sets ERR_WRITE like any other refused write.

Nothing else changes for the chip. The ECO builds into ``build/eco1/`` and ``build/1250/eco1/``, and ``make views ECO=1`` (with ``GRADE=1250`` for the faster grade) writes its views into the ``views`` folder there. Take the views of the ECO layout for a release 1.2 block. The pins, their order and shapes, the outline and the keep-out are those of release 1.1, and the LEF abstracts differ only in the obstruction shapes of the rerouted wires. The ECO layouts of the views' build (run 020) moved the timing figures of this page by these amounts:

========================================= ================== ==================
Figure                                    1,125 MHz          1,250 MHz
========================================= ================== ==================
port delays of the view SDCs              at most 0.3 ps     at most 1.9 ps
``clk`` mean arrival at SS and FF         +0.2 ps, +0.1 ps   0.0 ps, 0.0 ps
``pclk`` mean arrival at SS and FF        0.0 ps, 0.0 ps     +0.1 ps, 0.0 ps
registers on ``clk`` and ``pclk``         10,602 and 270     10,602 and 270
========================================= ================== ==================

Keep-out
--------

The keep-out is the die's south-east corner from x = 239.49 um to the east edge and from the south edge to y = 38.88 um, in both grades. It holds the chip's process and thermal monitor. The block has nothing in it on any layer: no cells, signal wires, supply straps or pins. You may place the monitor there and route its signals and supplies in it on any layer, entering across the south or east edge. The block's own database marks the area as an obstruction on every layer for its router. The abstract leaves that obstruction out, so it shows no shape in the keep-out. The nearest pins are ``out1_`` on the east edge, from 17.8 um above the keep-out, and the block's row store 2 of picture 1, 15 um to its west.

Supplies
--------

The block has one supply, VDD, and its ground, VSS. Its pins are the vertical M7 straps, 0.544 um wide, in VDD and VSS pairs every 8.64 um across the core. Over the keep-out the straps stop at its north edge. The block's drop analysis feeds each rail where an M8 pair every 50 um crosses its M7 straps, at every strap (96 points a rail), so your M8 straps must be at most 50 um apart and joined to every M7 strap that they cross. The block uses no layer above M7, so M8 and M9 over it are free for the chip's supply.

The block's limit for static drop is 3% of the supply, 21 mV at 0.7 V, from its M7 pins to the rails. Its drop at the workload is 1.62% on VDD and 1.64% on VSS in the 1,125 MHz grade, and 1.81% on VDD and 1.76% on VSS in the 1,250 MHz grade (run 018, an estimate, since it rests on the SRAMs' typical views). The drop in the chip's grid down to those pins adds to it, so it must come out of the chip's own share.

Revision B (release 1.3)
------------------------

Release 1.3 adds revision B of each grade: a new layout with the function of release 1.2, including CONTROL, synthesized whole and with spare cells in its base layers, so that a later change of the function can be made in metal alone (:doc:`spares`). For the chip it is a new block in the same place. Its pins, their shapes, edges and order, the outline and the keep-out are those of release 1.1, which sign-off compares with the grade's 1.1 layout, so it drops into the floorplan where 1.1 sat. The register map, the start sequence and the latency of 11 cycles are those of release 1.2.

Everything else is new and must be taken from revision B's own views: ``make views REV=B`` (with ``GRADE=1250`` for the faster grade) writes GDS, LEF, netlist, Liberty and SPEF for each corner, the view SDCs and the clock figures into ``build/revb/views`` (``build/1250/revb/views``). The new tree moves the mean clock arrivals of the tables above (``clock_figures.txt`` of each build in run 023), so take the port delays from revision B's view SDCs:

======================== ===================== =====================
Mean arrival (ps)        1,125 MHz, 1.1 to B   1,250 MHz, 1.1 to B
======================== ===================== =====================
``clk`` at SS            229.6 to 233.8        234.6 to 241.5
``clk`` at FF            141.3 to 144.4        145.7 to 150.1
``pclk`` at SS           111.2 to 106.1        111.7 to 117.8
``pclk`` at FF           65.9 to 62.6          65.0 to 69.5
======================== ===================== =====================

The spare inventory is in run 023: 56 groups at 1,125 MHz and 57 at 1,250 MHz, with their kinds and places, 1.56% of the cell area. The spare check on the final layout prints the same table. A later change takes its cells from there, keeps every cell and the fill where they are, and changes only wires and vias, so a metal-only change of the block leaves your base layers untouched.

ECO 2 on revision B (release 1.4)
---------------------------------

Release 1.4 adds WHOLE, bit 2 of CONTROL at 0x106 + 8s, to revision B of both grades by ECO 2 (:doc:`interface`, CONTROL). It is a change of metal and vias alone: every cell of revision B, fill included, stays where it is, and the spare cells that the change uses keep their names (:doc:`eco2`). For the chip, only the masks of M1 to M7 and the vias V1 to V6 (VIA12 to VIA67) change, on the 90 (1,125 MHz) and 87 (1,250 MHz) rerouted nets. The base layers, M8, M9, the power grid, the pins, their order and shapes, the outline and the keep-out are those of revision B.

To make the later picture's motion fetch wait for the whole earlier picture, write CONTROL of the later picture's slot with bit 2 set, together with SAO_OFF and ALF_OFF as you want them, before its START, in the sequence above. The gate then grants that picture's requests only once the other slot's picture has ended, or once the other slot starts a newer picture. Write CONTROL with bit 2 clear before a start to return to the counter rule, which is then exactly that of release 1.3. The bit takes effect at the slot's next start, never in a running picture, and a port reset clears it in the port but not in a running picture. Expect the two pictures to run one after the other with WHOLE set: in the bench's workload, each at 1.752 samples a cycle while it runs, which halves the block's throughput against overlapped pictures.

ECO 2 builds into ``build/revb/eco2/`` and ``build/1250/revb/eco2/``, and ``make views ECO=2 REV=B`` (with ``GRADE=1250`` for the faster grade) writes its views into the ``views`` folder there. Take those views for a release 1.4 block. The LEF abstracts differ from revision B's only in the obstruction shapes of the rerouted wires. The views of release 1.4's run (run 027) moved the timing figures of revision B's views by these amounts:

========================================= ================== ==================
Figure                                    1,125 MHz          1,250 MHz
========================================= ================== ==================
port delays of the view SDCs              at most 0.5 ps     at most 0.1 ps
``clk`` mean arrival at SS and FF         +0.1 ps, 0.0 ps    0.0 ps, 0.0 ps
``pclk`` mean arrival at SS and FF        +0.1 ps, 0.0 ps    +0.1 ps, +0.1 ps
registers on ``clk`` and ``pclk``         unchanged          unchanged
========================================= ================== ==================

Revision C (release 1.5)
------------------------

Release 1.5 adds revision C of the 1,125 MHz design: the function of release 1.4, WHOLE included, laid out anew in a compact outline for a chip floorplan that needs area back from the four instances (:doc:`revc`). The register map, the start sequence, the latency of 11 cycles, the port budgets and the constraints are those of release 1.4. For the chip it is a different block, and everything physical is new:

================================ ========================================== ==========================================
Figure                           Released outline (1.1 to 1.4)              Revision C
================================ ========================================== ==========================================
Die                              278.154 x 186.84 um, 51,970.3 um2          246.564 x 165.78 um, 40,875.4 um2
Core                             273.834 x 182.52 um                        242.244 x 161.46 um
Keep-out at the south-east       36.504 x 36.72 um, a fifth of the core's   36.504 x 36.72 um, the same size, 22.7% of
corner                           height                                     the core's height
Supply pins                      M7 straps every 8.64 um                    M7 straps every 8.64 um, the released
                                                                            x positions that fall inside the die
================================ ========================================== ==========================================

The pin sides and the order along each side are the released ones, so the nets of the chip keep their order. Their positions follow the new edges (``flow/revc/pin_order.txt``). West and east pins stay within the 77.4 um band below the row stores, and the north runs stand over the channels that hold their registers:

======= ========================================================== ========= ===================
Side    Run, in order from the first anchor                        Pitch     Span (um)
======= ========================================================== ========= ===================
west    ``clk``, then picture 0's pins, from the band's centre up  0.528 um  40.044 to 71.196
west    ``rst_n``, then picture 1's pins, from the centre down     0.528 um  39.516 to 8.364
east    picture 0's outputs, up from 59.23 um                      0.576 um  59.532 to 73.932
east    picture 1's outputs, down towards the keep-out             0.576 um  58.956 to 44.556
north   the register port with ``pclk`` and ``prst_n``, centred    0.48 um   103.788 to 142.668
        on channel 2
north   the gate, centred on channel 3                             0.48 um   193.116 to 214.716
south   ``scan_en``, then ``scan_in[k]`` and ``scan_out[k]``       1.2 um    3.996 to 45.996
======= ========================================================== ========= ===================

Take every view of a release 1.5 block from revision C: ``make views REV=C`` writes GDS, LEF, netlist, Liberty and SPEF for each corner, the view SDCs and the clock figures into ``build/revc/views``. The LEF's outline and pins are the compact outline's, and its obstructions leave the keep-out open for the chip's monitor as before. The view SDCs give the port delays against revision C's own clock arrivals, which the new tree moves (``clock_figures.txt``, run 029):

======================== ===================== =====================
Mean arrival (ps)        Revision B (1.3)      Revision C
======================== ===================== =====================
``clk`` at SS            233.8                 215.3
``clk`` at FF            144.4                 134.4
``pclk`` at SS           106.1                 94.0
``pclk`` at FF           62.6                  56.0
======================== ===================== =====================

The worst static drop inside the block is 1.99% on VDD and 1.95% on VSS, with the feeds at the released crossings of the chip's M8 straps (y = 45, 95 and 145 um from the block's south edge), an estimate on the macros' specified powers. The block's own drop, added to the chip's, must stay within the chip's budget, and it lies south of the coefficient store, 37 um below the first feed row. If the chip's M8 straps cross the block elsewhere, give sign-off those feeds and measure the drop again.

The spare cells are in its base layers as in revision B (:doc:`spares`, Revision C), so a later change of the function can again be made in metal alone.

Revision D (release 1.6)
------------------------

Release 1.6 adds revision D: revision C with the clocks of its row stores and coefficient store gated, so that each macro is clocked only in the cycles that read or write it (:doc:`revd`). The function, the register map, the pins, the outline, the keep-out, the supply pins and the port budgets are revision C's, and an output transfer leaves on the same cycle with the same value in every bench run. For the chip it is a new layout with its own netlist and views, and the power that it draws is a fifth less:

================================= ===================== =====================
Figure (estimates)                Revision C            Revision D
================================= ===================== =====================
Power at the workload             93.97 mW              71.83 mW
Workload energy                   2,921.8 nJ            2,233.5 nJ
Worst static drop, VDD and VSS    1.99%, 1.95%          1.90%, 1.88%
================================= ===================== =====================

Both powers include the specification's 39.5 mW for the nine macros, which the gates do not change. In a stream of pictures at the full rate the scan is busy in every cycle rather than in 85% of them as in the workload, and the review estimated 73.3 to 75.9 mW for the first build of 72.48 mW at the workload (:doc:`design_review`, D3). Budget the chip's supply for such a stream, not for the workload's figure.

Take every view of a release 1.6 block from revision D: ``make views REV=D`` writes them into ``build/revd/views``. The gates move both clock trees, so the view SDCs give the port delays against revision D's own arrivals (``clock_figures.txt``, run 034):

======================== ===================== =====================
Mean arrival (ps)        Revision C            Revision D
======================== ===================== =====================
``clk`` at SS            215.3                 223.1
``clk`` at FF            134.4                 140.1
``pclk`` at SS           94.0                  103.0
``pclk`` at FF           56.0                  61.4
======================== ===================== =====================

In shift, ``scan_en`` opens every macro gate, so the macros are clocked at every shift edge as in revision C, and the chains are unchanged in number and length. The spare cells are in the base layers as in revision C, placed for revision D's netlist (run 034).

Revision E (release 1.7)
------------------------

Release 1.7 adds revision E: revision D's function, netlist, outline and pins, with the SRAMs clocked 44 to 66 ps ahead of the registers at FF on branches of their own, so that their inputs meet hold without hold buffers (:doc:`reve`). An output transfer leaves on the same cycle with the same value as in revisions C and D in every bench run. For the chip it is a new layout with its own views. What changes at its pins is the clock insertion, because two buffers of delay now stand ahead of every register (``clock_figures.txt``, run 038):

======================== ===================== =====================
Mean arrival (ps)        Revision D            Revision E
======================== ===================== =====================
``clk`` at SS            223.1                 280.2
``clk`` at FF            140.1                 174.7
``pclk`` at SS           103.0                 102.2
``pclk`` at FF           61.4                  60.7
======================== ===================== =====================

The view SDCs give every port delay against these arrivals, so a chip that balances its clock to the block's registers must give ``clk`` 57 ps more insertion at SS and 35 ps more at FF than for revision D. The SRAMs sit inside the block and are not seen at its pins.

================================= ===================== =====================
Figure (estimates)                Revision D            Revision E
================================= ===================== =====================
Power at the workload             71.83 mW              71.83 mW
Power of a stream, both slots     73.70 mW              73.69 mW
busy
Worst static drop, VDD and VSS    1.90%, 1.88%          2.10%, 2.07%
================================= ===================== =====================

The stream figures come from run 039. Budget the chip's supply for the stream. The worst drop now lies at the delay line branch buffer of picture 1 on the south edge, 43 um below the feed row at y = 45 um. Take every view of a release 1.7 block from revision E: ``make views REV=E`` writes them into ``build/reve/views``. In shift, ``scan_en`` opens every macro gate as before, the branches pass every shift edge to every SRAM, and the chains are unchanged. The spare cells are revision D's, in the same places.

Revision E at 1,250 MHz
-----------------------

Release 1.8 adds the 1,250 MHz grade of revision E: revision E's function synthesized for 800 ps and laid out in the same compact outline, with the same pins, pin order, keep-out and grid, and revision E's clock plan (:doc:`reve_1250`). An output transfer leaves on the same cycle with the same value as in revision C in every bench run. It has a netlist and layout of its own, so take every view from its own build: ``make views REV=E GRADE=1250`` writes them into ``build/1250/reve/views``, and its view SDCs are written from ``constraints/celle_alf_1250_func.sdc``. The clock insertion is close to that of revision E at 1,125 MHz (``clock_figures.txt``, run 043):

======================== ===================== =====================
Mean arrival (ps)        Revision E, 1,125 MHz Revision E, 1,250 MHz
======================== ===================== =====================
``clk`` at SS            280.2                 282.5
``clk`` at FF            174.7                 174.9
``pclk`` at SS           102.2                 99.5
``pclk`` at FF           60.7                  59.1
======================== ===================== =====================

================================= ===================== =====================
Figure (estimates)                Revision E, 1,125 MHz Revision E, 1,250 MHz
================================= ===================== =====================
Power at the workload             71.83 mW              76.46 mW
Power of a stream, both slots     73.69 mW              78.81 mW
busy
Worst static drop, VDD and VSS    2.10%, 2.07%          2.25%, 2.20%
================================= ===================== =====================

The stream figures come from runs 039 and 043. Budget the chip's supply for the stream. The worst drop lies at the delay line branch buffer of picture 1 on the south edge, as at 1,125 MHz. The port budgets are those of the 1,250 MHz grade, with the half-period budgets (``scan_en``, chains 0 to 15 and ``rst_n``) at 400 ps. The spare cells are the grade's own: 42 groups, 851 cells, every logic cell within 27.5 um of a complete group (run 043).

Revision F
----------

Release 1.9 adds revision F: revision E at 1,125 MHz for a chip whose single-port SRAMs hold at most 128 bits a word (:doc:`revf`). Each row store is built from two ``fakeram_256x128`` macros in place of one ``fakeram7_256x256``, so the block holds fifteen macros. The function, the register map, the latency of 11 cycles, the outline, the keep-out, the supply pins and the port budgets are revision E's, and an output transfer leaves on the same cycle with the same value as in revision C in every bench run. Revision F takes revision E's place in the decoder without a change to the chip.

The pins are revision E's in name, direction, layer, shape and position, and so in order. ``make check-pins REV=F`` compares the pins of revision F's stitched layout with those of revision E's by ``checks/same_pins.py`` and fails on any difference, and CI runs it on every landing.

It has a netlist and layout of its own, so take every view of a release 1.9 block from revision F: ``make views REV=F`` writes them into ``build/revf/views``. Its view SDCs are written from ``constraints/celle_alf_revf_func.sdc`` and ``constraints/celle_alf_revf_shift.sdc``, which differ from revision E's only in the name of the row store macro. The clock plan is revision E's with six more gates on the row store branches, and the mean arrivals at the registers are these (``clock_figures.txt``, runs 040 and 048):

======================== ===================== =====================
Mean arrival (ps)        Revision E            Revision F
======================== ===================== =====================
``clk`` at SS            280.2                 294.5
``clk`` at FF            174.7                 184.5
``pclk`` at SS           102.2                 125.8
``pclk`` at FF           60.7                  77.0
======================== ===================== =====================

``clk`` reaches the registers 14.3 ps later at SS and 9.8 ps later at FF than in revision E, and ``pclk`` 23.6 ps and 16.3 ps later. If your clocks are balanced to the block's registers, give each that much more insertion, or take the difference out of the budgets. The view SDCs give every port delay against these arrivals.

The port budgets in ps are revision E's, including the half-period budgets of 444.5 ps (``scan_en``, chains 0 to 15 and ``rst_n``). At the block's pins the worst setup at SS is +27.8 ps on the ``rst_n`` bound and +90.0 ps on ``out0_ready``, and the worst output hold at FF +45.2 ps on ``scan_out[11]`` (run 048).

================================= ===================== =====================
Figure (estimates)                Revision E            Revision F
================================= ===================== =====================
Power at the workload             71.83 mW              73.79 mW
Power of a stream, both slots     73.69 mW              75.72 mW
busy
Worst static drop, VDD and VSS    2.10%, 2.07%          2.36%, 2.21%
================================= ===================== =====================

Revision E's figures come from runs 040 and 039, revision F's from run 048. The worst drop of both lies at picture 1's delay line branch buffer on the south edge. Each half draws the leakage and the clock energy of a whole 256x256 macro, so the row stores draw about twice what they draw in revision E. The drop analysis shares the specification's 5 mW of a row store as 2.5 mW a half, so the macros' total is unchanged. Budget the chip's supply for the stream.

In shift, ``scan_en`` opens every macro gate, the six added ones too, so each half is clocked at every shift edge. The gates join no chain, and the chains are revision E's, 17 on the same pins. The spare cells are revision F's own, placed for its netlist by the released spare stage with the south edge reached too: 53 groups and 1,050 cells, 1.55% of the cell area (run 048).

Revision G
----------

Revision G is revision F with SAO and ALF as the AVS3 standard defines them (:doc:`revg`). Its filter rules are in :doc:`specification`, and its pins and registers in :doc:`interface`. The outline, keep-out, supply pins, macros, port budgets and the latency of 11 cycles are revision F's, and the register map is revision F's with PATCH added. The west port changes. Each input has a second band position (``in0_sao_second_band`` and ``in1_sao_second_band``, 5 bits), and the SAO fields of every transfer give the parameters of the next pair that the deblocker sends (:doc:`interface`, Sample inputs). So revision G takes revision F's place only with a deblocker that drives the new pins and sends its SAO fields one pair ahead.

The pins are placed from ``flow/revg/pin_order.txt``, on revision F's layers and pitches. The east, north and south runs are revision F's. On the west edge each picture's handshake stands next to the centre, and the second band position follows the first:

======= ============================================================================ ========= ===================
Side    Run, in order from the first anchor                                          Pitch     Span (um)
======= ============================================================================ ========= ===================
west    ``clk``, ``in0_ready``, ``in0_valid``, ``in0_first``, ``in0_alf_on``,        0.528 um  40.044 to 73.836
        ``in0_sao_mode``, ``in0_sao_band``, ``in0_sao_second_band``,
        ``in0_sao_offset``, ``in0_data``, from the centre up
west    ``rst_n``, then picture 1's pins in the same order, from the centre down     0.528 um  39.516 to 5.724
======= ============================================================================ ========= ===================

``rst_n`` stands at 39.516 um with ``in1_ready`` below it at 38.460 um, and ``in0_ready`` is at 41.100 um, above ``clk``, so the path from ``rst_n`` to each ready pin stays at the centre of the west edge. Route ``rst_n`` to its pin from a source timed to ``clk``, so that its fall reaches the pin within 444.5 ps after a ``clk`` edge. Both ready pins are then low at the next edge, and no transfer is taken while the core is in reset (:doc:`interface`, Core reset at the pins). The hold times and the order of release are those of the released configurations.

``constraints/celle_alf_revg_func.sdc`` bounds ``rst_n`` to one ``clk`` period with clock latency ignored, and drops its hold check, on its paths to the reset synchronizers alone (``-to [all_registers -async_pins]``). Its paths through the gates to ``in0_ready`` and ``in1_ready`` are timed as port paths, with the reset's input budget of 444.5 ps and the ready pins' output budget of 355 ps (:doc:`revg`, Reset path). A timing view holds no register that the bound could name, so the view SDCs give ``rst_n`` no bound and time its check at the pin as a clocked input against its input delay. That reads the synchronizer's path more loosely than the block's bound, by 213.5 ps at SS, 156.1 ps at TT and 126.5 ps at FF on the release build, and its hold more strictly, by up to 90.9 ps. The read-back of the views therefore fails on ``rst_n`` alone, and its paths to the ready pins read as in the block. Hold ``rst_n`` to the block's bound yourself: its fall and rise must reach the pin within 444.5 ps after a ``clk`` edge, which the block's sign-off closes with +134.4 ps at SS. They restate the ``prst_n`` bound as for revision F.

It has a netlist and layout of its own, so take every view from revision G's build: ``make views REV=G`` writes them into ``build/revg/views``, with the view SDCs written from ``constraints/celle_alf_revg_func.sdc`` and ``constraints/celle_alf_revg_shift.sdc``. On the release build (runs 049 and 050) its clock insertion is 264.2 ps at SS against revision F's 300.1 ps, the register clock skew 31.5 ps, the skew at the port registers 17.9 ps, the power at the workload 74.2 mW and the static drop 2.38%, all estimates, because the SRAMs have typical views only. To start a picture with patch boundaries, write the slot's PATCH words with the geometry, before START. BUSY stays set until the slot's scan has ended as well as until its last result has left, so wait for it as before.
