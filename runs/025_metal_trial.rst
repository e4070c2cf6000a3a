Run 025: a metal-only trial with the spares
===========================================

Design review P7 found that nothing showed a metal-only change working with revision B's spares. This run makes one on the 1,125 MHz development build of run 023: a change of wiring with no change of function, so that revision B's own synthesis still serves as the reference. ``make metal-trial REV=B`` runs ``runs/metal_trial/trial.tcl`` on the routed database and writes the trial's layout to ``build/revb/metal_trial``. The script opens an incremental global route, then:

- puts ``spare_port0_buf_0`` in front of the D pin of ``u_port.error_write``;
- puts ``spare_port0_inv_0`` and ``spare_port0_inv_1`` in series in front of the D pin of ``u_port.csr_rdata[0]``;
- takes ``spare_port0_dff_0`` off its tie and gives it ``u_port.error_write``'s output as D, its clock, enable and place in the chain unchanged;
- lets ``spare_grid35_nand2_0``, the NAND2 of the grid group nearest to them, read ``u_picture0.lanes[0].u_lane.u_alf.group_s7[0]`` and ``[1]``, with its output left open.

It removes the wires of the 11 nets whose pins changed, the tie nets of ``port0`` and ``grid35`` included, ends the incremental route and routes them in detail, with no fill removed or inserted. Each spare and net that the spare stage had marked as not to be touched had to be cleared first, or the database refuses the disconnection (ODB-0370) and the connection (ODB-0373), so the ECO script of a real change must do the same. The trial took 5 s.

``signoff run runs/metal_trial/trial.toml --only frozen,equiv,rtl,structure,slack,electrical,routing,lvs,drc`` compared the trial's layout with revision B's final DEF and its synthesis::

    PASS  structure    6 of 6 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  frozen       5 of 5 items passed, 128 s
    PASS  electrical   13 of 13 items passed, 134 s
    PASS  slack        39 of 39 items passed, 138 s
    PASS  rtl          6 of 6 items passed, 171 s
    PASS  lvs          7 of 7 items passed, 222 s
    PASS  routing      5 of 5 items passed, 350 s
    PASS  drc          3 of 3 items passed, 605 s
    SIGNOFF PARTIAL trial (not signed off): 9 passed; not run: lock, design, bench, ...

================================ ================ ================
Figure                           revision B       trial
================================ ================ ================
cells added, removed, resized    (start)          0, 0, 0
cells moved                      (start)          0
nets rerouted                    (start)          11
func setup SS (ps)               +24.4            +24.4
func setup TT (ps)               +174.4           +173.9
func setup FF (ps)               +221.0           +221.4
func hold SS (ps)                +37.7            +37.7
func hold TT (ps)                +23.0            +23.0
func hold FF (ps)                +16.4            +16.4
================================ ================ ================

The frozen check kept ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``, so the change is one of metal and vias alone. On the flow's extracted wires the buffered register has +3,118 ps of setup and +93 ps of hold, and the register behind the two inverters +2,962 ps and +74 ps, both on ``pclk``.

The trial shows the mechanics: spares found by name, ties taken off, a spare in a register's input path, a spare flop taking real data while it stays on its clock leaf and chain, extra loads on lane registers, and routing that moves no cell. It does not show a change of function, whose equivalence is proved against a new synthesis, nor a change that needs a spare flop's true output through a spare INV. The trial is not part of any sign-off configuration, and make builds it only on request.
