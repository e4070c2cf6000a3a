ECO 2: whole-picture gate rule
==============================

ECO 2 adds the WHOLE bit of CONTROL (bit 2 of 0x106 + 8s) to revision B of both speed grades, as a change of metal and vias alone. With WHOLE set in the copy that the core took at a slot's start, the gate grants that slot's requests only when the slot no longer holds the later picture or the other slot is idle, so the later picture's motion fetch waits for the whole earlier picture. The specification's whole-picture rule and the CONTROL section of ``doc/interface.rst`` define the function. This plan gives the change in gates, the spares that it takes, the paths that it adds and the bounds of the run, for each grade.

Every cell of revision B stays where it is, fill included. New logic is built only from revision B's spare cells (``doc/spares.rst``), which keep their ``spare_*`` names. No cell is added, removed, resized or moved, no fill is removed or inserted, and timing is repaired only by the routing or with more spares (BUF, HB4).

RTL and tests
-------------

The RTL change is ``eco/eco2_rtl.patch`` and the test change ``eco/eco2_tests.patch``. Make applies both to a copy of revision B's patched sources (the frozen sources with ECO 1's two patches) in ``build/revb/eco2/tree``, so ``rtl/``, ``tb/``, ``tests/`` and revision B's own files stay as they are. The RTL change widens CONTROL and its core copy from two bits to three and adds the rule to the gate:

============== ===================================================================================
Module         Change
============== ===================================================================================
csr_port       ``control_value`` of each slot holds bits 2:0, loads ``wdata_pin[2:0]``, and reads back in bits 2:0
slot_control   ``control_copy`` of each slot holds bits 2:0, copied with the geometry
celle_alf      passes ``control[s][2]`` of both slots to the gate as ``start_whole``
dep_gate       ``picture_whole`` keeps each slot's WHOLE from its start, as ``picture_parity`` keeps the parity;
               ``reference_met`` takes the counter term only when ``whole_next`` of the requesting slot is 0
============== ===================================================================================

Change in gates
---------------

The gate's existing terms are kept and one blocking term is added in front of the two registers that the decision loads. The old rule is ``reference_met = A | B | C``, with ``A`` the requesting slot not being the later one, ``B`` the other slot idle and ``C`` the counter term. The new rule is ``A | B | (~W & C)``, with ``W`` the requesting slot's WHOLE copy after this cycle's start. It equals the old rule and ``(A | B | ~W)``, so the new decision is the old one blocked by ``W & ~A & ~B``. The wait register (``wait_low``) is set by the same decision, so it takes the same block. Outside a decision (``wait_low`` high) neither register depends on the rule, so the block also needs ``~wait_low``. In RTL terms:

.. code-block:: text

   block    = ~wait_low & ( request_slot & W1 & later_next & running0
                          | ~request_slot & W0 & ~later_next & running1 )
   Ws       = start[s] ? copy[s] : picture_whole[s]
   gate_grant.D = old D & ~block
   wait_low.D   = old D & ~block

``later_next`` is taken from the D pin of ``u_gate.later_slot``, which synthesis gives as ``rst_n & later_next``. In a core reset both registers load 0 whatever the block, so the reset term changes nothing. ``later_next`` arrives last (it comes from ``start_pulse`` of slot 1, about 130 um away), so it selects in the last gate before the registers: ``~block = later_next ? ~p1 : ~p0`` is one AOI22, with ``p1`` and ``p0`` the two AND4 terms above.

The port's bit 2 is loaded like bits 0 and 1. Synthesis loads each of those bits through an AO32 whose A1 is the slot's write enable (a write to an idle slot, or the port reset) and whose B2 is its complement, and both bits share the two nets. Bit 2 takes the same nets: ``D = AOI22(load, ~(wdata[2] & port_ready), keep, ~bit2)``, which loads 0 in the port reset. The read-back adds ``select & port_ready & bit2[address[3]]`` to the D of ``csr_rdata[2]`` through an OR2. ``select`` decodes the ACCESS state, a read and the addresses 0x106 and 0x10e from the port registers, as ECO 1 did for bits 0 and 1. The old D of ``csr_rdata[2]`` is 0 for these addresses, so the OR2 changes no other read.

The core copy of each slot is a spare flop on the free-running clock, while the copies of bits 0 and 1 hang on the geometry clock gate. A multiplexer that the clock gate's enable (``capture``) selects loads it: ``D = AOI22(capture, ~port_bit2, ~capture, ~copy)``. ``picture_whole`` of each slot is loaded with ``Ws & core_ready``, as ``picture_parity`` is.

