Run 026: ECO 2, the whole-picture gate rule in metal alone
==========================================================

ECO 2 adds WHOLE, bit 2 of CONTROL, to revision B of both grades as a change of metal and vias alone (``doc/eco2.rst``). ``make eco ECO=2 REV=B`` copies revision B's patched sources into ``build/revb/eco2/tree``, applies ``eco/eco2_rtl.patch`` and ``eco/eco2_tests.patch``, compares revision B's final netlist and DEF with ``runs/release_1.3.sha256``, and runs ``flow/eco2.tcl`` on ``build/revb/final/celle_alf.odb``. The same with ``GRADE=1250`` works in ``build/1250/revb``. The figures below come from the development builds of the files of commit 9fd5efa, whose ECO layouts are the ones that release 1.4 rebuilds (run 027), and from sign-off runs with ``--only`` on them.

Frozen figures
--------------

Sign-off's frozen check compares each ECO 2 layout with revision B's final DEF of its grade, keeping ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``. The bounds were set in the plan before the stage first ran.

=================== ========== ============ ============ ==========================================
Figure              Bound      1,125 MHz    1,250 MHz    Note
=================== ========== ============ ============ ==========================================
cells added         0          0            0            the stage also fails on any change
cells removed       0          0            0            fill and decap cells included
cells resized       0          0            0
cells moved         0          0            0
nets rerouted       150        90           87           88 and 86 nets touched by the stage, and
                                                         2 and 1 neighbours that the router moved
spares used                    37           35           6 flops each; listed in ``doc/eco2.rst``
=================== ========== ============ ============ ==========================================

The changed wiring is on M1 to M7 and the vias V12 to V67 (VIA12 to VIA67 in the DEF), for the rerouted nets alone. M8, M9, the power grid, every cell and the fill are as in revision B, which ``base_layers`` confirms. In the 1,125 MHz layout the changed wire pieces are 395 on M1 (pin access), 1,417 on M2, 906 on M3, 518 on M4, 364 on M5, 188 on M6 and 43 on M7. The spares that the stage takes, with their groups, kinds and distances, are the table of ``doc/eco2.rst``, and the stage writes them to ``build/revb/eco2/final/eco2_spares.txt``.

Timing of the touched paths
---------------------------

The three registers whose D pins changed, timed by the stage on the flow's own extraction, before (revision B) and after (ECO 2). Setup at SS, hold at FF, in ps.

============================== ============= ============= ============= =============
Endpoint                       1,125 before  1,125 after   1,250 before  1,250 after
============================== ============= ============= ============= =============
``u_gate.gate_grant`` setup    +148.6        +56.9         +135.8        +85.0
``u_gate.gate_grant`` hold     +70.5         +92.3         +64.6         +85.7
``u_gate.wait_low`` setup      +141.5        +56.8         +117.0        +62.1
``u_gate.wait_low`` hold       +51.3         +90.1         +57.4         +87.9
``u_port.csr_rdata[2]`` setup  +3,009.0      +2,927.5      +2,898.0      +2,763.8
``u_port.csr_rdata[2]`` hold   +56.5         +79.8         +56.6         +79.3
worst setup of the block       +19.9         +19.9         +21.4         +21.3
worst hold of the block        +17.1         +17.1         +16.2         +16.2
============================== ============= ============= ============= =============

The new flops meet setup by at least +205 ps (``picture_whole``) and hold by at least +40.0 ps (the copies at 1,125 MHz). Sign-off's own timing on its own extraction passed setup and hold in both modes at every corner (``--only frozen,electrical,slack,crossings,equiv,structure,routing,lvs,clocks``: 9 of 9 checks passed in each grade), with the same worst slacks as revision B: setup +24.5 ps and hold +16.4 ps at 1,125 MHz, +23.9 ps and +15.1 ps at 1,250 MHz.

Run time
--------

In release 1.4's run from a clean clone (run 027), ``make eco ECO=2 REV=B`` took 9.4 s at 1,125 MHz and 10.2 s at 1,250 MHz, with the copy of the sources and the hash comparison, against 66.6 s and 76.8 s for ``make gds REV=B``, which rebuilds revision B from its RTL. The router's session of the stage is about 8 s of it, with detailed routing 1.3 s.

What failed on the way
----------------------

The first gate design put the block after the AND3 of the later slot's next value, so ``later_next``, which arrives last from ``start_pulse`` of slot 1 about 130 um away, went through five gates to the grant register. Setup at SS was -27.6 ps at 1,125 MHz::

    u_gate.gate_grant$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1064.53 1092.09  -27.57 (VIOLATED)

The block now makes two AND4 terms from the early signals and lets ``later_next`` select between them in one AOI22 right before the two AND2 gates, which gave +57.9 ps.

The first whole 1,125 MHz sign-off of the draft failed ``crossings`` and ``electrical`` (design review Q1 and Q2)::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: spare_pclk0_dff_0 (pclk) to spare_copy1_dff_1 (clk), ...
    fail slew/func/SS: 8 pins over; worst spare_grid3_oai22_0/A2 0.5699 ns (at most 0.32), ...

The crossing now names the two flops used, and each copy reaches the gate through two spare BUFs. The whole 1,250 MHz sign-off of that version then failed one goal::

    fail nets_rerouted: 186 (at most 150)

The halfway BUFs had come from the record groups, and the router rerouted 100 neighbouring nets near the gate, where the 1,250 MHz layout is tight. Taken from basic groups, which leaves the record groups to the own records, the BUFs leave 2 neighbours rerouted at 1,250 MHz and 1 at 1,125 MHz. The ECO layouts are byte-identical from one run of the stage to the next.

Equivalence
-----------

Sign-off's ``equiv`` and ``rtl`` checks prove each ECO 2 layout equal to ECO 2's synthesis and RTL, with ``scan_en`` at 0. The project's own proof, ``make equivalence ECO=2 REV=B`` with the tool that ``tools/README.rst`` names, did not decide: INCONCLUSIVE (exit 2), with no relation found between the registers, at both grades. Revision B's proof decides because its netlist comes from the synthesis whose stages serve as hints, and ECO 2's netlist is revision B's with spare flops renamed into the function. Seven settings of the proof were tried on the 1,125 MHz netlist, none of which decided: the hints of ECO 2's synthesis, of revision B's, and of both, the settled mode, a search of moved registers alone, clock gates taken as enables, and the resets named with a wall budget of 2,400 s, which ran out. The proof stays a listed miss.

Not checked here
----------------

The whole sign-off, ``--release``, the drc draws and the own checks of the final version run in release 1.4's run (run 027). The port's crossing is judged by structure; that the port bits stand still while a start request is up rests on the port refusing writes to a busy slot, which the csr and port_reset runs test.
