Run 004: region adjustment over the gap
=======================================

To leave more of M2, M4 and M6 to global routing in the gap between the row stores, a region
adjustment of 0.05 was set on those layers over the gap (x = 109.7 to 224.5 um, y = 86.2 to
100.7 um), with the layer adjustments of run 003 elsewhere.

::

    global route: gap between the row stores 109.7 86.2 224.5 100.7 um
    [INFO GRT-9010] 590 gcell edges exceed the adjusted capacity by 935 tracks; all have free tracks.
    Total          5915668        869229           14.69%            16 /  0 / 935

A region adjustment cuts capacity on top of the layer's own adjustment, so the gap lost another 5%
and the overflow rose tenfold. The region adjustment was removed.

======================== ============ ============
Figure                   Run 003      Run 004
======================== ============ ============
Overflow (tracks)        91           935
Router violations        0            0
Setup slack (extracted)  +17.3 ps     +34.0 ps
Hold slack (extracted)   +10.2 ps     +9.6 ps, +17.2 ps after the ECO
======================== ============ ============

The ECO stage repaired hold here for the first time on a routed layout: 365 buffers and 751 nets
routed again, with no router violation left.
