ECO 1: filter bypass
====================

ECO 1 adds a register ``CONTROL`` to each slot of release 1.1 (commit 74147ae). Its two bits turn SAO or ALF off for a whole picture, so that you can bring up the writeback path and each filter without the deblocker's help, and so that the decoder can apply a picture-level enable of either filter with one write. The change is made on the routed 1.1 database of each speed grade. Release 1.2 carries it.

Function
--------

``CONTROL`` of slot ``s`` is at word address ``0x106 + 8s``. It is read and written like the geometry registers.

==== ========= =====================================================================
Bit  Name      Effect for the next picture of the slot
==== ========= =====================================================================
0    SAO_OFF   every CTU of the picture, in every component and in the carried rows, acts as ``sao_mode`` 0
1    ALF_OFF   every CTU of the picture acts as ``alf_on`` 0
==== ========= =====================================================================

The other bits read 0. The register resets to 0 under ``prst_n``. A write while the slot is busy in the port's view is refused: it sets ERR_WRITE and leaves the register unchanged. The core copies the register with the geometry when it takes the start, and the copy holds for the whole picture. With both bits set, the results are the deblocked samples. The pins, the latency of 11 cycles, the output order, the flags, the final-row counters and the gate are unchanged.

RTL change
----------

The change is the patch ``eco/eco1_rtl.patch`` on the 1.1 RTL. It touches five files.

=================== ===========================================================================================
File                Change
=================== ===========================================================================================
``csr_port.sv``     ``g_geometry[s].control_value[1:0]``, loaded on an accepted write at index 6 of the slot page, cleared by the port reset. A write to index 6 of a busy slot joins ``refused_write``. Index 6 reads the register.
``slot_control.sv`` ``g_slot[s].control_copy[1:0]``, taken on ``geometry_clk`` with the rest of the geometry.
``celle_alf.sv``    carries the register to the copy, and the copy to each picture as ``sao_off`` and ``alf_off``.
``picture.sv``      passes ``sao_off`` and ``alf_off`` to the loader.
``coef_loader.sv``  clears ``sao_mode`` and ``alf_on`` in ``captured``, the data of the own CTU records.
=================== ===========================================================================================

The records are the only place where the CTU parameters enter the core. The upper records are read back from the row store, where the own records of the band above were written, so the carried rows are bypassed with the rest of the picture and no other record needs a gate. Synthesis of the patched RTL gives exactly eight registers more than the 1.1 netlist, with the names above. Seven other registers keep their RTL names but change the suffix that synthesis appends for the register's kind: the four ALF enable bits of the own records (``entries[1|3].own.u_record.groups[1].stored[15]``) become ``$_SDFF_PP0_``, because synthesis takes ``~alf_off`` as a synchronous clear, and ``picture_done``, ``withhold`` and ``withheld_slots[0]`` of ``u_picture1.u_queue`` become ``$_DFF_P_``. The layout keeps its names for these seven, and equivalence pairs them by their RTL names.

Layout change
-------------

The ECO script ``flow/eco1.tcl`` reads the final database of a grade (``final/celle_alf.odb``) and adds the patched logic by hand, with each connection found by instance name. The table gives the cells. The register names are the ones that synthesis gives the patched RTL, so the equivalence check compares them by name.

.. list-table::
   :header-rows: 1
   :widths: 22 66 8

   * - Function
     - Cells
     - Count
   * - port register, 2 x 2 bits
     - ``SDFHx1`` named ``u_port.g_geometry[s].control_value[b]$_DFFE_PP_``, on a ``pclk`` leaf
     - 4
   * - port decode and load
     - index 6 of the slot page in ACCESS with the port out of reset, slot match, idle slot; per bit, load on an accepted write, hold otherwise, clear in the port reset
     - 24
   * - refusal
     - OR into the D pin of ``u_port.error_write``
     - 4
   * - read
     - OR into the D pins of ``u_port.csr_rdata[1:0]``
     - 6
   * - core copy, 2 x 2 bits
     - ``SDFHx1`` named ``u_slots.g_slot[s].control_copy[b]$_DFF_P_``, on the slot's ``geometry_clk`` leaf, D through an inverter from the port register
     - 8
   * - record gates
     - AND2 at the D pin of ``stored`` bits 0 to 2 and 32 of ``entries[1]`` and ``entries[3]`` of each loader, with the copy's QN
     - 16

That is 62 cells. Scan flops drive only QN, so every new logic input takes QN where it can, and the copy's QN is the enable of the record gates.

The script then:

- places each new cell at the centre of the pins that it connects, after removing the fill, and legalizes the new cells alone, with every cell of the start locked;
- puts each new register on the scan chain of its clock, after the nearest flop of its own unit (``u_port`` for the port registers, ``u_slots`` for the copies) that already has a successor, so that the chains keep their count and scan ports and no new register ends a chain;
- removes the wires of every net whose pins changed, routes globally and in detail with the rest of the wires in place, fills the rows again and extracts;
- repairs setup and hold on the nets of the new cells only, and writes the ECO database, DEF, netlist and GDS.

Crossing, scan and timing
-------------------------

``control_value`` is a port-domain register inside ``g_geometry``. Like the geometry, it is held while the start request is up, because the port refuses writes to a busy slot, and the core copies it through the clock gate that the synchronized request enables. The existing qualified crossing of ``u_port.g_geometry*`` therefore covers it, and no new synchronizer is needed.

The new paths are short. The copy to the record gates is a full ``clk`` cycle from registers 60 to 80 um apart. The record gates add one AND2 to the input paths from ``in0_sao_mode``, ``in1_sao_mode``, ``in0_alf_on`` and ``in1_alf_on``. On the 1.1 parasitics these paths have 242 to 296 ps of setup slack at SS in the 1,125 MHz layout and 148 to 210 ps at 800 ps, and 24 to 46 ps of hold slack at FF in both grades. One more gate only adds delay, so hold can only improve, and setup has room for the gate and for a few um of wire where the records' neighbourhood is full. The port logic has a 4 ns cycle. The scan connections join neighbouring flops, and the script repairs hold on the touched nets if they need it.

Bounds set before the script runs
---------------------------------

================== ======= ======================================================================================
Figure             Bound   Reason
================== ======= ======================================================================================
cells moved        0       every start cell is locked during legalization
cells removed      0       fill and decap cells are removed and placed again, and carry no logic
cells added        150     60 cells of the patch, and room for repair buffers
nets rerouted      300     about 90 new or changed nets, and their neighbours that the router touches
================== ======= ======================================================================================
