Celle-ALF specification
=======================

Celle-ALF applies sample adaptive offset (SAO) and the adaptive loop filter (ALF) to two pictures at once, for one vertical quarter of an 8K AVS3 picture. Each picture is handled by its own slot: its own input, two lanes, memories and output. The slots share the coefficient store, the register port and the dependency gate. The core clock is 889 ps. Pins and registers are in :doc:`interface`.

The rules are those of revision G (level ``celle_alf_revg``), which filters as the AVS3 standard does. Where the released configurations, releases 1.0 to 1.9, behave differently, the rule says so.

Video format
------------

Samples are 10 bits, 4:2:0. A CTU is 64 x 64 luma samples and 32 x 32 samples of each chroma component. A slot receives ``W`` luma columns (WIDTH) and ``H`` luma rows (HEIGHT). Each chroma component is ``W/2`` by ``H/2``. In the rules below, ``Wc`` and ``Hc`` are the width and height of the component being processed, and ``B`` is its CTU height (64 for luma, 32 for chroma).

Bands and scan order
--------------------

A band is one CTU row. Band ``n`` covers component rows ``Bn`` to ``Bn+B-1``, and the picture has ``ceil(H/64)`` bands. Within a band, the deblocker sends all of luma, then Cb, then Cr. A component is sent as column pairs, left to right. Pair ``p`` holds columns ``2p`` and ``2p+1``. A pair is sent top to bottom, one row per transfer.

The design scans a band of one component as ``Wc/2 + 2`` column pairs. Each pair has the same sequence of slots:

1. four carried slots, rows ``Bn-4`` to ``Bn-1``, read from the row store (not in band 0);
2. one input slot for each row of the band in the picture, rows ``Bn`` to ``min(Bn+B, Hc)-1``;
3. four padding slots below the picture, in the last band only.

The last two pairs of each band and component are padding pairs. They have the same slot sequence and take no input. A slot takes at most one cycle, and the scan takes at most one slot a cycle.

=========================== ============================= =========================== ===========================
Band                        Scanned rows                  Filtered rows               Kept for the next band
=========================== ============================= =========================== ===========================
0, not last                 0 to B-1                      0 to B-5                    B-4 to B-1
n > 0, not last             Bn-4 to Bn+B-1                Bn-4 to Bn+B-5              Bn+B-4 to Bn+B-1
last (n > 0)                Bn-4 to Hc-1, then 4 padding  Bn-4 to Hc-1                none
only band (n = 0, last)     0 to Hc-1, then 4 padding     0 to Hc-1                   none
=========================== ============================= =========================== ===========================

For example, a luma picture of 1920 x 200 has four bands. Band 1 scans luma rows 60 to 127 in 68 slots a pair and filters rows 60 to 123. Band 3 scans rows 188 to 199 and four padding slots, 16 slots a pair, and filters rows 188 to 199.

Units and boundaries
--------------------

The filtered rows of a band form a unit, from row ``top`` to row ``bot``, except at a patch boundary (see Patch boundaries). The boundary between two units, four rows above a CTU row boundary, is a virtual boundary. ALF reads no sample outside the unit of the sample that it filters. SAO reads across a virtual boundary and stops only at the edges of the picture and at a patch boundary.

For a sample at row ``y`` and column ``x`` of a unit, ALF can reach ``dt = min(y - top, 3)`` rows up, ``db = min(bot - y, 3)`` rows down, ``dl = min(x, 3)`` columns to the left and ``dr = min(Wc - 1 - x, 3)`` columns to the right.

The left and right columns of the received width are treated as picture edges even where they are overlap columns. Overlap columns are not owned, so their results are not sent.

Releases 1.0 to 1.9 stop SAO at a virtual boundary as well, so that neither filter reads outside the sample's unit.

Patch boundaries
~~~~~~~~~~~~~~~~

A picture can be coded in patches with cross-patch loop filtering off. The block filters such a picture when every patch is a run of whole CTU rows of the received width, and the PATCH registers mark each CTU row that begins a patch (:doc:`interface`, PATCH). The scan is the same as without patches. When CTU row ``n`` begins a patch, band ``n`` scans its carried rows as usual, and:

