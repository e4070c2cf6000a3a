Metal-only trial
================

This script makes a change of wiring with revision B's spare cells and no change of function, to show that a metal-only change can use them: it takes spares off their tie nets, connects them into the logic, routes the changed nets on the routed database and leaves every cell and the fill where they were. It is a one-time trial on one layout, not a stage of the flow, so neither ``make`` nor CI runs it. Run it from the repository's root once ``make gds REV=B`` has finished:

.. code-block:: sh

   make metal-trial REV=B
   signoff run runs/metal_trial/trial.toml --only frozen,equiv,rtl,structure,slack,electrical,routing,lvs,drc \
       --out build/revb/metal_trial/signoff

The first command runs ``trial.tcl`` with the layout tool on revision B's folder and writes the trial's database, DEF, netlist, SPEF and GDS to ``build/revb/metal_trial``.

=================== ======================================================================
File                What it does
=================== ======================================================================
``trial.tcl``       on revision B's ``final/celle_alf.odb``: opens an incremental global
                    route, puts spare ``port0`` BUF in front of ``u_port.error_write``'s D
                    and its two INV in series in front of ``u_port.csr_rdata[0]``'s D, gives
                    its first flop that register's output as D, and lets the nearest grid
                    group's NAND2 read two lane registers; removes the wires of the changed
                    nets, routes them, counts every cell that changed and times the two
                    registers on extracted wires
``trial.toml``      sign-off of the trial's layout against revision B's synthesis, with a
                    ``[frozen]`` table that keeps the base layers, ports, pins, pin order
                    and outline of revision B's final DEF
=================== ======================================================================

The script uses only OpenROAD commands. Run 025 records the outcome.
