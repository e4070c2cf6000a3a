Run 006: overflow in the gap after the port changes
===================================================

After the register port and slot control changed, the rebuilt layout ended global routing with two
tracks of overflow at the adjustments of run 005 (0.15 on M2 and M3, 0.10 above), again at the
mouth of the channel between row stores 0 and 1.

::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
    [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (161.9, 126.5) (164.2, 128.8) um: 119% of what detailed routing can fill

The rounds that remove congestion swung between one and three tracks from the tenth round on, so
more rounds would not end it. Three settings were tried on the same clock tree database:

========================== ================== ==================
M2, M3, M4-M7              Overflow (tracks)  Setup after repair
========================== ================== ==================
0.15, 0.15, 0.10 (run 005) 2                  +22.1 ps
0.10, 0.15, 0.10           0                  +29.8 ps
0.10, 0.10, 0.10           1                  +22.1 ps
0.15, 0.15, 0.05           1                  +77.6 ps
========================== ================== ==================

M2 was set to 0.10, which holds back less on the layer that carries the staging logic's wires east.
M3 keeps 0.15 for pin access. The detailed router left no violation in any of these runs.

The ECO stage on the layout with two tracks of overflow raised hold from +9.8 ps to +16.4 ps with
450 buffers. On the layout of run 007 it found nothing to repair.

Not done: as in run 003, the cause is the logic in the gap, which only placement can move.
