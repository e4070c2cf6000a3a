Interface
=========

Celle-ALF has four ports besides its clocks and resets: two sample inputs on the west side, two result outputs on the east side, the dependency gate on the north side and the register port next to it. Slot 0 takes ``in0_`` and drives ``out0_``, slot 1 takes ``in1_`` and drives ``out1_``. Every input of these ports is sampled by registers next to its pin. Every output of them is driven by a register next to its pin, except ``in0_ready`` and ``in1_ready``, which are their registers gated by ``rst_n`` (see Core reset at the pins).

This page describes revision G (level ``celle_alf_revg``). Where the released configurations, releases 1.0 to 1.9, differ, the rule says so.

Pins
----

Clocks and resets
~~~~~~~~~~~~~~~~~

========== === ===== =====================================================
Pin        Dir Width Description
========== === ===== =====================================================
clk        in  1     core clock, 889 ps
rst_n      in  1     core reset, active low, asserted asynchronously, also gates ``in0_ready`` and ``in1_ready``
pclk       in  1     register port clock, 4 ns, asynchronous to ``clk``
prst_n     in  1     register port reset, active low, asserted asynchronously
========== === ===== =====================================================

Both resets are released through a two-stage reset synchronizer in their own domain. Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``prst_n`` for at least 4 ``pclk`` cycles, because the free-running pipeline stages have no reset and are flushed while the inputs are held idle.