- no SAO neighbour is available across the boundary, between rows ``Bn-1`` and ``Bn``;
- the carried rows ``Bn-4`` to ``Bn-1`` take no ALF, so their results are their SAO results;
- the unit of band ``n`` starts at row ``Bn``.

The unit of band ``n-1`` still ends at row ``Bn-5``, so the four rows above the boundary belong to no unit. They take the SAO parameters of CTU row ``n`` like any carried row, and their results are sent in band ``n``. A picture whose patches also split CTU rows into columns, with cross-patch loop filtering off, is outside what the block filters.

For example, take a luma picture of 128 x 192 with CTU row 2 beginning a patch, SAO off, ``alf_on`` 1, c3 = 16, c8 = 32 and the other coefficients 0. Column 40 is 100 in rows 122 and 126, 200 in rows 123 and 127, and 0 in row 124. Row 127 keeps 200. Row 123, the last row of band 1's unit, becomes ``(32 x 200 + 16 x (100 + 200) + 32) >> 6`` = 175.

Releases 1.0 to 1.9 have no PATCH registers and filter across every patch boundary.

SAO
---

SAO works on deblocked samples. Let ``a`` be the sample and ``o0`` to ``o3`` the offsets of its CTU (see Parameters and coefficient sets). A neighbour at row ``y+dy`` and column ``x+dx`` is available when it lies in the picture (``0 <= x+dx <= Wc-1`` and ``0 <= y+dy <= Hc-1``) and on the same side of every patch boundary as the sample.

Band class (``sao_mode`` 1): the four offset bands are ``b0 = sao_band``, ``b1 = sao_band + 1``, ``b2 = sao_second_band`` and ``b3 = sao_second_band + 1``, each modulo 32. A sample in band ``a >> 5`` takes the offset ``ok`` of the first ``k`` from 0 to 3 whose ``bk`` is that band, and 0 when there is none.

Edge classes (``sao_mode`` 2 to 5) compare ``a`` with two neighbours:

========= ==================== ====================
Mode      Neighbour n0 (dy,dx) Neighbour n1 (dy,dx)
========= ==================== ====================
2 (0)     (0, -1)              (0, +1)
3 (90)    (-1, 0)              (+1, 0)
4 (135)   (-1, -1)             (+1, +1)
5 (45)    (-1, +1)             (+1, -1)
========= ==================== ====================

If either neighbour is unavailable the offset is 0. Otherwise ``e = sign(a - n0) + sign(a - n1)``, and the offset is ``o0`` for ``e = -2``, ``o1`` for ``-1``, 0 for 0, ``o2`` for ``+1`` and ``o3`` for ``+2``.

The SAO result is ``clip(a + offset, 0, 1023)``. Modes 0, 6 and 7 pass ``a`` through.

The edge classes of row ``Bn-4``, the first carried row of band ``n``, compare it with row ``Bn-5``, which band ``n`` does not scan. The row store therefore keeps, with the four carried rows, the signs of each sample of row ``Bn-4`` against its upper-left, upper and upper-right neighbours, taken in band ``n-1``. The result is the one that the samples would give.

For example, with ``sao_mode`` 3, ``o0`` = 3 and ``o1`` to ``o3`` = 0, ALF off, and rows 59, 60 and 61 of a column at 110, 100 and 110, row 60 (a carried row of band 1) has both neighbours available. Its edge sum is -2 and its result is 103. With ``sao_mode`` 1, ``sao_band`` 10, ``sao_second_band`` 14 and ``o2`` = 5, a sample of 450 (band 14) becomes 455.

Releases 1.0 to 1.9 take a neighbour as available only inside the sample's unit, so row 60 of the first example passes through as 100. Their band class has no second band position. It gives ``ok`` where ``(band - sao_band) mod 32`` is ``k`` with ``k < 4``, and 0 otherwise, so the sample of 450 stays 450.

ALF
---

ALF works on SAO results. Coefficient ``ck`` (k = 0 to 7) weights a pair of taps, at ``(dy, dx)`` and ``(-dy, -dx)`` away from every boundary, and ``c8`` weights the sample itself:

==== ========== ==== ==========
k    (dy, dx)   k    (dy, dx)
==== ========== ==== ==========
0    (-3, 0)    4    (-1, +1)
1    (-2, 0)    5    (0, -3)
2    (-1, -1)   6    (0, -2)
3    (-1, 0)    7    (0, -1)
==== ========== ==== ==========

