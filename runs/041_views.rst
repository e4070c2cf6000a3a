Run 041: hand-off views that agree with the block
=================================================

The hand-off views of release 1.7 were read back against the block's own timing, which is the block's netlist and SPEF under its source constraints as sign-off reads them, in both modes and at all three corners. Four faults were found: the shift constraints left the registers behind the clock gates unclocked in OpenSTA, the views read the reset bounds far looser than the block, the one view SDC of each mode read every corner but two with the wrong reference arrival, and the timing model read some long west input nets looser than the block at hold. Each was fixed in the views' scripts or in the shift constraints. No functional constraints changed, and no flow stage reads the shift constraints, so every released netlist and DEF is unchanged. After ``make views`` of all eleven configurations, ``sha256sum -c runs/release_1.7.sha256`` gave 22 of 22 OK.

Shift mode
----------

Under ``constraints/celle_alf_shift.sdc`` OpenSTA left 8,938 endpoints of revision E unconstrained, the registers behind the 256 clock gates:

::

    Warning: There are 8938 unconstrained endpoints.
    u_coef.u_store.u_read_gate.u_cell CLK GCLK constant SE=1
    u_coef.u_store.u_read_gate.u_cell CLK GCLK when: !ENA*!SE constant SE=1

``scan_en`` was held at 1, and it drives the test enable SE of every gate. The kit's ICG has three arcs from CLK to GCLK: one unconditional arc, which alone carries the rise, and two falling arcs with the conditions ``ENA + !ENA*SE`` and ``!ENA*!SE``. When a condition of an arc evaluates to 1 under case analysis, OpenSTA disables the unconditional arc between the same pins, so with SE at 1 only a falling arc was left and no rising edge passed the gate (``report_disabled_edges`` above). Sign-off times these registers because it reads a copy of the SEQ libraries in which the first falling arc has no condition, so no condition evaluates to 1 there. The chip reads the kit's own Liberty.

Three ways of writing the shift mode were timed on revision E's netlist and SPEF with the kit's Liberty, against the released constraints with sign-off's copy of the libraries:

============================================== ============= =========== ================ ================
Shift constraints                              Unconstrained Timed       Worst hold SS,   Worst setup SS
                                               endpoints     endpoints   FF (ps)          (ps)
============================================== ============= =========== ================ ================
released, sign-off's libraries                 0             24,143      +26.5, +10.0     +4,490.8
released, kit's libraries                      8,938         -           -                -
``scan_en`` free, scan flops' SE held at 1     0             24,399      +26.5, +10.0     +3,500.6
``scan_en`` free, nothing held                 0             35,319      -27.5, -22.9     +3,368.4
============================================== ============= =========== ================ ================

The shift constraints now leave ``scan_en`` free, with the half-period delays of the other core inputs, and hold each scan flop's SE pin at 1, so that every flop takes SI while the gates' test enables are not constant. Every hold slack equals sign-off's. The 256 new endpoints are the gates' SE pins, and the worst setup path runs from ``scan_en`` to the coefficient store's write gate. With nothing held, the spare flops' select pins, which ``scan_en`` reaches through few buffers, missed hold by up to 27.5 ps, and the functional D paths were timed at the shift clock as well.

Sign-off's ``sdc``, ``constrained``, ``exceptions`` and ``slack`` checks of revision E passed with the new constraints (``--only sdc,constrained,exceptions,slack``, 595 s): setup +42.1 ps and hold +9.8 ps as in release 1.7, 48,532 timed endpoints against 48,276 (the 256 gates) and 746 excepted endpoints against 724. The 22 new excepted endpoints are the test enables of the gates on ``pclk``, which ``scan_en`` (timed against ``clk``) reaches through the shift mode's crossing bound. Because the exceptions cover more, the ``record`` check will show the change. ``--early`` on revision E's stitched DEF passed the same four checks. Its ``lock`` check failed on ``signoff/celle_alf_1250_reve.limits.toml``, which the lock holds and this branch does not yet have.

The CI constraint check (``flow/ci_check.tcl``) failed on the new query, because it tried each word of a filter as a pattern. It now judges a query by filter or by objects as a whole, and passed in both modes on revision E's stitched layout. It was seen to fail on a copy of the shift constraints whose filter names ``SDFX*``:

::

    check: FAIL constraints: Error: shift_bad_filter.sdc, 22 check: get_cells -filter {ref_name =~ SDFX*} * matches nothing

The shift constraints are shared by all eleven released configurations, so every one of them needs a whole sign-off again in the release.

Resets
------

