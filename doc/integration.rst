Integration
===========

Celle-ALF is a flat block of 278.154 x 186.84 um with its pins on all four sides, a keep-out at its south-east corner that belongs to the chip, and one supply pair on its M7 straps. The decoder carries four instances. The pins and the register map are in :doc:`interface`, and the floorplan and constraints in :doc:`implementation`.

The clock and port figures below come from ``make views`` on the layout of commit 1add0b6. They rest on the SRAMs' typical views, so they are estimates.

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
``clock_figures.txt``             insertion delay, skew and port register arrivals at SS and FF
================================= =========================================================================

The SRAMs in the GDS are black boxes, so you must merge the macros' own layouts at the chip. Each timing view is written in a session that holds its corner alone, from the functional constraints without their input driving cells, so that an arc from a port carries no delay of a driver that the chip replaces with its own.

The two SDC files are written by ``flow/view_sdc.tcl`` from the mode constraints in ``constraints/``. They give every port delay as a number and need no other file. Clocks, uncertainty, case analysis, drivers, loads, derates and exceptions are those of the mode constraints. Read them with propagated clocks when you time the block's netlist with its SPEF.

Limits of the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAMs have typical views only, so every figure through them is an estimate.
- The kit's extraction rules hold a single corner, so the three SPEF files hold the same parasitics.
- The views leave out the crossing bounds between ``clk`` and ``pclk``, and the bounds on ``rst_n`` and ``prst_n``, which ignore clock latency. A view reads the ``rst_n`` bound 227 ps looser than the block does at SS (342.7 ps of slack against 115.6 ps), so you should time the reset paths on the block's netlist with the view SDC.
- The delay arcs of a timing view are nominal, and its setup and hold tables already hold the block's derates. Apply the chip's cell derates to the block's arcs as to any other cell. Read so, with the view SDC, every port's setup and hold slack came within 1.5 ps of the block's own, except at the west sample inputs (up to 15.6 ps less slack in the view, and 5.2 ps more on one hold check) and ``out1_ready`` (5.2 ps less hold slack), all at SS.
- The area of a timing view is the area of the block's cells (27,517.3 um2), not of its outline (51,970.3 um2). Take the outline from the abstract.
- The abstract marks ``clk`` and ``pclk`` as signal pins. The timing views mark them as clocks.

Port budgets
------------

Each budget in the constraints table of :doc:`implementation` is the time outside the block, counted from the mean clock arrival at the block's registers. An input must reach its pin no later than the budget after that mean edge, and an output leaves its pin early enough to give you the budget before the next one. The minimum is 0 on every port, so data may change at the pin right at the mean edge.

The view SDCs turn each budget into a port delay against the clock at its port. An input delay is the budget plus the mean arrival, and an output delay is the budget less it. The mean arrival differs by corner, while a mode has one SDC, so every ``-max`` value takes the arrival at SS, where setup binds, and every ``-min`` value the arrival at FF, where hold binds. The arrivals are the same in both modes.

======= ============== ============== ==============
Clock   Mean arrival   Mean arrival   Mean arrival
        at SS          at TT          at FF
======= ============== ============== ==============
clk     249.7 ps       190.2 ps       157.1 ps
pclk    109.1 ps       79.8 ps        64.5 ps
======= ============== ============== ==============

============================================ ======= ========= =========== =========== ============ ============
Ports                                        Clock   Budget    Input       Input       Output       Output
                                                               ``-max``    ``-min``    ``-max``     ``-min``
============================================ ======= ========= =========== =========== ============ ============
west, ``in0_`` and ``in1_``                  clk     355 ps    604.7 ps    157.1 ps    105.3 ps     -157.1 ps
east, ``out0_`` and ``out1_``                clk     400 ps    649.7 ps    157.1 ps    150.3 ps     -157.1 ps
north, ``gate_``                             clk     490 ps    739.7 ps    157.1 ps    240.3 ps     -157.1 ps
north, ``csr_``                              pclk    1,600 ps  1,709.1 ps  64.5 ps     1,490.9 ps   -64.5 ps
``scan_en``, chains 0 to 15, ``rst_n``       clk     444.5 ps  694.2 ps    157.1 ps    194.8 ps     -157.1 ps
chain 16, ``prst_n``                         pclk    2,000 ps  2,109.1 ps  64.5 ps     1,890.9 ps   -64.5 ps
every ``clk`` port in shift                  clk     5,000 ps  5,249.7 ps  157.1 ps    4,750.3 ps   -157.1 ps
every ``pclk`` port in shift                 pclk    5,000 ps  5,109.1 ps  64.5 ps     4,890.9 ps   -64.5 ps
============================================ ======= ========= =========== =========== ============ ============

