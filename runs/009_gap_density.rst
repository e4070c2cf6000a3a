Run 009: placement density in the gap
=====================================

Runs 003 and 006 cured the overflow in the gap between the row-store groups only with global route adjustments, M2 at 0.10 where the rest held 0.15. The gap held 3,953 cells after global placement, most of them loader, scan and window logic of picture 0 that belongs west of the delay lines, beside 169 of the row stores' own.

::

    u_picture0.u_rows.u_current     169
    u_picture1.u_loader.u_hold       41
    u_picture0.u_loader.entries[1]   35
    u_picture0.u_scan.queue[1]       34

Three placements were compared on the synthesized netlist of run 007, with the grid of run 008, the same clock tree settings and global routing at 0.15 on M2 and M3 and 0.10 above. Each was judged at global route. The first routes and the rounds that remove congestion show the pressure, the final overflow whether it was removed.

========================== ============== ========== ======== ================= ============================== ===============
Gap and channel mouths     Cells in gap   First      Rounds   Final overflow    Tightest area                  Setup, repaired
========================== ============== ========== ======== ================= ============================== ===============
free                       3,953          15,461     16       1 track           119%, row store 1 north        +28.8 ps
soft blockage              107            17,830     9        0                 122%, row store 0 south        +21.1 ps
30% density                1,268          16,875     2        0                 119%, row store 2 south east   +21.4 ps
========================== ============== ========== ======== ================= ============================== ===============

Both blockages emptied the gap and the channel mouths, and the router then needed no adjustment of its own there. With a quarter on M2 and M3 and 0.15 above, the soft blockage still left 25 tracks, all over row store 0 of picture 1 where the output bus crosses on M6, so the general adjustments stay. The 30% density settled in two rounds, leaves the row stores' own logic room in the gap, and is kept. It is a partial blockage during global placement only, because legalization refuses the taps that stand under it (DPL-9532), so it is removed before detailed placement.

The share of the die above 100% of what detailed routing can fill rose from 3.1% to 5.0%, since the logic that left the gap packs the channel in front of row store 0 more. Setup after repair at global route fell by 7 ps, and was still 21 ps.

On the new RTL of run 010, with the port buffers kept, the same settings ended global routing with 1 track over the adjusted capacity, where every edge still had free tracks, at row store 0's south pin edge just below the gap (x = 109.4 um, y = 83.2 um). The detailed router left no violation. Holding the gap to 30% from the delay lines' east edge instead of row store 0's west edge cleared the first routes but left 2 tracks after repair and cost 10 ps of setup, so it was not kept.

::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (109.4, 83.2) (111.7, 85.5) um: 122% of what detailed routing can fill; 4.8% of the die is above 100%.

Not checked: other densities and depths of the channel mouths, and a second draw of each placement. The remaining track of overflow is not cured.