Cut points
~~~~~~~~~~

The stage finds every existing net by query in revision B's netlist, from the registers' RTL names, and fails when a structure is not as expected. A register's value or complement is the nearest net of the right polarity that its output reaches through buffers and inverters, or a spare INV on the nearest net of the other polarity.

===================== ======================================================= ====================== ========================
Signal                Query                                                   1,125 MHz              1,250 MHz
===================== ======================================================= ====================== ========================
CONTROL load, slot 0  A1 of the AO32 on D of ``control_value[0]`` and ``[1]`` ``_14878_``            ``_14912_``
CONTROL keep, slot 0  B2 of the same AO32s                                    ``_14880_``            ``_14914_``
CONTROL load, slot 1  as for slot 0                                           ``_14884_``            ``_14918_``
CONTROL keep, slot 1  as for slot 0                                           ``_14886_``            ``_14920_``
port ready            ``u_port_reset.second_stage``, true                     ``_14689_``            ``net864``
write data bit 2      ``u_port.wdata_pin[2]``, true                           ``net118``             ``_13259_``
address bit 3         ``u_port.address_pin[3]``, true and complement          ``net115``, ``net114`` ``net183``, ``_13252_``
capture, slot s       ENA of ``u_slots.g_slot[s].u_geometry_gate.u_cell``     its net                its net
core ready            ``u_core_reset.second_stage``, true                     ``net2274``            ``net2966``
start, slot 0         ``u_slots.g_slot[0].start_pulse``, true and complement  ``net508``, ``net506`` ``_13346_``, ``net875``
start, slot 1         ``u_slots.g_slot[1].start_pulse``, true and complement  ``net512``, ``net513`` ``net890``, ``_13355_``
request slot          ``u_gate.request_slot``, true and complement            ``net543``, ``net546`` ``net3516``, ``net923``
running, slot 0 and 1 ``u_gate.g_count[s].active``, true                      spare INV              ``_13349_``, ``_13350_``
later_next            D of ``u_gate.later_slot``                              its net                its net
===================== ======================================================= ====================== ========================

Every other input is a register's QN: the address bits, ``state``, ``write_pin``, ``wait_low`` and the spare flops' own outputs. The changed pins are the D pins of ``u_gate.gate_grant``, ``u_gate.wait_low`` and ``u_port.csr_rdata[2]``. Their old nets stay and feed the new AND2 and OR2 gates.

Spares taken
------------

The stage takes each cell from the nearest unused spare of its kind, by the Manhattan distance from the centre of the registers that the logic serves: the two ``control_value[s][0]`` for the port's bits, those and ``csr_rdata[2]`` for the read-back, the slot's geometry clock gate for the copies, and ``gate_grant``, ``wait_low`` and ``later_slot`` for the gate. The halfway BUF of each copy is measured from the middle of the line between the clock gate and that centre, and comes from a basic group, so that the record groups stay with the own records that they stand beside. A flop on ``pclk`` comes from a port or pclk group only, one on ``clk`` from the other groups, and the stage checks the clock of each. The list below is what the stage takes, from its dry run (``ECO2_DRY_RUN=1``), which stops before routing.