Near a boundary each tap is limited on its own side, by the distances of Units and boundaries:

- The vertical taps at ``(-m, 0)`` and ``(+m, 0)`` (c0, c1 and c3, with m = 3, 2 and 1) read rows ``y - min(m, dt)`` and ``y + min(m, db)``.
- The horizontal taps at ``(0, -m)`` and ``(0, +m)`` (c5, c6 and c7) read columns ``x - min(m, dl)`` and ``x + min(m, dr)``.
- A diagonal tap (c2 and c4) above the sample reads row ``y-1`` when ``dt >= 1``, and one below it row ``y+1`` when ``db >= 1``, and row ``y`` otherwise. A tap to the left reads column ``x-1`` when ``dl >= 1``, and one to the right column ``x+1`` when ``dr >= 1``, and column ``x`` otherwise.
- At a corner of a CTU, a diagonal tap that reads row ``y`` also reads column ``x`` when it lies to the left of a sample in the CTU's first column (``x mod B = 0``) or to the right of a sample in the CTU's last column (``x mod B = B-1``).

With ``s`` the SAO result at each tap as it is read,

``sum = c8 s(y, x) + sum over k of ck (first tap + second tap)``

``alf = clip((sum + 32) >> 6, 0, 1023)``, where ``>>`` is an arithmetic shift. A pair sum reaches 2046, so the products are formed as 11-bit unsigned by 8-bit signed numbers.

The result is ``alf`` when the sample's ``alf_on`` is 1, and the SAO result otherwise.

For example, in a flat area of 600 with c0 to c7 at 2 and c8 at 32, the sum is 16 x 2 x 600 + 32 x 600 = 38,400 and the result is 600. With SAO off, ``alf_on`` 1, c3 = 16, c8 = 32 and the other coefficients 0, and rows 0 and 1 of a column at 100 and 200, row 0 reads row 0 above and row 1 below, so its result is ``(32 x 100 + 16 x (100 + 200) + 32) >> 6`` = 125.

Releases 1.0 to 1.9 pull both taps of a pair in by the same amount, so the filter stays point symmetric at a boundary. Each tap ``(dy, dx)`` becomes ``(sign(dy) min(|dy|, dv), sign(dx) min(|dx|, dh))`` with ``dv = min(dt, db)`` and ``dh = min(dl, dr)``, and there is no corner rule. Row 0 of the second example then reads row 0 for both taps of c3 and gives 100.

Parameters and coefficient sets
-------------------------------

A sample at row ``y`` and column ``x`` takes its SAO class, band positions and offsets from the CTU that holds ``(y+4, x+4)``, and its ``alf_on`` and luma region from the CTU that holds ``(y+4, x)``, each coordinate first limited to the picture. So every row of band ``n``, its carried rows included, takes CTU row ``n``. Along a band, the SAO parameters of CTU column ``c`` hold from column ``Bc - 4`` on and its ALF parameters from column ``Bc`` on. The columns that take the SAO parameters of CTU ``c`` are its SAO block. The luma set is ``18s + region``, Cb uses ``18s+16`` and Cr ``18s+17``, where ``s`` is the slot.

For example, with CTU row 0 at ``sao_mode`` 0 and ``alf_on`` 0, and CTU row 1 at ``sao_mode`` 1 and ``alf_on`` 1, rows 60 to 63 take CTU row 1's band offset and ALF. Columns 60 to 63 of a band take CTU column 1's SAO parameters and CTU column 0's ``alf_on``.

Releases 1.0 to 1.9 give every sample the parameters of its own CTU, so their carried rows ``Bn-4`` to ``Bn-1`` take those of CTU row ``n-1``.

Filter bypass
~~~~~~~~~~~~~

Release 1.2 adds the register CONTROL to each slot by ECO 1. It is copied with the geometry when the core takes the slot's start, and the copy holds for the whole picture. With SAO_OFF set, every CTU of the picture acts as ``sao_mode`` 0, in every component and in the carried rows, so each SAO result is the deblocked sample. With ALF_OFF set, every CTU acts as ``alf_on`` 0, so each result is the SAO result. With both set, the results are the deblocked samples. The bypass changes no other rule: the scan, the padding slots, the latency, the output order and flags, the final-row counters and the gate behave as for any picture, and the coefficient sets are still read. Releases 1.0 and 1.1 have no CONTROL register and filter every picture as its CTU parameters say.

