Run 029: revision C, north pins and the smallest outline
========================================================

Two changes followed run 028 and the review of the plan (``doc/design_review.rst``, C1 to C5). The north pin runs were centred on the channels that hold their registers (C4), and the outline was made as small as the row of row stores allows, since the largest outline had closed. Each build was made with ``make gds REV=C`` and timed with ``signoff run signoff/celle_alf_revc.toml --only slack,electrical,clocks,ir``, and the kept one with ``make signoff REV=C``. The kept build has the files of commit 97ecff7.

Floorplans
----------

================================ ===================== ===================== =====================
Figure                           602 rows, released    602 rows, north runs  598 rows, north runs
                                 north anchors         on their channels     on their channels
                                 (run 028)                                   (kept)
================================ ===================== ===================== =====================
Die                              248.13 x 166.86 um,   the same              246.564 x 165.78 um,
                                 41,403.0 um2                                40,875.4 um2
Row store channels               14.742 um             14.742 um             14.202 um
Picture 1's window logic         38.0 um               38.0 um               37.45 um
Tightest global-route area       116%                  111%                  97%
Wire length at global route      484,301 um            472,151 um            474,017 um
Setup at SS, flow extraction     +15.4 ps              +29.9 ps              +16.0 ps
Setup at SS, sign-off            +21.4 ps              +35.9 ps              +20.3 ps
Hold at FF, sign-off             +15.7 ps              +17.2 ps              +16.7 ps
Static drop, VDD, sign-off       1.95%                 1.96%                 1.99%
Port register skew, clk, SS      17.3 ps               19.6 ps               20.4 ps
Clock slew at TT                 48.6 ps               40.9 ps               49.0 ps
================================ ===================== ===================== =====================

Every build routed with no overflow at the end of global routing and with 0 violations in detailed routing. The north runs on their channels put the register port's input registers within 20 um of their pins and shortened the wires, and the tightest area fell from 116% to 111%.

The 598-row outline is the smallest 3:2 outline in which six row stores and three channels of at least 14 um fit side by side (596 rows leave 13.96 um). It passes every target, so it is kept, although the 602-row outline with the same pins gave 15.6 ps more setup margin at SS. Setup differs between the builds by the placement of the lanes more than by the outline: the worst path is a lane's ``select_s4`` register in every build, in picture 0's lanes at 602 rows and in picture 1's at 598.

Sign-off of the kept outline
----------------------------

``make signoff REV=C`` passed every check but record, which has no rows for the level yet: 28 passed, and frozen, antenna, rebuilt, levels and faults not applicable. The own checks passed in the patched copy: fan-out (worst 23 loads), SLVT (7.9%), four-state, gate-level latency (11 cycles in RTL and netlist), scan shift through 17 chains and the bad inputs (9 of 9). The spare check passed, and the compact outline's targets passed on the final layout:

::

    figures: bench_samples_per_cycle=1.752 bench_latency_cycles=11 synth_cells=36132 die_area_um2=40875
    core_area_um2=39113 cell_area_um2=7498.7 wire_length_um=3.8519e+05 power_mw=93.968 period_ns=0.889
    setup_slack_ns=0.020337 hold_slack_ns=0.016693 latency_spread_cycles=0
    SIGNOFF FAIL celle_alf_revc (not signed off): 28 passed; failed: record

    ok    utilization 73.2% is at most 75%
    ok    picture 0 band: 3451 um2 of cells in 7671 um2, density 45.0%, at most 60%
    ok    picture 1 band: 2741 um2 of cells in 6351 um2, density 43.2%, at most 60%
    ok    channel 1: 393 um2 of cells in 1193 um2, density 32.9%, at most 60%
    ok    channel 2: 460 um2 of cells in 1193 um2, density 38.6%, at most 60%
    ok    channel 3: 454 um2 of cells in 1193 um2, density 38.0%, at most 60%

The worst drop is 13.9 mV at ``clkbuf_leaf_269_clk`` (140.0, 7.8) um on VDD, south of the coefficient store, as the review expected, and within the limit. ``make equivalence REV=C`` proved the final netlist equal to the patched RTL (EQUIVALENT, exit 0, in 10 s). The spare stage placed 43 groups with 870 cells (96.62 um2, 1.29% of the cell area), among them the two gate groups at (202.3, 120.2) and (202.3, 121.2) um, beside the gate at the top of channel 3.

Views
-----

``make views REV=C`` wrote the hand-off views, and ``PIN_ORDER=flow/revc/pin_order.txt PIN_CENTRE=39.792 runs/views_readback/run.sh build/revc`` read them back and passed. The 7 runs of revision C's pin order lay on their sides in order and at their pitch, with the west runs' first pins half a pitch from the band's centre (39.792 um), and the GDS held 321 labels and the abstract's 56 M7 straps.

::

    read-back: slow max, view less source over 316 ports: -1.02 ps (out1_data[10]) to +1.02 ps (in0_sao_offset[8])
    read-back: fast min, view less source over 314 ports: -0.11 ps (gate_final0[10]) to +0.11 ps (in0_sao_offset[2])
    read-back: the timing view's area is 27320.1 um2, the outline's 40875.4 um2
    read-back: passed

As in the released read-back (run 018), the view SDC's hold checks at SS are about 80 ps too strict (worst -20.1 ps under the view SDC at SS, +39.7 ps under the source constraints), because every ``-min`` value takes the early arrival at FF.

What was not run
----------------

The 596-row outline was not built, because its channels are under the 14 um that the plan sets. No other macro arrangement was built: the stacked pictures of the released outline do not fit the band (run 028).
