Integration
===========

Celle-ALF is a flat block of 278.154 x 186.84 um with its pins on all four sides, a keep-out at its south-east corner that belongs to the chip, and one supply pair on its M7 straps. The decoder carries four instances. The pins and the register map are in :doc:`interface`, and the floorplan and constraints in :doc:`implementation`.

The clock, port and drop figures below come from the release layout of Celle-ALF 1.0 (tag ``v1.0``, run 015), whose views ``make views`` writes. They rest on the SRAMs' typical views, so they are estimates.

Pins
----

The pins are placed from the written order in ``flow/pin_order.txt``. West and east pins are on M4, north and south pins on M5. Each run starts at its first anchor and places one pin every pitch towards the second, with one empty position between groups. Each bus starts with bit 0 at the end nearer the run's first anchor. Positions are the pin centres along the edge, from the die's south-west corner.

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

``make views`` writes the hand-off views of the final layout under ``build/views/``. ``make signoff`` builds them too.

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
``celle_alf_func.sdc``            functional constraints
``celle_alf_shift.sdc``           scan shift constraints
``clock_figures.txt``             insertion delay, arrival spread and port register arrivals at SS and FF
================================= =========================================================================

The SRAMs in the GDS are black boxes, so you must merge the macros' own layouts at the chip. Each timing view is written in a session that holds its corner alone, from the functional constraints without their input driving cells, so that an arc from a port carries no delay of a driver that the chip replaces with its own.

The two SDC files are written by ``flow/view_sdc.tcl`` from the mode constraints in ``constraints/``. They give every port delay as a number and need no other file. Clocks, uncertainty, case analysis, drivers, loads, derates and exceptions are those of the mode constraints. Read them with propagated clocks when you time the block's netlist with its SPEF.

Limits of the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs have typical views only, so every figure through them is an estimate.
- The kit's extraction rules hold a single corner, so the three SPEF files hold the same parasitics.
- The views leave out the crossing bounds between ``clk`` and ``pclk``, and the bounds on ``rst_n`` and ``prst_n``, which ignore clock latency. A view reads the ``rst_n`` bound 207 ps looser than the block does at SS (293.1 ps of slack against 86.1 ps), so you should time the reset paths on the block's netlist with the view SDC.
- The delay arcs of a timing view are nominal, and its setup and hold tables already hold the block's derates. Apply the chip's cell derates to the block's arcs as to any other cell. Read so, with the view SDC, every port's setup and hold slack came within 1.6 ps of the block's own, except at the west sample inputs (up to 10.3 ps less setup slack and 17.9 ps less hold slack in the view, and 4.6 ps more on one hold check) and ``out0_ready`` (6.2 ps less hold slack), at SS and TT.
- The area of a timing view is the area of the block's cells (27,365.7 um2), not of its outline (51,970.3 um2). Take the outline from the abstract.
- The abstract marks ``clk`` and ``pclk`` as signal pins. The timing views mark them as clocks.

Port budgets
------------

Each budget in the constraints table of :doc:`implementation` is the time outside the block, counted from the clock edge at the block's registers. The reference is the register whose clock arrives nearest the mean arrival of all the block's registers: its late arrival for setup and its early arrival for hold. An input must reach its pin no later than the budget after that edge, and an output leaves its pin early enough to give you the budget before the next one. The minimum is 0 on every port, so data may change at the pin right at that edge. Sign-off measures the reference in each corner's session, and the view SDCs repeat that measurement on the views' SPEF.

The view SDCs turn each budget into a port delay against the clock at its port, with propagated clocks. An input delay is the budget plus the reference arrival, and an output delay is the budget less it. The arrival differs by corner, while a mode has one SDC, so every ``-max`` value takes the late arrival at SS, where setup binds, and every ``-min`` value the early arrival at FF, where hold binds. The arrivals are the same in both modes.

======= ====== ============ ============== ==============
Clock   Corner Mean arrival Reference,     Reference,
                            early arrival  late arrival
======= ====== ============ ============== ==============
clk     SS     230.3 ps     210.8 ps       249.7 ps
clk     TT     172.7 ps     158.3 ps       187.1 ps
clk     FF     140.8 ps     128.8 ps       152.7 ps
pclk    SS     112.0 ps     103.0 ps       121.0 ps
pclk    TT     82.3 ps      74.4 ps        90.1 ps
pclk    FF     66.7 ps      60.4 ps        73.0 ps
======= ====== ============ ============== ==============

============================================ ======= ========= =========== =========== ============ ============
Ports                                        Clock   Budget    Input       Input       Output       Output
                                                               ``-max``    ``-min``    ``-max``     ``-min``
============================================ ======= ========= =========== =========== ============ ============
west, ``in0_`` and ``in1_``                  clk     355 ps    604.7 ps    128.8 ps    105.3 ps     -128.8 ps
east, ``out0_`` and ``out1_``                clk     400 ps    649.7 ps    128.8 ps    150.3 ps     -128.8 ps
north, ``gate_``                             clk     490 ps    739.7 ps    128.8 ps    240.3 ps     -128.8 ps
north, ``csr_``                              pclk    1,600 ps  1,721.0 ps  60.4 ps     1,479.0 ps   -60.4 ps
``scan_en``, chains 0 to 15, ``rst_n``       clk     444.5 ps  694.2 ps    128.8 ps    194.8 ps     -128.8 ps
chain 16, ``prst_n``                         pclk    2,000 ps  2,121.0 ps  60.4 ps     1,879.0 ps   -60.4 ps
every ``clk`` port in shift                  clk     5,000 ps  5,249.7 ps  128.8 ps    4,750.3 ps   -128.8 ps
every ``pclk`` port in shift                 pclk    5,000 ps  5,121.0 ps  60.4 ps     4,879.0 ps   -60.4 ps
============================================ ======= ========= =========== =========== ============ ============