Results and output order
------------------------

A result is sent for every filtered sample of every owned pair. One transfer carries the two results of one row of a pair. The order is the scan order: band, component, pair and row. The results of pair ``p`` leave while the scan works on pair ``p+2``.

Delay line
----------

Each slot's record is kept for the same slot of the next pair. The record holds the slot's two deblocked samples and the six newest SAO results of the row above it. Records are written two slots to a word, an even slot together with the odd slot after it.

A pair with an odd number of slots has no partner for its last slot. That happens only in the last band of a chroma component whose last band has an odd number of rows, which needs ``Hc`` odd (HEIGHT = 2 mod 4). The last slot is then the fourth padding slot, row ``Hc+3``, and its record is not kept. In the next pair that slot gets the word read last instead, which holds a record of rows below the picture too.

No result depends on the record of that slot. It holds deblocked samples of row ``Hc+3`` and SAO results of row ``Hc+2``, both below the picture. The last unit ends at ``bot = Hc-1``, so a filtered sample has no available SAO neighbour below row ``Hc-1``, and ``db`` keeps every ALF tap at or above that row. Row ``Hc+3`` is only ever the lower SAO neighbour of row ``Hc+2``, which is not a result. For example, a picture 66 rows high has chroma planes of 33 rows, and their last band scans the carried rows 28 to 31, row 32 and four padding slots: 9 slots a pair, of which the ninth is not kept.

Latency
-------

The window of the sample at row ``y`` and column ``x`` is the 9 x 9 footprint of rows ``y-4`` to ``y+4`` and columns ``x-4`` to ``x+4``, whatever the boundary rules replace inside it. The slot that completes it is the slot of row ``y+4`` in the pair that holds column ``x+4``: for both samples of pair ``p``, the slot of row ``y+4`` in pair ``p+2``. That slot is an input slot inside the picture, and a padding slot below the picture or in a padding pair.

The latency of a result is the number of rising edges from the edge that takes its completing slot to the edge that transfers it east, less the refused edges among them, the first edge included. So a result is transferred 11 edges after the edge that takes its completing slot, plus one edge for each refused edge from that edge on. An input slot is taken at the edge of its input transfer. A slot that needs no input is taken at the first edge after the previous slot that does not follow a refused edge.

The latency is 11 cycles for every result, within the limit of 15: the input register, eight pipeline stages, the output queue and the output register. Time that a result waits while the writeback refuses it is not counted. The scan gives up the slot at the edge after each refused edge, so no two slots are taken with only refused edges between them. The output queue holds each result until the eleventh edge that is not refused, counted from its slot's edge, and offers it then. A result is therefore never sent early because an input gap drained the queue, and never late because of an earlier refusal. For example:

- Row 59 of band 0 (luma) is completed by the slot of row 63 in pair ``p+2``, an input slot. Its window reaches rows 60 to 63 of band 1's unit, of which only row 60 is read, by the SAO of row 59.
- Row 199 of a picture 200 rows high is completed by the fourth padding slot of its pair, taken four cycles after the slot of row 199 when no edge is refused.
- The last pair of a band is completed by the second padding pair.

Picture end
-----------

The core holds a slot busy from the start of its picture until the picture's last result has been transferred and its scan has taken the last slot of the last band, whichever comes later. The scan still takes input after the last result when OWNED's last group lies left of the picture's last group, and every input transfer of the picture is taken while the slot is busy. STATUS shows this busy level, and the register port refuses a START of the slot and writes to it while it lasts (:doc:`interface`, STATUS). The dependency gate counts the slot as idle from the transfer of the last result, because every row of the picture is final from then on.

For example, slot 0 with WIDTH 128, HEIGHT 120 and OWNED groups 0 to 15 sends its last result while the scan is in pair 18 of the last band's Cr. The slot stays busy, takes the transfers that remain of that Cr band, and goes idle once the scan has taken the last padding slot. A gate request for slot 1 with WHOLE set is granted by the decision in the cycle after that last result, while BUSY0 still reads 1.