====================== ====== ========================= ===== ========================= =====
Function               Kind   1,125 MHz                 um    1,250 MHz                 um
====================== ====== ========================= ===== ========================= =====
data bit 2, cleared    nand2  spare_copy2_nand2_0       16.2  spare_copy3_nand2_0       14.4
port WHOLE, slot 0     dff    spare_pclk0_dff_0         14.2  spare_pclk0_dff_0         14.4
its load or hold       aoi22  spare_copy2_aoi22_0       14.4  spare_copy3_aoi22_0       12.7
port WHOLE, slot 1     dff    spare_pclk0_dff_1         14.4  spare_pclk0_dff_1         14.7
its load or hold       aoi22  spare_pclk0_aoi22_0       15.0  spare_copy2_aoi22_0       13.7
read value by slot     aoi22  spare_copy0_aoi22_0       12.1  spare_copy0_aoi22_0       10.6
address 8 and 2 high   nor2   spare_pclk0_nor2_0        11.0  spare_copy0_nor2_0        11.5
address 1, state 0     nor2   spare_copy0_nor2_0        13.0  spare_pclk0_nor2_0        12.3
address 9, 7, 6, 5 low and4   spare_pclk0_and4_0        11.2  spare_copy0_and4_0        11.7
4, 0, state 1, write   and4   spare_copy0_and4_0        13.2  spare_pclk0_and4_0        12.5
read select            and4   spare_copy1_and4_0        14.3  spare_copy1_and4_0        12.8
read term              and3   spare_pclk0_and3_0        11.6  spare_copy0_and3_0        12.1
into csr_rdata[2]      or2    spare_pclk0_or2_0         11.3  spare_copy0_or2_0         11.8
copy, slot 0           dff    spare_copy1_dff_1          5.2  spare_copy0_dff_0          6.8
capture inverted       inv    spare_copy1_inv_0          3.1  spare_pclk0_inv_1          0.8
copy load or hold      aoi22  spare_copy1_aoi22_0        4.7  spare_pclk0_aoi22_0        3.0
copy, slot 1           dff    spare_copy2_dff_1          5.3  spare_copy3_dff_1          6.0
capture inverted       inv    spare_copy2_inv_0          3.2  spare_copy3_inv_0          3.9
copy load or hold      aoi22  spare_copy3_aoi22_0        5.9  spare_copy1_aoi22_0       20.1
copy 0 out, beside it  buf    spare_copy1_buf_0          2.9  spare_pclk0_buf_0          1.2
copy 0 out, halfway    buf    spare_grid31_buf_0        31.4  spare_grid16_buf_0        36.6
copy 1 out, beside it  buf    spare_copy2_buf_0          3.0  spare_copy3_buf_0          3.7
copy 1 out, halfway    buf    spare_grid38_buf_0        40.9  spare_grid10_buf_0        54.3
pass, by later_next    aoi22  spare_grid3_aoi22_0       18.0  spare_grid21_aoi22_0       6.7
picture_whole, slot 0  dff    spare_grid3_dff_0         18.5  spare_grid21_dff_0         6.1
W0                     oai22  spare_grid3_oai22_0       17.7  spare_grid21_oai22_0       6.9
its reset              and2   spare_grid3_and2_0        18.6  spare_grid21_and2_1        7.4
picture_whole, slot 1  dff    spare_grid27_dff_0        21.3  spare_grid3_dff_0         13.7
W1                     oai22  spare_grid27_oai22_0      22.1  spare_grid3_oai22_0       12.9
its reset              and2   spare_grid3_and2_1        19.3  spare_grid21_and2_0        7.8
running, slot 0        inv    spare_grid3_inv_0         19.3  (existing net)
running, slot 1        inv    spare_grid3_inv_1         19.6  (existing net)
block for slot 1       and4   spare_grid3_and4_0        18.3  spare_grid21_and4_0        7.5
block for slot 0       and4   spare_grid27_and4_0       21.5  spare_grid3_and4_0        13.2
later_next inverted    inv    spare_grid27_inv_1        20.2  spare_grid21_inv_1         8.3
grant D                and2   spare_grid27_and2_1       20.5  spare_grid3_and2_0        13.6
wait D                 and2   spare_grid27_and2_0       21.2  spare_grid3_and2_1        14.2
====================== ====== ========================= ===== ========================= =====

That is 37 spares at 1,125 MHz (6 flops, 5 INV, 4 BUF, 6 AOI22, 2 OAI22, 2 NOR2, 5 AND4, 1 AND3, 4 AND2, 1 NAND2, 1 OR2) and 35 at 1,250 MHz, where both ``active`` registers already have a true copy near the gate. Every spare is within 22.1 um of the point that it is measured from, except the halfway BUFs, which are 31.4 to 54.3 um from the middle of the line between the copy and the gate.

Each copy reaches the gate, 155 to 190 um away (Manhattan), through two spare BUFs, one beside the copy flop and one halfway. The copy flop's own output gave 0.57 ns of slew at the end of that wire in a first run, against the limit of 0.32 ns, so the stage now carries it through the BUFs and fails when any slew or capacitance limit is broken. The first halfway BUFs came from the record groups, and at 1,250 MHz the router then rerouted 100 neighbouring nets near the gate as well (186 in all, over the bound below). Taken from basic groups, they leave 2 neighbours rerouted at 1,250 MHz and 1 at 1,125 MHz.

Paths and budgets
-----------------