The source constraints bound ``rst_n`` and ``prst_n`` with ``set_max_delay -ignore_clock_latency`` to one period of their clock. The read-back of revision E gave 335.4 ps of slack at SS in the timing view and 78.9 ps in the block. The difference, 256.6 ps, is the capture insertion at the reset synchronizer less the setup uncertainty. The timing model folds the insertion from ``clk`` to the synchronizer into the check arc of ``rst_n`` (its setup table starts at -204.9 ps), and ``-ignore_clock_latency`` takes latency out only where the analysis sees a clock network.

Each view SDC now states the bound with latency counted. Its value is the period less the synchronizer's early capture insertion at the corner, plus the setup uncertainty, which a bound that counts latency subtracts. ``flow/clock_arrival.tcl`` measures the insertion of every port bound that ignores latency, and ``flow/view_sdc.tcl`` writes the value, at SS in revision E 889 - 260.7 + 27 = 655.3 ps for ``rst_n`` and 4,000 - 90.3 + 120 = 4,029.7 ps for ``prst_n``. A first try without the uncertainty read the bounds 27 and 120 ps stricter than the block, exactly the uncertainties.

=============== ========== =============== =============== ================
Revision E, SS  Block      View SDC,       Timing view,    Timing view,
                           netlist         release 1.7     run 041
=============== ========== =============== =============== ================
``rst_n``       78.95 ps   78.82 ps        335.44 ps       within 0.5 ps
``prst_n``      1,888.4 ps 1,888.4 ps      1,968.7 ps      within 0.5 ps
=============== ========== =============== =============== ================

Corners
-------

Each mode had one view SDC, with every ``-max`` delay from the late arrival at SS and every ``-min`` delay from the early arrival at FF. At the other corners a delay was off by the difference of the reference arrivals, about 80 ps for hold at SS and 97 ps for setup at FF (run 018), which judged inputs that much too strictly and outputs that much too loosely. Revision E's worst shift hold at SS was -46.0 ps under the view SDC against +26.5 ps in the block. ``make views`` now writes ``celle_alf_MODE_CORNER.sdc`` for both modes and the three corners, each from that corner's own arrivals, which its header lists. A chip reads the file of each corner in that corner's session, so one file a corner is the form that gives sign-off's budget everywhere.

Timing model
------------

With the per-corner SDCs, the timing views still read some ports looser than the block. The largest are west inputs whose nets run far from the pin, at hold: 7.2 ps at TT on revision E's ``in1_sao_offset[10]`` (19.7 fF of pin capacitance) and 12.8 ps at SS on ``in0_sao_mode[0]`` in ECO 1 of the 1,125 MHz grade. The looser inputs are those with the most capacitance, and the model's hold check at such a pin is lower than the block's by more than its faster driver delay gives back. The register port outputs of ECO 1 of the 1,250 MHz grade read up to 2.4 ps looser at hold at TT.

``make views`` now times every port in the block as sign-off does and in the raw view under the corner's view SDC (``flow/view_margin.tcl``), and moves every check that the raw view reads looser by the excess (``flow/view_margin.py``): an input's setup or hold table up, an output's late clock-to-output arc up or its early one down. The checks that the model reads more strictly keep their figure. Both sides are timed in OpenSTA. A first version timed the block in the layout tool, whose port delays on the same netlist, SPEF and constraints differed from OpenSTA's by up to 29 ps (``scan_out[9]``, 177.3 ps of setup slack against 206.4 ps), and so moved checks that needed no move. The views are also written with ``scan_en`` free, so that they hold its checks for the shift mode.

Read-back
---------

``runs/views_readback`` now reads the views of both modes at all three corners. The block's netlist is timed under each view SDC and under its source constraints as sign-off reads them, and every port's setup and hold slack, the reset bounds and the worst crossing in each direction are compared. The timing view of each corner is timed in a top under each view SDC, and every port's setup and hold slack is compared with the block's own. A view that reads a check more than 2.0 ps looser than the block fails, as do a check timed in the block alone, an unconstrained endpoint in either mode and any message while an SDC is read. Stricter differences are listed.

Release 1.7's views were made again from each final layout with release 1.7's scripts and shift constraints in a scratch folder, and read by the new read-back against the same block figures (``SOURCE_READBACK``). Every configuration was read with ``runs/views_readback/run.sh``, the revisions C, D and E with ``PIN_ORDER=flow/revc/pin_order.txt PIN_CENTRE=39.792`` and the 1,250 MHz grade with its ``SDC_FUNC``. The figures are the view's slack less the block's, least and most over both modes, three corners and every port, without the crossings, and the timing view's figures leave out ``scan_en`` (below). The last column counts the unconstrained endpoints in shift under the view SDC, with the ports that the view SDC then left untimed in brackets. The first four columns after the configuration are those of release 1.7's views, the last four those of this run's, and ECO 2 is that of revision B.