Releases 1.0 to 1.9 end the busy level at the transfer of the last result and take no input after it, so the remaining transfers of such a picture are left untaken.

Dependency gate
---------------

Each slot has a final-row counter, shown on ``gate_final0`` and ``gate_final1``. It is 0 after a core reset and after its slot starts a picture. From the edge after the transfer of the last result of band ``n``, the counter is ``64n + 56``, or ``H`` for the last band. The counter changes at the edge that transfers the band's last result, so the pins show the new value from the next edge on. The gate's decision in the cycle after that transfer already uses the new value. At that point luma rows up to ``64n+59`` and chroma rows up to ``32n+27`` (luma ``64n+55``) have been accepted.

The slot started last holds the later picture. Motion fetch raises ``gate_req`` with ``gate_slot`` (``s``), ``gate_parity`` and ``gate_row``, and holds them until ``gate_grant``. The request is registered at the pin. In the cycle after it is registered, the gate grants when slot ``s`` has started a picture since the core's reset, that start carried ``gate_parity``, and one of these holds for the other slot ``o``:

- slot ``s`` no longer holds the later picture, because ``o`` started a newer one;
- ``o`` is idle (see Picture end);
- ``o``'s final-row counter is above ``gate_row``.

The decision uses the state after any start or completion in the same cycle. While it fails the request waits and is decided again in each cycle. ``gate_grant`` is high for one cycle. After a grant the gate takes a new request only once ``gate_req`` has been low.

For example, slot 0 filters picture 0 with parity 0 and its counter is 120. Motion fetch raises a request for slot 1, parity 1, row 100, before slot 1's start. The gate waits for that start. Once slot 1 is started with parity 1 it holds the later picture, and the gate grants at once, because 120 is above 100.

Whole-picture rule
~~~~~~~~~~~~~~~~~~

Release 1.4 adds bit 2 of CONTROL, WHOLE, by ECO 2 on revision B. It is a fallback for the case where the reference rows that motion fetch sends prove wrong: the later picture's motion fetch then waits for the whole earlier picture. The gate keeps a copy of WHOLE for each slot, taken from the core's copy of CONTROL at the slot's start, as it keeps the start's parity. The copy is 0 after a core reset and changes only at the slot's next start. A start whose geometry is out of range starts nothing and leaves the gate's copy as it was.

With the copy of slot ``s`` set, the third condition above no longer grants a request for slot ``s``. The gate then grants when ``s`` has started a picture with ``gate_parity`` and either ``s`` no longer holds the later picture or ``o`` is idle. The other slot's final-row counter is still shown on its pins and still counts as before, but it does not decide the request. With the copy clear, every decision is the one above, cycle for cycle.

The rule reads the copy of the requesting slot only, and a slot holds the later picture until the other slot starts, so a request for a later picture that has already ended still waits for the earlier one to end. Set on the slot that holds the earlier picture, WHOLE has no effect, because the first condition grants that slot's requests. The decision uses the state after any start in the same cycle, the start's copy of WHOLE included, and the state after any completion, so a request that waits for the other picture is granted by the decision in the cycle after the transfer of that picture's last result. The idle condition reads the other slot before a start in the same cycle, as in release 1.3. Both slots can start in one cycle only if two starts reach the core together, which the register port never does, because two START writes are two accesses at least five ``pclk`` edges apart. For example, slot 0 filters picture 0 and its counter is 120, and slot 1 was started with parity 1 and WHOLE set. A request for slot 1, row 100, is not granted, although 120 is above 100. The transfer of slot 0's last result sets its counter to ``H`` and makes slot 0 idle, and the decision in the next cycle grants.

Releases 1.0 to 1.3 have no WHOLE bit, and their gate grants on the counter rule alone.

Resets
------

A core reset (``rst_n``) abandons both pictures: the scans, lanes, queues and counters return to idle, the gate's copies of the parity and WHOLE and the gate's wait for ``gate_req`` to fall are cleared, and the start handshakes restart. The port domain sees CORE_READY fall, cancels pending starts and sets CORE_RESET. What the pins show at a core reset is in :doc:`interface` (Core reset at the pins). A port reset (``prst_n``) clears the port's registers and error bits, and the core finishes the pictures it has with the geometry it copied at their starts. Neither reset starts a picture. The coefficient store keeps its contents through both resets.
