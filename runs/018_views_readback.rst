Run 018: read-back of the release 1.1 views
===========================================

The release 1.1 builds (run 018) hold both speed grades, the 1,125 MHz design and the 1,250 MHz grade. The hand-off views of each were read back once, as the chip will read them, with ``runs/views_readback/run.sh`` on a copy of the grade's build folder. Both grades passed.

Read-back of the grade
----------------------

The read-back compared the view SDC with ``constraints/celle_alf_func.sdc``, named in ``block.tcl``. On the 1,250 MHz views it would have compared constraints written for 800 ps with the 889 ps ones, and every port slack would have differed by the change of period. ``block.tcl`` now takes the functional constraints from ``SDC_FUNC`` when it is set, as ``make GRADE=1250`` exports it, and keeps the 1,125 MHz constraints as the default. ``run.sh`` stops before any session when the header of the view SDC names other constraints than ``SDC_FUNC``. Run on the grade's views without ``SDC_FUNC``, it stopped as it should:

::

    read-back: FAIL .../views/celle_alf_func.sdc was not written from constraints/celle_alf_func.sdc

The two runs were:

.. code-block:: sh

   runs/views_readback/run.sh BUILD
   SDC_FUNC=constraints/celle_alf_1250_func.sdc runs/views_readback/run.sh BUILD/1250

Results
-------

Every session read its view SDC without a message and had a clean ``check_setup`` in func at SS, TT and FF and in shift at SS and FF. The abstract and each corner's timing view, under a top with one instance, matched the netlist in all 319 signal pins and 18 buses, the 7 runs of ``flow/pin_order.txt`` lay on their sides in order and at their pitch, and every pin related to its own clock. The GDS had the top cell ``celle_alf``, the abstract's outline of 278.154 x 186.840 um, 321 labels on the abstract's 321 pins and 64 M7 straps, in both grades.

::

    1,125 MHz
    read-back: slow max, view less source over 316 ports: -0.86 ps (gate_final0[12]) to +0.86 ps (scan_in[7])
    read-back: fast min, view less source over 314 ports: -1.25 ps (gate_parity) to +1.25 ps (scan_out[6])
    read-back: rst_n bound slack 339.42 ps in the view, 132.47 ps in the block, not compared
    read-back: slow corner passed
    read-back: passed

    1,250 MHz
    read-back: slow max, view less source over 316 ports: -0.93 ps (gate_final0[0]) to +0.93 ps (scan_in[8])
    read-back: fast min, view less source over 314 ports: -0.19 ps (in0_data[0]) to +0.19 ps (scan_out[8])
    read-back: rst_n bound slack 294.95 ps in the view, 82.30 ps in the block, not compared
    read-back: slow corner passed
    read-back: passed

The table sets the figures beside those of release 1.0 (run 015). A difference is the view's port slack less the block's, both under the view SDC, over the three corners.

=============================================== ================= ================= =================
Figure                                          1.0 (run 015)     1.1, 1,125 MHz    1.1, 1,250 MHz
=============================================== ================= ================= =================
Verdict                                         pass              pass              pass
View SDC less source, setup at SS               within 0.39 ps    within 0.86 ps    within 0.93 ps
View SDC less source, hold at FF                within 1.00 ps    within 1.25 ps    within 0.19 ps
View SDC less source, hold at SS                81.8 ps           80.4 ps           79.9 ps
View SDC less source, setup at FF               98.0 ps           96.8 ps           97.3 ps
Worst setup slack at SS, view SDC               +33.6 ps          +35.6 ps          +16.7 ps
Worst hold slack at FF, view SDC                +17.0 ps          +15.9 ps          +14.9 ps
Unconstrained endpoints in shift                8,344             8,356             8,356
View less block, every other port               within 1.6 ps     within 1.4 ps     within 1.8 ps
View less block, west inputs, setup             down to -10.3 ps  down to -12.8 ps  down to -12.4 ps
View less block, west inputs, hold              -17.9 to +4.6 ps  -17.1 to +11.8 ps -17.2 to +5.7 ps
View less block, ``out*_ready`` hold            down to -6.2 ps   down to -5.8 ps   down to -6.9 ps
``rst_n`` bound at SS, view and block           293.1, 86.1 ps    339.4, 132.5 ps   295.0, 82.3 ps
Timing view area (outline 51,970.3 um2)         27,365.7 um2      27,502.5 um2      27,547.2 um2
=============================================== ================= ================= =================

The largest view-against-block differences are those of release 1.0, at the west sample inputs and the east ``ready`` inputs, and are largest at SS. The integration notes list them for each grade. The unconstrained endpoints in shift are the registers behind clock gates whose test enable is held at 1, which OpenSTA leaves unclocked. Sign-off times them.

At SS the view SDC's hold checks are about 80 ps too strict, because every ``-min`` value takes the early arrival at FF, as the integration notes say. Under the view SDC the worst hold slack at SS is therefore -29.9 ps at 1,125 MHz and -28.2 ps at 1,250 MHz (-28.4 ps in release 1.0), on input ports, against +43.7 ps and +33.7 ps under the source constraints. These are not failures of the block. At FF, where hold binds, the view SDC gives +15.9 ps and +14.9 ps.

Port slacks at SS, under the view SDC, in the view and in the block:

================= ============ ==================== ====================
Port              Check        1,125 MHz            1,250 MHz
                               view, block (ps)     view, block (ps)
================= ============ ==================== ====================
``in0_data[0]``   setup        176.09, 188.88       121.15, 130.46
``in0_ready``     clock to     190.95, 191.24       189.46, 189.73
                  output
``out0_ready``    setup        85.13, 85.35         43.68, 43.86
``out0_data[0]``  clock to     235.54, 235.97       209.94, 210.40
                  output
``gate_req``      setup        116.26, 116.20       23.14, 22.97
``gate_grant``    clock to     175.68, 176.33       140.69, 141.21
                  output
``csr_wdata[0]``  setup        2,097.43, 2,096.73   2,081.78, 2,081.01
``csr_rdata[0]``  clock to     2,060.86, 2,061.77   2,058.80, 2,060.11
                  output
``scan_in[0]``    setup        196.19, 196.17       116.35, 116.15
``scan_out[0]``   clock to     262.69, 263.09       205.86, 206.51
                  output
================= ============ ==================== ====================

Not checked
-----------

The read-back does not cover the views' power and supply data, the abstract's obstructions, the SRAM layouts that the chip merges into the GDS, the paths between ``clk`` and ``pclk``, which the timing views leave out, or the shift-mode registers that OpenSTA leaves unclocked. The shift mode was read only under its view SDC, not against its source constraints. The reset bounds are listed, not compared, because the views can't hold them.