Sample inputs (west, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Shown for slot 0. Slot 1 has the same pins with the prefix ``in1_``.

=================== === ===== ==========================================================
Pin                 Dir Width Description
=================== === ===== ==========================================================
in0_valid           in  1     transfer offered
in0_ready           out 1     transfer taken at a rising edge where both are high
in0_data            in  20    two samples of one row of a column pair, left column in bits 9:0
in0_sao_mode        in  3     SAO class: 0 off, 1 band, 2 edge 0 deg, 3 edge 90 deg, 4 edge 135 deg, 5 edge 45 deg; 6 and 7 act as off
in0_sao_band        in  5     first band position, the bands of offsets 0 and 1
in0_sao_second_band in  5     second band position, the bands of offsets 2 and 3
in0_sao_offset      in  24    four signed 6-bit offsets, offset k in bits 6k+5:6k
in0_alf_on          in  1     ALF applied to the CTU and component that contain the two samples
in0_first           in  1     first transfer of a picture
=================== === ===== ==========================================================

The SAO fields (``sao_mode``, ``sao_band``, ``sao_second_band`` and ``sao_offset``) of a transfer give the parameters of the next pair that the deblocker sends, because the carried rows of a pair are filtered before the pair's first transfer arrives. On the transfers of pair ``p`` of a component they give:

- the parameters of the CTU that holds column ``min(2p+6, Wc-1)``, for every pair but the component's last;
- those of CTU 0 of the next component, in the order Y, Cb, Cr and then Y of the next band, for the component's last pair.

``alf_on`` gives the CTU that holds column ``2p``. Keep the fields the same on every transfer of a pair. The design reads the SAO fields on the first transfer of each pair whose next pair lies in another SAO block (:doc:`specification`, Parameters and coefficient sets) and of each component's last pair, and it takes those of the picture's first transfer for pair 0 of its luma too. It reads ``alf_on`` on the first transfer of each CTU's first pair. The fields of the picture's last pair are not read.

For example, in a luma band 128 columns wide, the transfers of pairs 0 to 28 carry the SAO parameters of CTU 0, those of pairs 29 to 62 the parameters of CTU 1, and those of pair 63 the parameters of CTU 0 of Cb. The design reads them on pairs 29 and 63, and in band 0 on pair 0 as well. ``alf_on`` is CTU 0's on pairs 0 to 31 and CTU 1's on pairs 32 to 63.

Releases 1.0 to 1.9 have no ``in0_sao_second_band`` and ``in1_sao_second_band``. Their CTU parameters are those of the CTU and component that contain the two samples, must be the same on every transfer of one CTU and component, and are taken from the transfer of the CTU's first column pair in the first row of the band.

``in0_ready`` is low while the slot is idle, while ``rst_n`` is low, after a start until the slot's first coefficient sets are loaded (within 40 ``clk`` cycles of the START access), while the slot's scan is at a slot that needs no input, and in the cycle after a refused edge on ``out0_`` (see below). After a start, transfers are taken and dropped until one with ``in0_first`` high arrives. That transfer is the first sample pair of the picture. ``in0_first`` is not read on later transfers of the picture.

Results (east, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ==========================================================
Pin               Dir Width Description
================= === ===== ==========================================================
out0_valid        out 1     result offered
out0_ready        in  1     result taken at a rising edge where both are high
out0_data         out 20    two results of one row of a column pair, left column in bits 9:0
out0_band_end     out 1     last result of a band (the last owned row and pair of Cr)
out0_picture_end  out 1     last result of the picture, always with ``out0_band_end``
================= === ===== ==========================================================

A rising edge at which ``out0_valid`` is high and ``out0_ready`` is low is a refused edge. The scan takes no slot at the edge that follows a refused edge, so that a backlog in the output queue drains at the same rate as it builds up. Once ``out0_valid`` is high, it, ``out0_data`` and the flags hold until the transfer, or until a core reset clears them (see Core reset at the pins). Only results of owned column pairs are sent (see the geometry registers).

Dependency gate (north, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ==========================================================
Pin               Dir Width Description
================= === ===== ==========================================================
gate_req          in  1     request, held until ``gate_grant``
gate_slot         in  1     slot of the picture that motion fetch works for
gate_parity       in  1     parity of that picture, as given with its start
gate_row          in  13    lowest luma row of the reference picture that the CTU row reaches
gate_grant        out 1     one-cycle grant
gate_final0       out 13    final-row counter of slot 0
gate_final1       out 13    final-row counter of slot 1
================= === ===== ==========================================================

Register port (north, ``pclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== ==========================================================
Pin               Dir Width Description
================= === ===== ==========================================================
csr_req           in  1     access request, four-phase
csr_write         in  1     1 for a write
csr_addr          in  10    word address
csr_wdata         in  32    write data
csr_ack           out 1     access done
csr_rdata         out 32    read data, valid while ``csr_ack`` is high
================= === ===== ==========================================================

Scan (south)
~~~~~~~~~~~~

================= === ===== ==========================================================
Pin               Dir Width Description
================= === ===== ==========================================================
scan_en           in  1     shift enable, also the clock gates' test enable
scan_in           in  17    chain inputs: 0 to 15 on ``clk``, 16 on ``pclk``
scan_out          out 17    chain outputs, tied low in the RTL and stitched after placement
================= === ===== ==========================================================

Register port protocol
----------------------

An access is a four-phase handshake on ``pclk``. You drive ``csr_write``, ``csr_addr`` and ``csr_wdata`` and raise ``csr_req``. The port performs the access and raises ``csr_ack``, with ``csr_rdata`` valid for a read. You lower ``csr_req``, and the port lowers ``csr_ack``. A new request may be raised once ``csr_ack`` is low. The inputs must be stable while ``csr_req`` is high. ``csr_ack`` rises no earlier than the second edge after ``csr_req`` is sampled high.

``csr_ack`` falls at the first ``pclk`` edge after ``prst_n`` falls and stays low while ``prst_n`` is low. After ``prst_n`` rises, the port acknowledges nothing until its synchronized view of the core has refilled, which takes three ``pclk`` edges after the reset synchronizer releases.

Register map
------------

Addresses are 32-bit word addresses. Unmapped addresses read as 0 and ignore writes, and every access is acknowledged. Bits outside a register's fields read as 0 and ignore writes.

=============== ======================= ====== ==========================================================
Address         Name                    Access Description
=============== ======================= ====== ==========================================================
0x000 to 0x047  COEF (slot 0)           W      coefficient store halves of sets 0 to 17
0x048 to 0x08F  COEF (slot 1)           W      coefficient store halves of sets 18 to 35
0x100 + 8s      WIDTH[s]                RW     luma columns received, bits 11:0 (16 to 2048, multiple of 8)
0x101 + 8s      HEIGHT[s]               RW     luma rows, bits 12:0 (8 to 4320, even)
0x102 + 8s      OWNED[s]                RW     first owned group in bits 8:0, last owned group in bits 24:16
0x103 + 8s      REGION_X[s]             RW     CTU column bounds bx0, bx1, bx2 in bits 5:0, 13:8, 21:16
0x104 + 8s      REGION_Y[s]             RW     CTU row bounds by0, by1, by2 in bits 6:0, 14:8, 22:16
0x105 + 8s      START[s]                W      bit 0 starts slot s, bit 1 is the picture's parity
0x106 + 8s      CONTROL[s]              RW     bit 0 SAO_OFF, bit 1 ALF_OFF (release 1.2, ECO 1), bit 2 WHOLE (release 1.4, ECO 2)
0x110           STATUS                  R/W1C  see below
0x120 + 4s + w  PATCH[s][w] (w = 0..2)  RW     CTU rows ``32w`` to ``32w+31`` that begin a patch, one bit a row
=============== ======================= ====== ==========================================================

``s`` is the slot, 0 or 1. COEF reads return 0, and START reads as 0. Writes to 0x090 to 0x0FF are ignored. In releases 1.0 and 1.1, CONTROL does not exist and its addresses are unmapped. In releases 1.0 to 1.9, PATCH does not exist and its addresses are unmapped.

Coefficient halves
~~~~~~~~~~~~~~~~~~

COEF address ``a`` writes half ``a[0]`` of store word ``a >> 1``. Set ``k`` (0 to 35) occupies words ``2k`` and ``2k+1``. For slot ``s``, sets ``18s`` to ``18s+15`` are the luma sets of regions 0 to 15, set ``18s+16`` is Cb and set ``18s+17`` is Cr.

===== ===== ========================================================
Word  Half  Bits 7:0, 15:8, 23:16, 31:24
===== ===== ========================================================
2k    0     c0, c1, c2, c3
2k    1     c4, c5, c6, c7
2k+1  0     c8, unused, unused, unused
2k+1  1     unused
===== ===== ========================================================

Each coefficient is a signed 8-bit number.

Geometry
~~~~~~~~

A group is four luma columns, or two chroma columns. Group ``g`` holds luma columns ``4g`` to ``4g+3`` and chroma columns ``2g`` and ``2g+1``. Results of a column pair are sent east only when the pair lies in an owned group, from OWNED's first to its last group, both included. Set the first group to 0 and the last to ``WIDTH/4 - 1`` to send every column.

The luma coefficient set of a CTU follows its region. For a CTU at CTU column ``c`` and CTU row ``r`` (64 luma samples a side), ``rx`` is the number of the bounds bx0, bx1 and bx2 that are at most ``c``, and ``ry`` the number of by0, by1 and by2 that are at most ``r``. The region is ``4 ry + rx``. Chroma CTUs take the region of the luma CTU at the same place, but use the Cb or Cr set.

CONTROL
~~~~~~~

CONTROL was added by ECO 1 in release 1.2. It lets you bring up the writeback path and each filter without the deblocker's help, and it applies a picture-level enable of either filter with one write.

===== =============== ====== ==============================================================
Bit   Name            Access Description
===== =============== ====== ==============================================================
0     SAO_OFF         RW     every CTU of the next picture acts as ``sao_mode`` 0, carried rows included
1     ALF_OFF         RW     every CTU of the next picture acts as ``alf_on`` 0
2     WHOLE           RW     the gate grants the next picture's requests only once the other picture ends
31:3  unused          R      read as 0
===== =============== ====== ==============================================================

CONTROL is written like the geometry registers. A write while the slot is busy in the port's view is refused, sets ERR_WRITE and leaves all three bits unchanged. CONTROL resets to 0, and ``prst_n`` clears it as it clears the geometry. The core copies it with the geometry when it takes the start, so a change of CONTROL never reaches a running picture. With SAO_OFF and ALF_OFF both set, the results are the deblocked samples.

WHOLE was added by ECO 2 in release 1.4, on revision B. With it set, a gate request for the slot's picture is granted only when the slot no longer holds the later picture or the other slot is idle, and the other slot's final-row counter no longer grants it (see the specification's whole-picture rule). It changes no sample and no other pin. Set it before the START write, together with the other CONTROL bits: write CONTROL with bit 2 set, then START. A slot that holds the earlier picture is not affected by its own WHOLE. The gate's copy cannot be read: after a port reset CONTROL reads 0, while the running picture keeps the WHOLE of its start. In releases 1.0 to 1.3, bit 2 of CONTROL is unused and reads as 0.

=============================================== =====================================================================================
Case, with WHOLE                                Outcome
=============================================== =====================================================================================
Request for the later slot, counter above row   not granted while the other picture runs; granted by the decision in the cycle after
                                                the transfer of the other picture's last result
Request in the cycle of the slot's own start    decided with the start's copy of WHOLE
Request in the cycle of the other slot's start  granted if the parity matches, because the slot no longer holds the later picture
Request as the other slot sends its last result the cycle of the transfer still waits; the decision in the next cycle grants
Both slots with WHOLE set                       each request is judged by its own slot's copy: the later slot waits for the earlier
                                                picture to end, the earlier slot's requests are granted as before
Earlier slot alone with WHOLE set               no effect; every decision is the counter rule's
Port reset alone with a picture running         CONTROL reads 0 in the port; the gate keeps its copy, so the running picture's
                                                requests still wait for the other picture
Core reset alone with a picture running         both pictures abandoned and the gate's copies cleared; no request is granted until a
                                                start, which copies the port's CONTROL again
=============================================== =====================================================================================

PATCH
~~~~~

Bit ``b`` of PATCH[s][w] set means that CTU row ``32w + b`` of slot ``s`` begins a patch with cross-patch loop filtering off (:doc:`specification`, Patch boundaries). Bit 0 of word 0 and bits 31:4 of word 2 are not stored, so the registers mark CTU rows 1 to 67. Bits of rows below the picture's last CTU row are ignored. PATCH is written like the geometry: a write while the slot is busy in the port's view is refused and sets ERR_WRITE, ``prst_n`` clears it, and the core copies it with the geometry when it takes the start. It resets to 0 and keeps its value from one picture to the next.

STATUS
~~~~~~

===== =============== ====== ==============================================================
Bit   Name            Access Description
===== =============== ====== ==============================================================
0     BUSY0           R      slot 0 is busy in the port's view
1     BUSY1           R      slot 1 is busy in the port's view
2     CORE_READY      R      the core is out of reset, synchronized
8     ERR_WRITE       W1C    a COEF, geometry, CONTROL or PATCH write to a busy slot was refused
9     ERR_START       W1C    a start of a busy slot, or while the core was not ready, was refused
10    CORE_RESET      W1C    set when the port, out of its own reset, sees CORE_READY fall, which also cancels pending starts
===== =============== ====== ==============================================================

A slot is busy in the port's view from the write of its START until the core's busy level for it (:doc:`specification`, Picture end), through a two-stage synchronizer, is low. That synchronizer is set to busy by ``prst_n``. BUSY falls within 2 ``clk`` and 4 ``pclk`` edges of the transfer of ``out_picture_end``, or of the edge at which the scan takes the picture's last slot where that comes later. CORE_READY falls within 1 ``clk`` and 4 ``pclk`` edges of ``rst_n`` falling, and rises within 19 ``clk`` and 4 ``pclk`` edges of ``rst_n`` rising.

Starts
------

A START write to an idle slot, while CORE_READY is 1, raises that slot's start request toward the core. A START write with bit 0 clear does nothing. The request carries the slot's geometry, CONTROL, PATCH and the parity bit, which cannot change while it is up because writes to a busy slot are refused. The core acts on a request that it has seen low since its own reset. It copies them, marks the slot busy, makes it the slot that holds the later picture, clears its final-row counter and raises its acknowledge. The port then lowers the request and the core lowers the acknowledge. A start is acknowledged and does nothing when its geometry is out of range: WIDTH below 16 or above 2048, HEIGHT below 8 or above 4320, or an OWNED last group below its first group or at or beyond ``WIDTH/4``. BUSY shows the slot busy until that handshake ends, within 12 ``pclk`` cycles of the START access. WIDTH bits 2:0 and HEIGHT bit 0 are not stored and read as 0. Every register resets to 0, so with REGION_X and REGION_Y at reset every CTU is in region 15.

The core keeps the slot busy until the end of its picture (:doc:`specification`, Picture end).

Collisions
----------

================================================== ==============================================================================
Case                                               Outcome
================================================== ==============================================================================
COEF, geometry or PATCH write to a busy slot       refused, ERR_WRITE set, the register or set unchanged
CONTROL write to a busy slot                       refused, ERR_WRITE set, CONTROL unchanged; the running picture keeps the core's copy
Port reset with a picture running                  CONTROL and the geometry cleared in the port; the core finishes the picture with its copy of both
Core reset with a picture running                  the picture is abandoned; CONTROL keeps its value in the port and is copied again at the next start
Gate request with WHOLE set on its slot            see the table under CONTROL
START of a busy slot                               refused, ERR_START set
START while CORE_READY is 0                        refused, ERR_START set
Write or START after the last result, scan running refused as for any busy slot, because BUSY reads 1 until the scan has taken its last slot
COEF write against a core read of the store        cannot meet on one set, because the core reads only the sets of busy slots
Gate request in the same cycle as a start          the decision uses the state after the start (see the specification)
Gate request in the same cycle as a completion     the decision uses the state after the completion
Gate request while the other slot's scan runs on   the other slot counts as idle from the transfer of its last result, while its BUSY still reads 1
Core reset alone (``rst_n``)                       both pictures are abandoned, counters cleared, outputs idle; the port cancels pending starts and sets CORE_RESET
Port reset alone (``prst_n``)                      port registers cleared; the core finishes its pictures with the geometry it copied
Access in the first cycle after ``prst_n``         not acknowledged until the busy view has refilled; then handled as in any other cycle
Start request raised just before a port reset      the request falls with the reset; the core either starts with the geometry written before the reset or does not start
Transfer at the first edge after ``rst_n`` falls   not taken, because ``in0_ready`` and ``in1_ready`` are low while ``rst_n`` is low
Result offered as ``rst_n`` falls                  can still be taken at the first edge after the fall (see Core reset at the pins)
Transfer in the first cycle after ``rst_n``        not taken, because every slot is idle; ``in_ready`` stays low until a start
================================================== ==============================================================================

If both slots are started in the same cycle, slot 1 holds the later picture.

Core reset at the pins
----------------------

A core reset changes the ``clk`` outputs as follows. The register port's pins are not affected.

=============================================== ======================================================================
Pins                                            From the fall of ``rst_n``
=============================================== ======================================================================
``in0_ready``, ``in1_ready``                    low from the fall on while ``rst_n`` is low, because each is its register gated by ``rst_n`` itself
``out0_valid``, ``out1_valid`` and their flags  driven by their registers alone: at the first ``clk`` edge after the fall they still show what the edge before decided, and they are low from that edge on
``gate_grant``                                  as ``out0_valid``
``gate_final0``, ``gate_final1``                as ``out0_valid``, and 0 from the first edge after the fall on
=============================================== ======================================================================

So no transfer is taken at an edge at which ``rst_n`` is low, and a result offered before the fall can still be taken at the first edge after it. This holds for a fall of ``rst_n`` that reaches its pin within 444.5 ps after a ``clk`` edge, its input budget: both ready pins are then low in time for the next edge. A later fall takes effect at the edge after next, and the ready pins can then change inside the deblocker's setup window at the next edge. Drive ``rst_n`` from a source timed to ``clk``, as the chip's reset controller is.

Releases 1.0 to 1.9 drive ``in0_ready`` and ``in1_ready`` from their registers alone, so that at the first edge after the fall they still show what the edge before decided, and a transfer taken at that edge is lost. They gate ``out0_valid`` and ``out1_valid`` with the synchronized core reset, so that both fall as soon as ``rst_n`` falls.
