Run 002: clock trees and first route
====================================

The clock tree, global route, detailed route and ECO stages were run for the first time on the placed
database of run 001, and sign-off's slack, electrical and clocks checks were run on the routed DEF.

Clock trees
-----------

The SRAM clock pins were taken off ``clk`` and ``pclk`` before the tree was built and each was put on
the nearest leaf net of its own tree afterwards. The tree builder's skew was bounded to 30 ps.

::

    [INFO CTS-0901]  Latency 267.1 - 287.6 ps, skew 20.5 ps, largest slew at a register 45.1 ps
    [INFO CTS-0901]  Latency 163.9 - 170.4 ps, skew 6.5 ps, largest slew at a register 31.4 ps
    clock tree: u_picture1.u_line.u_sram.u_macro/clk on clknet_leaf_48_clk, 42.0 um from its driver

The tree left 5 setup misses (-12.7 ps, most on ``u_core_reset``) and 4,680 hold misses, mostly
scan paths from one flop's QN to the next SI and the SRAM write data (-50.0 ps at
``u_picture1.u_line.u_sram.u_macro/wd_in[157]``). Repair added 4,780 hold buffers (1.1% of cell
area) and resized 6,854 cells.

Fill
----

The first detailed route filled the rows afterwards with the two plain fillers, which took 632,600
instances. The rows are now filled with decap cells first and the plain fillers in the rest, before
routing, so that the router sees the decaps' M1. That took 93,280 instances, and the route stayed
clean.

Results
-------

========================== ============================= ============================
Figure                     Flow estimate                 Sign-off (routed DEF)
========================== ============================= ============================
Setup slack, SS            +28.3 ps after the tree,      +34.4 ps
                           +29.7 ps extracted
Hold slack                 +18.4 ps after the tree,      +10.0 ps at FF, +21.4 ps at SS
                           +7.5 ps extracted
Clock skew                 20.5 ps (tree)                32.5 ps
Insertion delay, SS        267 to 288 ps                 245 ps mean
Port register skew                                       16.2 ps, limit 44.45 ps
Global route overflow      0 (6 tracks after 1 round)
Router violations          0
Cell area                                                7,504.9 um2
========================== ============================= ============================

Slack, electrical and clocks passed. The ECO stage then raised hold on the extracted wires from
+7.5 ps to +17.4 ps with 402 buffers. That layout was not signed off, because the RTL changed before
the next run.
