Read-back of the hand-off views
===============================

These scripts read the hand-off views once, the way the chip will, to confirm that they agree with the block they describe. They are a one-time read-back of the views of one layout, not a check of the flow, so neither ``make`` nor CI runs them. They cover both speed grades. Run them from the repository's root once ``make views`` has finished for the grade:

.. code-block:: sh

   runs/views_readback/run.sh [BUILD]
   SDC_FUNC=constraints/celle_alf_1250_func.sdc runs/views_readback/run.sh build/1250

The 1,125 MHz grade is the default. For the 1,250 MHz grade, ``SDC_FUNC`` names its functional constraints, as ``make GRADE=1250`` does, and the block is compared with them. ``run.sh`` stops at once if the view SDC of ``BUILD`` was written from other functional constraints than ``SDC_FUNC``, because every port slack would then differ by the change of period and budget. The scripts take about three minutes on four cores and write their logs and slack tables to ``BUILD/readback/``.

==================== ======================================================================
File                 What it does
==================== ======================================================================
``run.sh``           checks that the view SDC comes from ``SDC_FUNC``, runs the sessions below,
                     fails on any message while a view SDC is read or from ``check_setup``,
                     and on any failure the scripts report
``block.tcl``        OpenSTA: the block's netlist with one corner's cells, a view SDC and
                     that corner's SPEF; ``check_setup``, worst slack, and the worst setup
                     and hold slack of every port. ``SDC=source`` reads the mode's own
                     constraints instead (``SDC_FUNC`` in the functional mode), for
                     comparison
``compare_sdc.py``   port slacks under the view SDC against those under the source
                     constraints, at each corner
``top.v``            a top with one ``celle_alf`` instance and every pin on a top port
``model.tcl``        OpenROAD: the abstract and one corner's timing view under ``top.v``.
                     Pin names and directions against the netlist, bus order, pin sides,
                     order and spacing against ``flow/pin_order.txt``, the view's clocks and
                     related pins, and every port's slack under the view SDC against the
                     block's own
``gds.py``           KLayout: the GDS's top cell, outline and pin labels against the
                     abstract
==================== ======================================================================

Each check was seen to fail once on a bad input: two pins swapped in a copy of the pin order, a pin renamed in a copy of the abstract, a port name that matches nothing in a copy of a view SDC, and the 1,250 MHz grade's views read without ``SDC_FUNC``.

The read-back does not cover the views' power and supply data, the obstructions of the abstract, the SRAM layouts that the chip merges into the GDS, the paths that cross between ``clk`` and ``pclk`` (which the timing views leave out), or the shift mode's registers behind clock gates, which OpenSTA leaves unclocked while the gates' test enable is held at 1.
