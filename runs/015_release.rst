Run 015: release 1.0
====================

The release commit is e9c9b62. A tag ``v1.0`` was set on it where the release was run, but the tag did not reach the repository, so the README's table of releases names the commit instead. In a fresh clone of it with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` built the netlist, the layout to GDS and the hand-off views, ran the whole sign-off and every own check. ``signoff run signoff/celle_alf.toml --release`` then ran on that build. Both passed. The recorded figures equal those of run 014, so ``runs/signoff.csv`` is unchanged, and the layout, the view SDCs and the clock figures equal those of the build from which the integration notes were written.

Whole sign-off with ``--record``
--------------------------------

::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS celle_alf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    fanout: PASS, worst 22 loads, limit 24
    slvt: PASS, SLVT share 8.8%, limit 28%
    four_state: PASS, 12 control outputs known at every edge after reset
    gate_latency: PASS, latency 11 cycles in RTL and netlist
    scan_chains: PASS, 17 chains hold all 10839 scan flops
    scan_shift: PASS, 256 bits through each of 17 chains
    6 passed, 0 failed            (each check on its bad input, which it must fail)

Release run
-----------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  grid         7 of 7 items passed, 45 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  bench        16 of 16 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  crossings    6 of 6 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  macros       15 of 15 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 133 s
    PASS  electrical   13 of 13 items passed, 135 s
    PASS  slack        39 of 39 items passed, 137 s
    PASS  corners      11 of 11 items passed, 138 s
    PASS  rtl          6 of 6 items passed, 151 s
    PASS  lvs          7 of 7 items passed, 193 s
    PASS  routing      5 of 5 items passed, 246 s
    PASS  clocks       16 of 16 items passed, 356 s
    PASS  constrained  19 of 19 items passed, 356 s
    PASS  exceptions   3 of 3 items passed, 356 s
    PASS  sdc          21 of 21 items passed, 356 s
    PASS  gatesim      24 of 24 items passed, 443 s
    PASS  power        4 of 4 items passed, 498 s
    PASS  drc          3 of 3 items passed, 543 s
            note: the deck ran on 107 of the die's 532 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 574 s
    PASS  ir           2 of 2 items passed, 670 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS celle_alf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Timing is that of run 014: setup slack at SS +39.9 ps (func) and +4,549 ps (shift), hold slack +34.1 ps at SS, +21.2 ps at TT and +16.2 ps at FF in both modes, TNS 0. The drc deck ran on 107 of the die's 532 windows in both runs, so the rest of the die was not checked by the deck.

Read-back of the hand-off views
-------------------------------

``runs/views_readback/run.sh build`` read the release build's views once, as the chip will, and passed. What was read and what it gave:

- The block's netlist with each corner's SPEF and cells, under the view SDCs (OpenSTA): no message while the SDCs were read, and a clean ``check_setup`` in func at SS, TT and FF and in shift at SS and FF. Against the mode's own constraints, the port slacks under the view SDC differ by at most 0.39 ps for setup at SS and 1.00 ps for hold at FF, where sign-off's budgets bind. For hold at SS they are 81.8 ps stricter on inputs and looser on outputs, and for setup at FF 98.0 ps, as the integration notes say.
- In shift mode 8,344 endpoints are unconstrained under the view SDC, exactly as under the source constraints. They are registers behind clock gates whose test enable is held at 1, which OpenSTA leaves unclocked. sign-off times them.
- The abstract and each corner's timing view under a top with one instance (OpenROAD): the 319 signal pins match the netlist in name and direction, the 18 buses run in the netlist's order, the 7 runs of ``flow/pin_order.txt`` lie on their sides in order and at their pitch, and the view has the two clocks with every other pin related to its own clock. Over 628 port checks per corner, the view's slack is within 1.6 ps of the block's own, except at the west sample inputs (up to 10.3 ps less setup slack and 17.9 ps less hold slack at SS) and ``out0_ready`` hold (6.2 ps less at SS).

  ================= ========= ============== ===============
  Port, SS          Check     View slack     Block slack
  ================= ========= ============== ===============
  ``in0_data[0]``   setup     163.6 ps       168.8 ps
  ``in0_ready``     clock to  291.7 ps       292.3 ps
                    output
  ``out0_ready``    setup     97.1 ps        98.2 ps
  ``out0_data[0]``  clock to  212.7 ps       212.9 ps
                    output
  ``gate_req``      setup     119.7 ps       119.7 ps
  ``gate_grant``    clock to  197.3 ps       197.5 ps
                    output
  ``csr_wdata[0]``  setup     2,056.8 ps     2,056.2 ps
  ``csr_rdata[0]``  clock to  2,053.8 ps     2,055.1 ps
                    output
  ``scan_in[0]``    setup     187.9 ps       187.8 ps
  ``scan_out[0]``   clock to  237.8 ps       238.3 ps
                    output
  ================= ========= ============== ===============

- The bounds on ``rst_n`` and ``prst_n`` are not in the timing views: at SS the ``rst_n`` bound has 293.1 ps of slack in the view against 86.1 ps in the block. The view's area is the cells' 27,365.7 um2, not the outline's 51,970.3 um2.
- The GDS (KLayout): top cell ``celle_alf``, outline 278.154 x 186.840 um as in the abstract, 321 pin labels on the abstract's 321 pins, and 64 M7 straps in both.

Not checked: the views' power and supply data, the abstract's obstructions, the SRAM layouts that the chip merges into the GDS, the paths between ``clk`` and ``pclk``, which the timing views leave out, and the shift-mode registers that OpenSTA leaves unclocked.

CI
--

``.ci/run`` was run in a fresh clone of 9b54266, which holds this record, with an empty HOME, and passed in 4 minutes 42 seconds.