At SS for ``-max`` and at FF for ``-min`` the view SDC gives the budgets of sign-off. At any other corner a value is off by the difference of the reference arrivals, and in every case the view SDC then judges the block's inputs that much too strictly and its outputs that much too loosely. You should therefore judge setup at SS and hold at FF, and allow for these differences at the other corners.

========= ====================== ======================
Timed at  ``-max`` values        ``-min`` values
          (clk, pclk)            (clk, pclk)
========= ====================== ======================
SS        exact                  82.0 ps, 42.6 ps
TT        62.6 ps, 30.9 ps       29.5 ps, 14.0 ps
FF        97.0 ps, 48.0 ps       exact
========= ====================== ======================

Sign-off extracts the wires itself, and its mean arrival of ``clk`` is 233.6 ps at SS and 143.1 ps at FF, about 3 ps later than on the views' SPEF.

Clock figures
-------------

The figures are taken at each register's clock pin, midway between its early and late arrival, with the macros and clock gates left out. The spread is the latest arrival less the earliest, over every register of the clock. The skew that sign-off's clocks check reports, between registers that launch and capture on one path, is 34.1 ps.

============================== ================================ ================================
Figure                         SS                               FF
============================== ================================ ================================
``clk``, 10,586 registers      216.9 to 263.3 ps, mean 230.3    132.5 to 168.2 ps, mean 140.8
``clk`` spread                 46.5 ps                          35.7 ps
``pclk``, 266 registers        109.1 to 125.4 ps, mean 112.0    63.5 to 74.3 ps, mean 66.7
``pclk`` spread                16.3 ps                          10.9 ps
============================== ================================ ================================

The registers next to the pins are clocked close to the mean. The table gives, for each group of ports, how far the earliest and latest of the registers on its paths are clocked from the mean arrival of their clock. You should balance the chip's registers on these paths to the block's reference arrival, or take the difference out of the budget.

=============================== ======= ========== ================== ==================
Ports                           Clock   Registers  SS                 FF
=============================== ======= ========== ================== ==================
west inputs                     clk     244        -5.9 to +11.5 ps   -5.6 to +8.9 ps
west outputs (ready)            clk     2          -3.4 to +3.5 ps    -3.0 to +2.8 ps
east inputs (ready)             clk     136        -6.0 to +12.4 ps   -4.1 to +8.1 ps
east outputs                    clk     47         -6.0 to +4.3 ps    -3.8 to +3.6 ps
gate inputs                     clk     16         +0.8 to +12.4 ps   +2.3 to +8.1 ps
gate outputs                    clk     27         -2.0 to +12.4 ps   -0.5 to +8.1 ps
register port inputs            pclk    44         -2.6 to +13.4 ps   -2.1 to +7.7 ps
register port outputs           pclk    33         -2.3 to +2.4 ps    -3.2 to +1.8 ps
``scan_in``, chains 0 to 15     clk     16         -10.5 to +8.9 ps   -5.9 to +6.8 ps
``scan_in[16]``                 pclk    1          -0.6 ps            +0.6 ps
``scan_out``, chains 0 to 15    clk     16         -10.6 to +6.2 ps   -6.0 to +6.9 ps
``scan_out[16]``                pclk    1          +2.3 ps            +1.8 ps
``rst_n``                       clk     2          -2.0 to -1.9 ps    +0.3 ps
``prst_n``                      pclk    2          -1.2 to -0.6 ps    -1.2 to -0.9 ps
=============================== ======= ========== ================== ==================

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

Keep-out
--------

The keep-out is the die's south-east corner from x = 239.49 um to the east edge and from the south edge to y = 38.88 um. It holds the chip's process and thermal monitor. The block has nothing in it on any layer: no cells, signal wires, supply straps or pins. You may place the monitor there and route its signals and supplies in it on any layer, entering across the south or east edge. The block's own database marks the area as an obstruction on every layer for its router. The abstract leaves that obstruction out, so it shows no shape in the keep-out. The nearest pins are ``out1_`` on the east edge, from 17.8 um above the keep-out, and the block's row store 2 of picture 1, 15 um to its west.

Supplies
--------

The block has one supply, VDD, and its ground, VSS. Its pins are the vertical M7 straps, 0.544 um wide, in VDD and VSS pairs every 8.64 um across the core. Over the keep-out the straps stop at its north edge. The block's drop analysis feeds each rail where an M8 pair every 50 um crosses its M7 straps, at every strap (96 points a rail), so your M8 straps must be at most 50 um apart and joined to every M7 strap that they cross. The block uses no layer above M7, so M8 and M9 over it are free for the chip's supply.

The block's limit for static drop is 3% of the supply, 21 mV at 0.7 V, from its M7 pins to the rails, and its drop at the workload is 1.63% on VDD and 1.53% on VSS (run 015, an estimate, since it rests on the SRAMs' typical views). The drop in the chip's grid down to those pins adds to it, so it must come out of the chip's own share.
