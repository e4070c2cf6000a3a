Run 001: first synthesis and placement
======================================

The whole RTL was synthesized at the slow corner for the first time and taken through the floorplan, scan swap, global placement, scan stitching, repair and detailed placement. It decided the outline and showed that the pipeline meets the period at placement without RTL changes.

Size
----

Synthesis gave 36,079 cells and 10,957 registers, 5,850 um2 of cells beside 20,151 um2 of macros. That is below the planned 50,000 placed cells. Placement added 3,200 repair and scan-enable buffers, for 39,261 standard cells besides 6,482 taps and end caps. The design was neither padded nor cut.

The RTL has no one-lane variant, because one lane per picture gives 0.92 samples per cycle against the 1.42 needed (review finding R9), so two lanes are fixed. An estimate of the one-lane size comes from the lane synthesized alone (3,842 cells for the ALF unit and 201 for the SAO unit): two lanes fewer gives about 28,000 cells. This is an estimate, not a synthesis of a one-lane design.

============================ ================ ====================
Figure                       Two lanes        One lane (estimate)
============================ ================ ====================
Synthesized cells            36,079           about 28,000
Samples per cycle (bench)    1.752            0.92 (plan)
============================ ================ ====================

Outline
-------

The core height for 54% utilization is sqrt(26,001 / 0.54 / 1.46) = 181.6 um, where 1.46 is the 3:2 outline less the keep-out's (1/5)^2. It was raised to 182.0 um (two row stores of 84 um and a 14 um gap that gets taps) and snapped to 676 rows, giving a core of 273.834 x 182.52 um at 53.5% utilization.

Timing at placement
-------------------

Slow corner, 5% derates, 27 ps uncertainty, placement parasitics and ideal clocks:

::

    WNS +26.4 ps, TNS 0
    u_picture0.lanes[1].u_lane.u_alf.product_s6[40] -> group_s7[19]    +26.4 ps
    u_picture1.lanes[1].u_lane.u_alf.low_s5[4]      -> product_s6[18]  +29.7 ps

The worst paths are the ALF sum stages. Earlier trial runs on changing RTL ranged from -35.5 to +33.8 ps. The run that held was the one where synthesis derated cells by 10% late, so that it built the sum adders for the wire delay that placement adds. No RTL change was needed for the 5% target (-44 ps).

Not checked in this run: hold, the clock tree and the fan-out target.
