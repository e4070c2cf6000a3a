Revision G
==========

Revision G is revision F at 1,125 MHz with SAO and ALF as the AVS3 standard defines them. It keeps revision F's macros, outline, floorplan and clock structure. Its west port changes, so it does not drop in for revision F, and its latency stays at 11 cycles for every sample, within the limit of 15. The level is ``celle_alf_revg``.

The rules were set against the AVS3 reference software (HPM, the loop filter functions ``filterOneCompRegion`` and ``check_filtering_unit_boundary_extension``, the SAO functions and the decoder's parsing of the SAO band positions) and against the open uavs3d decoder (``com_sao_lcu_row``, ``com_alf_lcu_row``). They stand in :doc:`specification` and :doc:`interface`, each with the example that a test holds and a sentence on what the released configurations do instead. This page gives the reasons for the design's choices and the sizes that follow from them.

Changes
-------

================================================ ===========================================================
Change against revision F                        Rule
================================================ ===========================================================
SAO reads across the virtual boundary            :doc:`specification`, Units and boundaries and SAO
band class with a second band position           :doc:`specification`, SAO, and :doc:`interface`, Sample inputs
ALF taps limited on their own side, CTU corners  :doc:`specification`, ALF
SAO from ``(y+4, x+4)``, ALF from ``(y+4, x)``   :doc:`specification`, Parameters and coefficient sets
patch boundaries and the PATCH registers         :doc:`specification`, Patch boundaries, and :doc:`interface`, PATCH
SAO fields one pair ahead on the west port       :doc:`interface`, Sample inputs
busy until the last result and the scan's end    :doc:`specification`, Picture end
ready pins gated by ``rst_n``                    :doc:`interface`, Core reset at the pins
================================================ ===========================================================

West port
---------

Every row of band ``n``, its carried rows included, takes its SAO parameters from CTU row ``n``, in the CTU column that holds ``x+4``. SAO works one row and one column behind the scan, so it filters the carried rows of a pair in the pair's slots 1 to 4, the last of them in the slot that takes the pair's first input transfer. Revision F gave the carried rows the parameters of CTU row ``n-1``, which the row store kept. Revision G's come from band ``n`` and only the deblocker has them at that time, so each transfer carries the parameters of the next pair, one pair ahead of their use. Because the SAO block of CTU ``c`` begins at column ``Bc - 4``, new fields are needed only on the pair before each block and on the last pair of a component, which the next component's first block follows. ALF works two pairs behind the scan, so it filters the carried rows of pair ``p`` after pair ``p``'s first transfer, and ``alf_on`` needs no look-ahead.

The loader loads only the sets of the band's own CTU row. It keeps the CTU records of the current and the next SAO block and of the current and the next ALF CTU, two of each a picture, selected by the scan's parity tags.

Row store
---------

SAO of a band's first carried row (row ``Bn-4``) needs its deblocked neighbours in row ``Bn-5``, which the row store does not keep. The store keeps, instead, the three signs of each of these samples against its upper-left, upper and upper-right neighbours, found in band ``n-1`` while the window holds both rows. That is 6 bits a column, 36 bits for the three pairs of a word. Sixteen of them fill the unused bits of the data word, and the other 20 go to a sign word, which holds the parts of 12 data words. With the CTU records of revision F gone, because no row takes the parameters of the CTU row above, a band of 2,048 columns takes 684 data words and 57 sign words of the 768. The signs of a component's last column are found in the first padding pair, after the component's last word has been written, so each component keeps them in a register of its own.

Patch boundaries
----------------

Both reference decoders end the unit of the band above a patch boundary four rows above it and start the next unit at the boundary, so the four rows between take no ALF. The scan therefore stays as it is at a patch boundary. The band that begins a patch scans those four rows as its carried rows, stops SAO between them and its own rows, and skips their ALF with a bit that travels with the ALF tag. The west port then delivers their SAO parameters, those of CTU row ``n``, in the band below the boundary as everywhere else, and the final-row counters keep their rule (:doc:`design_review`, H1 and H2).

Picture end
-----------

When OWNED's last group lies left of the picture's last group, the last result leaves while the scan still needs the input of the remaining pairs of the last band's Cr. Revision F went idle at the last result and left those transfers untaken. Revision G keeps the slot busy until its scan has taken the last slot, so that the deblocker can finish the picture, and STATUS and the refusal of a START follow that level. The dependency gate still counts the slot as idle from its last result, because every row is final from then on. Had the gate followed the longer level, a request with WHOLE set would have waited for the rest of the scan (:doc:`design_review`, H3).

Reset path
----------

Revision F's ready pins were registers, so at the first edge after ``rst_n`` fell they still offered a transfer that the core, already in reset, then dropped. Revision G gates each ready register with the ``rst_n`` pin itself. The path from the pin through the gate to a ready pin starts at the reset's input budget of 444.5 ps and ends at the ready pins' output budget of 355 ps, so at SS it has

``889 - 444.5 - 355 - 27 = 62.5 ps``

inside the block, the 27 ps being the setup uncertainty. An AND2x2 driving 4 fF takes 40.8 ps, which leaves about 25 um of wire (:doc:`design_review`, H4). So both ready pins stand next to ``rst_n`` at the centre of the west edge, ``in1_ready`` right below it and ``in0_ready`` right above the clock, and the gates must stand beside the pins. Revision F also gated ``out0_valid`` and ``out1_valid`` with the synchronized reset, which could change them at any time in the cycle. Revision G drives them from their registers alone, like ``gate_grant`` and the counters, so they change only at ``clk`` edges, and a result offered before the fall can still be taken at the first edge after it.

The reset synchronizer is placed beside ``rst_n`` too. Its bound leaves the reset half a period inside the block after the input budget, and revision F's placement put the synchronizer 228 um from its pin, where the path kept +27.8 ps at SS (run 047).
