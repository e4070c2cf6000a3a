Run 013: wires over the row stores
==================================

Run 011's global route named its tightest area at (158.5, 114.0) to (160.7, 116.3) um, at 119% of what the detailed router can fill. The area lies 0.5 um inside the west edge of picture 0's row store 1, where the macro's pins are. ``make congestion`` lists the nets whose global routes pass through it. On the layout of run 011, rebuilt from commit 3dd8b0d with the same design and the same tightest area:

::

    box [158.5, 114.0, 160.7, 116.3] um: 41 nets with a guide in it
      M5: 1 nets
      M6: 34 nets
      M7: 10 nets
     nets  from                         to                                   layers     sinks x, y (um)
       29  u_picture0.u_rows            top                                  M6         227-229, 99-116
        5  u_picture0.u_rows            top                                  M7         227-229, 102-114

38 of the 41 nets are read data of the row store macros, 22 from row store 1 and 16 from row store 0. Each goes to a three-input read multiplexer (AO332) and the read record ``u_rows.u_current`` in the east strip, at x = 227 to 238 um. Row store 2's pins face the east strip, so the placer puts the multiplexers and the record there, and the read buses of row stores 0 and 1 cross row stores 1 and 2 on M6. Row store 1's own bus climbs from its M4 pins to M6 at its pin edge, under row store 0's bus, which makes the peak. A slice across row store 1 at x = 170 um holds 795 nets on M6: 383 read-data nets to the east strip, 184 nets that end at the row stores' pins and registers, and the rest of the picture's traffic.

Try
---

If the read record, the staging registers and the read multiplexers sat in the channel between row stores 0 and 1, each bus would cross at most two macros and the peak on row store 1 would halve. The try put a placement region (inclusive, so other cells may share it) over that channel in each half, on the RTL of run 012:

- A: the 480 data registers of each picture's row store (``u_current`` and ``stage_groups``) and their clock gates, 502 cells a picture;
- B: as A, with the cells that drive the registers' D pins, the read multiplexers, 762 cells a picture.

=================================== ============== ============== ==============
Figure                              Run 012        Try A          Try B
=================================== ============== ============== ==============
Tightest area                       121%           123%           124%
Share of the die above 100%         5.9%           17.8%          8.0%
Overflow before repair              0              23             1
Global-route wire length            587,384 um     754,015 um     669,266 um
Setup slack after repair (layout)   +27.5 ps       +39.8 ps       +17.2 ps
Router violations, first pass       3,787          4,621          3,977
Routed wire length                  494,178 um     653,893 um     578,197 um
Setup slack after ECO (layout)      +33.2 ps       +29.3 ps       +21.1 ps
=================================== ============== ============== ==============

Slack in this table is the layout tool's own, not sign-off's. Both tries are worse. The channel between row stores 0 and 1 is also the path of the picture's scan, loader and window logic from the west to the east strip, about 2,300 cells. With the region in it, that logic moved out and its wires grew, and row store 2's buses crossed row stores 2 and 1 westwards instead. In try A the multiplexers stayed east, so the read data crossed twice. The tightest area moved to row store 0's pin edge in try B. Neither was kept, and the placement is as in run 012.

In run 012 itself the tightest area is at (109.4, 80.9) um, at 121%, on the pin edge of picture 1's row store 0: 21 of its 46 nets are that macro's read data, bound for read multiplexers in the next channel at x = 150 to 155 um. Both peaks come from the same cause, read buses that rise from a row store's pins to cross a macro. Only a floorplan with all three row stores' pins on one channel would remove it, which this closure did not try. An ECO at these pin edges has to route over the macro on M6 and M7.
