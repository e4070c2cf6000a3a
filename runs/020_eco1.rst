Run 020: ECO 1, the filter bypass
=================================

ECO 1 adds CONTROL to each slot (``doc/eco1.rst``) as a script on each grade's routed 1.1 database. ``make eco ECO=1`` copies the frozen sources into ``build/eco1/tree``, applies ``eco/eco1_rtl.patch`` and ``eco/eco1_tests.patch``, and runs ``flow/eco1.tcl`` on ``build/final/celle_alf.odb``. The same with ``GRADE=1250`` works in ``build/1250``. The figures below come from the builds of release 1.2 (run 021, commit 94ebc5b), whose frozen and ECO layouts are byte-identical to the development builds of this run.

Plan against the layout
-----------------------

The plan fixed its bounds before the script first ran. Sign-off's frozen check compares each ECO layout with its grade's 1.1 final DEF, and keeps the ports, pin shapes, pin order, outline and the place of every start cell.

=================== ============ ============ ============ ==============================================
Figure              Plan bound   1,125 MHz    1,250 MHz    Note
=================== ============ ============ ============ ==============================================
cells added         at most 150  62           62           the plan's 62 cells; no repair was needed
cells removed       0            0            0            fill and decap cells are not counted
cells resized       none set     0            0
cells moved         0            0            0            every start cell locked while legalizing
nets rerouted       at most 300  116          119          108 and 112 nets whose pins changed, and
                                                           neighbours that the router touched
=================== ============ ============ ============ ==============================================

The legalizer moved 12 of the new cells (8 in the 1,250 MHz layout) up to 20.2 um from the centre of their pins, because the own records of each loader sit in a full neighbourhood. The script logs it (DPL-9537), and the timing below includes it.

Added cells
-----------

Both grades add the same cells, 7.52 um2 in all, which is 0.014% of the die (51,970 um2) and 0.10% of the cell area.

==================== ===== ========= =========================================================
Cell                 Count Area um2  Use
==================== ===== ========= =========================================================
SDFHx1_ASAP7_75t_R   8     2.916     ``control_value`` (4, ``pclk``) and ``control_copy`` (4, ``clk``)
AND2x2_ASAP7_75t_R   16    1.400     record gates
INVx1_ASAP7_75t_R    12    0.524     port decode, data, keep, copy inputs
AO22x1_ASAP7_75t_R   5     0.656     next value per bit, addressed slot idle
NOR2x1_ASAP7_75t_R   6     0.525     address and state decode, hold in reset
AND4x1_ASAP7_75t_R   5     0.511     address decode, load per slot
AND3x1_ASAP7_75t_R   5     0.438     idle per slot, refusal, read per bit
AOI22x1_ASAP7_75t_R  2     0.292     read select per bit
OR2x2_ASAP7_75t_R    3     0.263     into the D pins of ``error_write`` and ``csr_rdata[1:0]``
==================== ===== ========= =========================================================

The port logic (34 cells and the four ``control_value`` flops) stands next to the register port, at x = 64 to 88 um and y = 102 to 125 um in the 1,125 MHz layout (x = 55 to 86 um, y = 126 to 154 um at 1,250 MHz). The copies and their inverters stand next to each slot's geometry copies, at x = 84 to 106 um and y = 90 to 130 um, and the record gates between x = 105 and 145 um, next to or up to 20 um from the own records of each loader. A later spare-cell plan for a change of this kind would need, in each half, about 8 two-input gates and 2 flops beside the loaders, and about 20 small gates and 4 flops beside the register port. ``doc/layout_eco1.png`` and ``doc/layout_1250_eco1.png`` mark every added cell.

Timing
------

Sign-off slack in the functional mode, before the ECO (run 019) and after it (run 021). Worst over the design, then over the endpoints that the ECO touched: the D pins of the gated record bits, of the new registers, of ``error_write`` and of ``csr_rdata[1:0]``.

====================================== ============= ============= ============= =============
Figure (ps)                            1,125 before  1,125 after   1,250 before  1,250 after
====================================== ============= ============= ============= =============
setup, SS, whole design                +39.5         +39.5         +19.3         +19.4
hold, FF, whole design                 +15.7         +15.7         +15.1         +14.0
setup, SS, touched endpoints           +238.2        +163.9        +138.5        +85.7
hold, FF, touched endpoints            +26.8         +31.2         +27.8         +53.4
hold, FF, SI of the new flops (shift)  n/a           +25.3         n/a           +17.3
====================================== ============= ============= ============= =============

The worst touched setup paths are the sample inputs to the records, now through one AND2 and, where the legalizer moved the gate, a longer wire: ``in1_sao_mode[1]`` to ``u_picture1.u_loader.entries[3].own.u_record.groups[0].stored[1]`` at 1,125 MHz and ``in0_sao_mode[0]`` to ``entries[1]`` of picture 0 at 1,250 MHz. The worst touched hold paths at FF are the new copy to the ALF enable records. The worst hold of the 1,250 MHz layout, ``csr_write`` to ``u_port.write_pin``, lost 1.1 ps, because the four port registers joined that flop's ``pclk`` leaf; it is not a touched endpoint and still has +14.0 ps. No round of repair was needed: after routing, the script's own extracted slack was +35.5 ps setup and +15.9 ps hold (1,125 MHz), +16.6 ps and +15.0 ps (1,250 MHz), above its margins of 5 and 10 ps.

Run time
--------

``make eco ECO=1`` took 11.1 s on each grade, patching and all, against 100.1 s and 94.8 s for ``make gds views`` from the RTL (run 021). The ECO's sign-off took as long as the frozen one's, 14 minutes.

Congestion
----------

The global route of each 1.1 layout names its tightest area: 119% of what the detailed router can fill at (221.2, 78.7) to (223.4, 80.9) um, with 5.3% of the die above 100%, at 1,125 MHz, and 123% at (109.4, 166.4) to (111.7, 168.7) um, 6.8% above 100%, at 1,250 MHz. Both lie at row store pin edges, as in run 013. ``make congestion`` lists 41 and 40 nets through them. ``make congestion ECO=1`` with the same boxes reads the ECO's guides, which the script writes after its incremental route: 41 and 44 nets. No net of ECO 1 passes through either area. The four more nets in the 1,250 MHz box (``net1389``, ``net11449``, ``net11476``, ``net11711``, ``net11746``, less ``net1383``) are nets of the frozen flow's own timing ECO, which came after its global route, so the guides of the final layout hold them and the global route's do not. The incremental route of ECO 1 reports no congestion figure of its own.

Checks
------

Sign-off of both ECO configurations passes (run 021). Equivalence of the ECO netlists with the patched RTL synthesized, and the rtl check against the patched RTL, pass in sign-off. The project's own equivalence proof (``make equivalence ECO=1``) did not decide: the equivalence tool named in ``tools/README.rst`` ended INCONCLUSIVE (exit 2) after 9.4 minutes with the ECO synthesis's stages as hints, and again with the 1.1 synthesis's stages, unable to pair about 5,500 registers. On the 1.1 final netlist of the same layout it proved EQUIVALENT in 5 minutes. That proof of the ECO netlist stays open.

Before the ECO's tests existed, a sign-off of each ECO layout with the frozen bench passed every check but design (a path to the specification inside the copy, since fixed) and record (no rows yet), and its mutant draw on the patched RTL left ``control_load`` stuck at 0 as a survivor. That is design review E1, and ``eco/eco1_tests.patch`` answers it.