The table gives the endpoints of the added paths at 1,250 MHz (800 ps, 27 ps of setup uncertainty, 5% OCV), timed by the stage on its own extraction of the routed change. Each new path on ``clk`` must keep at least 20 ps of setup slack at SS and 10 ps of hold slack at FF, the margins of the frozen flow's timing ECO. The worst paths of the block are not on the new logic (+21.3 ps setup at SS, lane and queue registers, and +16.2 ps hold at FF).

======================= =========================== =========== =========== ==========
Endpoint                Start of the worst path     Clock       Setup SS ps Hold FF ps
======================= =========================== =========== =========== ==========
``u_gate.gate_grant``   ``u_gate.request_slot``     clk         +85.0       +85.7
``u_gate.wait_low``     ``u_gate.request_slot``     clk         +62.1       +87.9
``picture_whole`` flops ``start_pulse`` of slot 1   clk         +248.9      +63.1
copy flops              the copy itself             clk         above 500   +45.7
port WHOLE flops        address and data registers  pclk        above 3,000 +64.8
``u_port.csr_rdata[2]`` ``u_port.address_pin[0]``   pclk        +2,763.8    +79.3
copy flops              port WHOLE flops (crossing) pclk to clk +559.2      not timed
======================= =========================== =========== =========== ==========

At 1,125 MHz the same endpoints have +56.9 ps (grant) and +56.8 ps (wait) of setup at SS, both from ``later_next``, and at least +40.0 ps of hold at FF (the copy flops). A path that misses its margin at sign-off is repaired by a spare BUF or HB4 on its net, within the same bounds. The sign-off's own timing, on its own extraction, is in the run record.

The copies take the port's bits like the other CONTROL bits: the port refuses a write to a busy slot, so the bits stand still while a start request is up, and ``capture`` follows from the synchronized request. The sign-off configurations list the two spare pclk flops that the change uses (``spare_pclk0_dff_0`` and ``spare_pclk0_dff_1`` in both grades) as a qualified crossing, beside the geometry.

Bounds
------

These are set before the run, and stand in the sign-off configurations ``celle_alf_revb_eco2`` and ``celle_alf_1250_revb_eco2``:

================= ===== ======================================================================
Figure            Bound Reason
================= ===== ======================================================================
cells_added       0     a metal-only change
cells_removed     0
cells_resized     0
cells_moved       0
nets_rerouted     150   the stage touches 88 nets (1,125 MHz) and 86 (1,250 MHz): the new
                        nets, the nets that gain or lose a pin, and the tie nets of the groups
                        that it takes spares from
================= ===== ======================================================================

The frozen table keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``, so any change of a cell, of fill or of a pin fails. Only M1 to M7 and their vias may change, and only on the rerouted nets.

The stage
---------

``flow/eco2.tcl`` runs on each grade's revision B routed database, after make has rebuilt it and compared its final netlist and DEF with release 1.3's hashes (``runs/release_1.3.sha256``). It follows ``doc/spares.rst``:

1. Note every cell's master, place and orientation, fill included, and open an incremental global route.
2. Find the cut points above and take the spares, clearing the marks that the spare stage set on each used spare and each net that it touches.
3. Move each used input off its group's tie net, connect the new outputs, and put the AND2 and OR2 gates in front of the three changed D pins.
4. Remove the wires of every touched net, the tie nets that lost pins included, end the incremental route and route those nets in detail, with no fill removed or inserted.
5. Fail if any cell was added, removed, resized or moved, then write the database, DEF, netlist and the list of used spares, and report the new paths on extracted wires.

``make eco ECO=2 REV=B [GRADE=1250]`` runs it into ``build/revb/eco2`` (``build/1250/revb/eco2``), and ``make signoff ECO=2 REV=B [GRADE=1250]`` signs it off with the own checks of the patched copy and the spare check. The stage pins its thread count at 8.

What the change leaves untested
-------------------------------

- The port's bit 2 and the core's copy can only be seen through the gate and the read-back, so the stuck-at faults of the copy multiplexers are tested by starts with WHOLE set and clear, which the ECO's bench makes.
- The spare flops used by the change stay on their scan chains with their clock, SE and place. Their D now carries logic, so their D faults become testable, where the unused spares' tied D is not.
- ``later_next`` reaches the block through the reset term of ``later_slot``'s D. A fault that only shows in reset is masked by the reset of the grant and wait registers.
