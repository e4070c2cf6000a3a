Read-back of the hand-off views
===============================

These scripts read the hand-off views of one layout the way the chip will, and hold them to the block's own timing, which is the block's netlist and parasitics under its source constraints as sign-off reads them. They are a read-back of finished views, not a check of the flow, so neither ``make`` nor CI runs them. Run them from the repository's root once ``make views`` has finished for the configuration:

.. code-block:: sh

   runs/views_readback/run.sh build
   SDC_FUNC=constraints/celle_alf_1250_func.sdc runs/views_readback/run.sh build/1250
   PIN_ORDER=flow/revc/pin_order.txt PIN_CENTRE=39.792 runs/views_readback/run.sh build/reve

``SDC_FUNC`` names the grade's functional constraints, as ``make GRADE=1250`` does, and ``SDC_SHIFT`` the shift constraints (``constraints/celle_alf_shift.sdc`` by default). Revisions C, D, E and F have their own pin order, whose west runs start from the centre of the band below the row stores, so give ``PIN_ORDER`` and ``PIN_CENTRE`` (um) for them. For revision F give its constraints (``constraints/celle_alf_revf_*.sdc``) and its macros in ``SRAM_MACROS`` (``fakeram_256x128 fakeram7_64x256 fakeregfile_128x64``). Revision G has two pins more, so give it also its own top, ``TOP_VERILOG=runs/views_readback/top_revg.v``, its pin order ``flow/revg/pin_order.txt``, its constraints (``constraints/celle_alf_revg_*.sdc``) and its two ready pins, which ``rst_n`` gates, in ``PASS_THROUGH="in0_ready in1_ready"``. ``run.sh`` stops at once if a view SDC is missing or was written from other constraints than these.

The scripts run 18 single-threaded sessions, at most ``SESSIONS`` (4) side by side, and take about 8 minutes for one configuration. ``THREADS`` gives each session more threads. Logs and slack tables go to ``BUILD/readback/``.

==================== ======================================================================
File                 What it does
==================== ======================================================================
``run.sh``           checks where the view SDCs come from, runs the sessions below, and
                     fails on any message while an SDC is read, on anything that
                     ``check_setup`` reports (an unconstrained endpoint included), on a
                     session that stops, and on any failure that the scripts report
``block.tcl``        OpenSTA: the block's netlist with one corner's cells and SPEF, under
                     the view SDC of a mode and corner, or with ``SDC=source`` under the
                     mode's source constraints read as sign-off reads them. It writes the
                     worst setup and hold slack of every port and the worst slack of the
                     crossings in each direction
``compare_sdc.py``   every slack of the block under the view SDC against the same slack
                     under the source constraints, in both modes and at all three corners
``top.v``            a top with one ``celle_alf`` instance and every pin on a top port
``model.tcl``        OpenROAD: the abstract and one corner's timing view under ``top.v``,
                     with the view SDC of a mode and corner. Pin names and directions
                     against the netlist, bus order, pin sides, order and spacing against
                     the pin order, the view's clocks and related pins, and every port's
                     setup and hold slack against the block's own
``gds.py``           KLayout: the GDS's top cell, outline and pin labels against the
                     abstract
==================== ======================================================================

A difference is the view's slack less the block's. A view may read a port more strictly than the block, and every such difference beyond 2.0 ps is listed, but a view that reads a port more than 2.0 ps looser than the block, or leaves untimed a check that the block times, fails. The resets are compared like every other port, and the crossings between ``clk`` and ``pclk`` under the view SDC against the source constraints. A timing view holds no path inside the block, so the crossings are not in ``model.tcl``.

``SOURCE_READBACK`` names the read-back folder of other views of the same layout. The source sessions are then taken from there rather than run again, which is how release 1.7's views were read in run 041. With ``REUSE=1``, a block session whose slack table is newer than its SDC, the netlist, the SPEF and ``block.tcl`` is kept from the last run, so that new timing views are read back in about a minute. The sessions of the timing views always run.

Each check was seen to fail once on a bad input: two pins swapped in a copy of the pin order, a pin renamed in a copy of the abstract, a port name that matches nothing in a copy of a view SDC, and the 1,250 MHz grade's views read without ``SDC_FUNC`` (run 018). The comparison with the block was seen to fail on a view SDC whose ``rst_n`` bound was loosened by 100 ps (run 041). To repeat that, copy the views of revision E and loosen the bound in one view SDC:

.. code-block:: sh

   mkdir -p build/bad_view/views
   cp -rs "$PWD"/build/reve/views/* build/bad_view/views/
   rm build/bad_view/views/celle_alf_func_slow.sdc
   awk '/^set_max_delay .* -from \[get_ports rst_n\]$/ { $2 += 100 } { print }' \
       build/reve/views/celle_alf_func_slow.sdc > build/bad_view/views/celle_alf_func_slow.sdc
   SOURCE_READBACK=build/reve/readback PIN_ORDER=flow/revc/pin_order.txt PIN_CENTRE=39.792 \
       runs/views_readback/run.sh build/bad_view

The read-back does not cover the views' power and supply data, the obstructions of the abstract, or the SRAM layouts that the chip merges into the GDS.
