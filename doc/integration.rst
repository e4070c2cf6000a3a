Integration
===========

Celle-ALF is a flat block of 278.154 x 186.84 um with its pins on all four sides, a keep-out at its south-east corner that belongs to the chip, and one supply pair on its M7 straps. The decoder carries four instances. The pins and the register map are in :doc:`interface`, and the floorplan, pin order and constraints in :doc:`implementation`.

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
================================= =========================================================================

The SRAMs in the GDS are black boxes, so you must merge the macros' own layouts at the chip. Each timing view is written in a session that holds its corner alone, from the functional constraints without their input driving cells, so that an arc from a port carries no delay of a driver that the chip replaces with its own. The views leave out the crossing bounds between ``clk`` and ``pclk``, which the model can't carry, and they rest on the SRAMs' typical views, so their figures are estimates. The kit's extraction rules hold a single corner, so the three SPEF files hold the same parasitics. The constraints source the sign-off command's procedures for port budgets (``/opt/signoff/sdc.tcl``), so you need that file to read them.

Port budgets
------------

Each budget in the constraints table of :doc:`implementation` is the time outside the block, counted from the mean clock arrival at the block's registers. An input must reach its pin no later than the budget after that mean edge, and an output leaves its pin early enough to give you the budget before the next one. The minimum is 0 on every port, so data may change at the pin right at the mean edge. The registers next to the pins are clocked close to the mean, so you should balance the chip's registers on these paths to the block's mean insertion delay, or take the difference out of the budget. The insertion delay is still to be measured on the built clock trees.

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
