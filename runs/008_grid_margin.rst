Run 008: grid margin
====================

Run 007 passed the static drop at 2.84% of the 3% limit, with each rail fed where an M8 pair every 50 um would cross its M7 straps. The worst place was the coefficient store, and the rest of the core dropped 10 to 15 mV.

::

    u_coef.u_store.u_macro             VDD  M1  65.634  93.552   19.85 mV
    u_picture1.u_line.u_sram.u_macro   VDD  M1  78.079  25.512   16.60 mV

Cause
-----

The coefficient store draws 5.3 mW (its Liberty power and the stated 1.5 mW) over 8.36 x 33.6 um, ten times the logic's power per area, and only one M5 pair of the core's grid crossed it to reach its M4 supply bars. Across the rest of the core the drop followed the M7 straps: it was least on the feed rows and 6 mV higher halfway between them, so it came from current running up to 25 um along straps 17.28 um apart.

Fix
---

The M7 pairs now stand every 8.64 um, which halves the current that each strap carries from its feed and doubles the feed points to 96 a rail under the same model. The delay lines and the coefficient store have macro grids of their own, with M5 pairs every 2.16 um and 1.08 um over their M4 bars, joined to the core's M6 straps. Their halo is 1 um above and below, because at 2 um the core's straps stopped exactly at the rail beside each delay line (PDN-0257). M8 and M9 were not needed, so they stay free for the chip.

The layout was the synthesized netlist of run 007, taken through the flow with these grids and with the gap density of run 009. ``signoff run --only power,ir`` gave:

::

    PASS  ir           2 of 2 items passed, 534 s
            note: static, with ideal supplies: VDD at the 96 points of power.sources; VSS at the 96 points of power.sources
    figures: power_mw=94.337

=========================== ===================== =====================
Figure                      Run 007               Run 008
=========================== ===================== =====================
M7 pitch                    17.28 um              8.64 um
Feed points a rail          48                    96
VDD drop                    2.84% (19.85 mV)      1.48% (10.36 mV)
VSS drop                    2.84% (19.86 mV)      1.48% (10.36 mV)
Coefficient store           19.85 mV              9.20 mV
Delay line of picture 1     16.60 mV              10.16 mV
Worst place                 coefficient store     cells at (146.5, 6.8) um, between row stores 0 and 1 of picture 1
Power                       95.4 mW               94.3 mW
=========================== ===================== =====================

Not checked: the share of the M7 pitch and of the macro grids in the gain, which would need a third layout. The drop rests on the SRAMs' typical views and is an estimate.