At any other corner a value is off by the difference of the two arrivals, and in every case the view SDC then judges the block's inputs that much too strictly and its outputs that much too loosely. You should therefore judge setup at SS and hold at FF, and allow for these differences at the other corners.

========= ====================== ======================
Timed at  ``-max`` values        ``-min`` values
          (clk, pclk)            (clk, pclk)
========= ====================== ======================
SS        exact                  92.6 ps, 44.6 ps
TT        59.4 ps, 29.3 ps       33.1 ps, 15.3 ps
FF        92.6 ps, 44.6 ps       exact
========= ====================== ======================

The block's own sign-off counts each budget from the one register whose arrival is nearest the mean, with that register's late arrival for setup and its early arrival for hold. At SS its setup reference was 20.1 ps (clk) and 9.5 ps (pclk) later than the mean in the view SDC, and at FF its hold reference 12.6 ps and 4.7 ps earlier. Sign-off therefore judged the block's inputs that much more strictly, and its outputs that much more loosely, than the view SDC does.

Clock figures
-------------

The figures are taken at each register's clock pin, midway between its early and late arrival, with the macros and clock gates left out. ``build/views/clock_figures.txt`` holds them for your build.

============================== ================================ ================================
Figure                         SS                               FF
============================== ================================ ================================
``clk``, 10,792 registers      237.2 to 278.0 ps, mean 249.7    144.7 to 178.9 ps, mean 157.1
``clk`` skew                   40.7 ps                          34.2 ps
``pclk``, 266 registers        104.8 to 121.7 ps, mean 109.1    61.7 to 70.7 ps, mean 64.5
``pclk`` skew                  16.9 ps                          9.0 ps
============================== ================================ ================================

The registers next to the pins are clocked close to the mean. The table gives, for each group of ports, how far the earliest and latest of the registers on its paths are clocked from the mean arrival of their clock. You should balance the chip's registers on these paths to the block's mean arrival, or take the difference out of the budget.

=============================== ======= ========== ================== ==================
Ports                           Clock   Registers  SS                 FF
=============================== ======= ========== ================== ==================
west inputs                     clk     244        -6.1 to +19.9 ps   -6.3 to +13.1 ps
west outputs (ready)            clk     2          -0.9 to +3.5 ps    -1.5 to -1.0 ps
east inputs (ready)             clk     136        -8.1 to +4.2 ps    -6.7 to +4.2 ps
east outputs                    clk     47         -4.8 to +1.0 ps    -5.7 to +1.7 ps
gate inputs                     clk     16         +4.1 to +14.6 ps   +4.2 to +8.5 ps
gate outputs                    clk     27         -4.9 to +4.2 ps    -5.9 to +4.2 ps
register port inputs            pclk    44         -4.2 to +12.6 ps   -2.5 to +6.2 ps
register port outputs           pclk    33         -4.2 to +4.2 ps    -2.7 to +4.2 ps
``scan_in``, chains 0 to 15     clk     16         -5.4 to +9.8 ps    -5.7 to +9.1 ps
``scan_in[16]``                 pclk    1          -3.4 ps            -2.2 ps
``scan_out``, chains 0 to 15    clk     16         -11.2 to +9.4 ps   -5.2 to +6.7 ps
``scan_out[16]``                pclk    1          +4.1 ps            +4.1 ps
``rst_n``                       clk     2          +1.0 to +1.2 ps    -1.8 to -1.6 ps
``prst_n``                      pclk    2          -4.1 ps            -2.7 ps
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

The block's limit for static drop is 3% of the supply, 21 mV at 0.7 V, from its M7 pins to the rails, and its drop at the workload is 1.66% (run 011, an estimate, since it rests on the SRAMs' typical views). The drop in the chip's grid down to those pins adds to it, so it must come out of the chip's own share.
