Run 003: congestion in the gap between the row stores
=====================================================

The flow was rebuilt from synthesis after the output queue changed. Global routing with a quarter
of M2 and M3 held back (0.25) and 0.15 on M4 to M7 ended with overflow, all of it in and around the
14.5 um gap between the north and south row stores.

::

    [INFO GRT-9038] Overflow of the first routes: 25441 tracks on 15514 gcell edges, 10562 edges short of tracks.
    [INFO GRT-9010] 85 gcell edges exceed the adjusted capacity by 91 tracks; all have free tracks.
    M2              742994         67325            9.06%             1 /  0 / 27
    M4              868620        143327           16.50%             2 /  0 / 41
    M6              968427        333270           34.41%             1 /  0 / 23
    [INFO GRT-9011] Tightest area (158.5, 107.2) (160.7, 109.4) um: 111% of what detailed routing can fill

The congestion report puts every overflowing edge at x = 155 to 185 um, y = 87 to 92 um and up the
west edge of row store 1, where the channel between row stores 0 and 1 opens into the gap. It is
horizontal congestion only. The gap holds the row stores' staging logic, and it is the one place
east of the delay lines where M2 and M4 can run east and west, since the macros block M1 to M4 and
only M6 runs horizontally over them. Every edge still had free tracks, and the detailed router
routed the layout with no violation.

Less capacity was then held back on the horizontal layers. Run 004 tried the opposite in the gap
alone, and run 006 settled M2.

======================== ================= =================
Figure                   Run 003           Run 005
======================== ================= =================
Adjustment M2, M3, M4-M7 0.25, 0.25, 0.15  0.15, 0.15, 0.10
Overflow (tracks)        91                0
Die area over 100%       3.2%              4.4%
Router violations        0                 0
Setup slack (extracted)  +17.3 ps          +68.6 ps
Hold slack (extracted)   +10.2 ps          +14.0 ps
======================== ================= =================

The clock tree of this run was built without the 30 ps skew bound, because the make include did
not yet pass it. The tree stage now reruns when the include changes.

Not done: the placement still fills the gap. A soft or partial placement blockage over the gap and
the channel mouths, set before global placement, would remove the cause rather than the symptom.
