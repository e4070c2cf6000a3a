Run 045: revision F, first builds
=================================

``make gds REV=F`` built revision F's copy into ``build/revf`` four times while its floorplan stages were written, from commit cab4dc1 to commit 32bf6a0. The plan (:doc:`../doc/revf`) was written during these builds and committed before the floorplan stages, and the builds below are scratch runs of those stages, apart from the last, which the later runs start from. Each build took about 4 minutes from synthesis to GDS on 8 threads.

Build 0: without ECO 2
----------------------

The first copy lacked ECO 2's two patches, because the Makefile's list of patches named revisions C, D and E for them and not F (fixed in 9ed9eaf, before any later build). It already had a gate for each half. Its global routes' tightest area was 105% at (51.3, 133.4) um, over picture 0's row store 1, and the ECO ended at +33.2 ps of setup and +9.6 ps of hold on the flow's extraction. The commit message of dcd02d5 quotes these figures without saying that the copy lacked ECO 2; no later figure rests on this build.

Build 1: ECO 2, channels open
-----------------------------

With ECO 2, placement filled the 2.9 um rows of each channel with 450 to 580 cells, the staging and read registers of the row stores among them, and global routing found its tightest area at the mouth of channel 2, over the pin edge of picture 0's row store 1:

::

    [INFO GRT-9011] Tightest area (66.1, 83.2) (68.4, 85.5) um: 112% of what detailed routing can fill; 0.1% of the die is above 100%.

``make congestion REV=F BOX="66.1 83.2 68.4 85.5"`` found 89 nets in the box, 84 of them the row store's own nets to registers at y = 75 to 85 um, on M5 (48) and M6 (39), which were full. The channel's rows held the registers that the buses reached, so the buses and those registers' own pins shared the channel's lower end.

Build 2: channels kept clear
----------------------------

Soft placement blockages over each channel below its top 10 um, removed after placement, moved the channels' logic into the band, and the tightest area fell to 102%, on picture 1's delay line pin edge. The gates of picture 1's row store 0, whose channel top the register port's registers took, were legalized 70 um down channel 4, and the halves' inputs lost their hold before repair:

::

    clock tree: u_picture1.u_rows.macros\[0\].u_sram.u_high_half/clk worst input hold before repair -2.5 ps
    clock tree: u_picture1.u_rows.macros\[0\].u_sram.u_low_half/clk worst input hold before repair -15.5 ps

Build 3: gates at the clock pins
--------------------------------

``flow/revf/global_place.tcl`` now places each half's gate in the top two rows of its channel, beside the clock pins, fixed and sized to ICGx8DC, before the soft blockages go in. The first attempt set the gates FIRM, and a low half's gate moved one row down onto the high half's; the order of ``setOrient`` and ``setLocation`` was the cause (setting the orientation after the place moves a flipped cell by a row), and the gates are now set LOCKED, with the orientation first.

=================================== =========== =========== =========== =========== ===========
Figure                              Revision E  Build 0     Build 1     Build 2     Build 3
=================================== =========== =========== =========== =========== ===========
tightest global-route area          105%        105%        112%        102%        95%
worst half input hold, tree (ps)    +26.3       +43.4       +42.5       -15.5       +37.9
ECO setup, flow's extraction (ps)   35          +33.2       +35.1       not run     +49.9
ECO hold, flow's extraction (ps)                +9.6        +11.0       not run     +7.8
=================================== =========== =========== =========== =========== ===========

Revision E's tree figure is its row stores' worst input hold before repair (picture 0's row store 2, run 040). Build 3 is the first whose sign-off was run (run 046).