====================== ======= ================ ================ ============= ======= ============== ============== =============
Configuration          Verdict View SDC (ps)    Timing view      Shift         Verdict View SDC (ps)  Timing view    Shift
                                                (ps)             unconstr.                            (ps)           unconstr.
====================== ======= ================ ================ ============= ======= ============== ============== =============
revision E             fail    -114.3, +114.3   -123.3, +256.5   8,938 (121)   pass    -0.9, +0.9     -24.1, +0.0    0
1,125 MHz              fail    -96.8, +96.8     -105.6, +207.8   8,356 (124)   pass    -1.3, +1.3     -16.3, +0.1    0
1,250 MHz              fail    -97.3, +97.3     -106.2, +213.6   8,356 (127)   pass    -1.3, +1.3     -16.3, +0.1    0
ECO 1                  fail    -95.5, +95.4     -104.3, +207.9   8,360 (124)   pass    -0.9, +0.8     -16.3, +0.1    0
ECO 1, 1,250 MHz       fail    -96.3, +96.3     -105.2, +212.8   8,360 (127)   pass    -1.7, +1.6     -17.1, +0.1    0
revision B             fail    -98.3, +98.3     -106.3, +211.7   8,360 (123)   pass    -1.3, +1.3     -18.6, +0.1    0
revision B, 1,250 MHz  fail    -100.1, +100.1   -109.2, +217.4   8,360 (123)   pass    -1.5, +1.5     -21.6, +0.1    0
ECO 2                  fail    -98.8, +98.8     -106.8, +213.3   8,360 (123)   pass    -0.9, +1.0     -17.1, +0.1    0
ECO 2, 1,250 MHz       fail    -99.8, +99.8     -109.0, +217.4   8,360 (123)   pass    -1.1, +1.1     -21.5, +0.1    0
revision C             fail    -88.3, +88.3     -95.6, +193.1    8,362 (116)   pass    -1.0, +1.0     -13.5, +0.0    0
revision D             fail    -90.2, +90.2     -98.9, +199.3    8,938 (121)   pass    -1.1, +1.1     -15.2, +0.1    0
====================== ======= ================ ================ ============= ======= ============== ============== =============

Every new view SDC is within 1.7 ps of the source constraints on every port check and crossing, at every corner and in both modes. Every timing view is within 0.1 ps of the block or stricter. Release 1.7's views failed in every configuration: the ``rst_n`` bound read 193 to 257 ps looser in the timing view at SS and the ``prst_n`` bound 76 to 99 ps looser, a corner's port delays were off by 88 to 114 ps, and the shift view SDC left 8,356 to 8,938 endpoints unconstrained and about 120 ports untimed.

The stricter differences of the new timing views are the model's own reading of the west sample inputs (down to -24.2 ps at hold), of the east ``ready`` inputs at hold (down to -12.4 ps), and of ``scan_en`` in shift (down to -604.1 ps), whose timing view checks every scan flop's select that the block holds at 1. The integration notes list them.

Revision E's crossings under its view SDC equal those under the source constraints at every corner: 730.15 ps from ``clk`` to ``pclk`` and 666.61 ps from ``pclk`` to ``clk`` at SS. Sign-off's own report of the same layout, with its own extraction, lists the worst crossings from ``pclk`` to ``clk`` at 673.5, 750.6 and 790.6 ps at SS, TT and FF, against 666.6, 746.7 and 787.3 ps on the views' SPEF. Its path delay group lists only its five worst paths, the resets and that direction, so the crossings from ``clk`` to ``pclk`` were compared with the source constraints read as sign-off reads them.

Bad view
--------

A copy of revision E's views with the ``rst_n`` bound of ``celle_alf_func_slow.sdc`` loosened by 100 ps (``runs/views_readback/README.rst`` says how to make it) failed as it should:

::

    read-back: FAIL func slow max rst_n reads +99.87 ps looser in the view
    read-back: FAIL 1 view SDC checks
    read-back: FAIL rst_n max reads +99.50 ps looser in the view (178.45 ps, block 78.95 ps)
    read-back: FAILED

The other five sessions of the timing views passed, and the bad input is kept reproducible by the commands in the read-back's README.

Not run
-------

The whole sign-off of the eleven configurations with the new shift constraints was not run. Only revision E's ``sdc``, ``constrained``, ``exceptions`` and ``slack`` checks and its early run were. Release 1.7's views were remade from the final layouts by release 1.7's scripts rather than taken from the release, which kept no views but revision E's. The read-back does not cover the views' power and supply data, the abstract's obstructions or the SRAM layouts that the chip merges into the GDS.

The whole sign-off of the eleven configurations under the new shift constraints ran in the release run of 1.8 (run 044), and each passed.
