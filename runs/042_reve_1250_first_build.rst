Run 042: revision E at 1,250 MHz, first build
=============================================

``make gds REV=E GRADE=1250`` built revision E's copy at 800 ps into ``build/1250/reve`` with the files of commit b4c5eca, revision E's margins of 7, 7 and 5 ps and the route fault rounds. It was made before the plan (:doc:`../doc/reve_1250`) was written, to see where the flow stands at 800 ps, and its reports are those that the plan's review read. ``make signoff REV=E GRADE=1250`` then ran the whole sign-off with the shift constraints of release 1.7, and the project's measurements followed.

Synthesis
---------

Synthesis at 800 ps gave 37,066 cells (36,225 at 889 ps) and estimated the clock as missed by 1 ps. Placement, scan stitching and repair then ran as for revision C.

Detailed routing
----------------

The first attempt stopped in the detail route stage, on extraction:

::

    [WARNING DRT-9910] 3 violations are left after 6 rounds; this layout does not close.
    violation type: Short
        srcs: net:_10910_ net:VDD
        bbox = (119.0640, 29.9040) - (119.1000, 29.9280) on Layer M4
    [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

Net ``_10910_`` is the coefficient store's ``rdata_out[40]``. The macro's abstract puts that pin 24 nm from the west end of one of its own M4 supply straps, and ``rdata_out[41]`` likewise beside a VSS strap. Revision E at 1,125 MHz left three spacing faults at the same pins, which its ECO cleared, but no short. A second attempt removed the wires of the named net alone and routed it again, twice: the fault moved between ``rdata_out[40]`` and ``rdata_out[41]`` in each round, and the ECO's extraction stopped on the short. The kept form (``flow/route_faults.tcl``) also removes the wires of the nets on the macro's pins within 1 um of each fault, 15 nets, and cleared the faults in its third round. Both stages then ended with empty reports.

Sign-off
--------

Every check passed but ``record``, which has no row for ``celle_alf_1250_reve`` yet: SIGNOFF FAIL, 28 passed. The own checks passed: fan-out worst 23 loads, SLVT 22.2%, four-state 12 of 12, latency 11 cycles in RTL and netlist, 17 chains shift, and the bad inputs. The spare check passed, the compact outline's targets found 0 failures, and the comparison with revision C passed on both final netlists, 13 runs and 692,157 transfers equal cycle by cycle.

=================================== ===================== =====================
Figure                              Plan                  First build
=================================== ===================== =====================
setup, func, SS / TT / FF (ps)      about +25 at SS       +26.2 / +114.9 / +159.1
hold, func, SS / TT / FF (ps)       about +8 at FF        +19.9 / +12.2 / +7.9
setup, shift, SS (ps)                                     +4,541.1
register clock skew (ps)            at most 31.5          28.7
port register skew (ps)                                   12.9
clock insertion at SS (ps)                                285.5
power at the workload (mW)          about 76              76.44 (estimate)
IR drop, VDD (estimate)             about 2.3%            2.25%
placed cells                        about 43,500          42,798
cell area (um2)                                           7,467.7
tightest global-route area          at most 111%          97%
hold buffers, all and SRAM inputs   about 1,800, at most  1,553 and 1
                                    10
=================================== ===================== =====================

The worst setup path at SS is the reset bound, ``rst_n`` to ``u_core_reset.second_stage`` (+26.2 ps), and the worst register path the gate input ``gate_req`` to ``u_gate.request`` (+29.7 ps), with 13 of the 16 endpoints under 50 ps on the gate's row inputs. The ALF product stages, which bound revision B at 1,250 MHz and revision E at 1,125 MHz, keep +83.2 ps and more: synthesis at 800 ps sized them for the period, with 22.2% SLVT cells against 7.8% at 889 ps.

Hold margins
------------

``make hold-margin REV=E GRADE=1250`` compared each endpoint's hold slack as the tree and global route stages estimated it, and as the flow's extraction reads it on the final layout, with sign-off's extracted slack at FF:

=============================== ============= =================== ==================
Estimate                        Endpoints     Loss of 99% (ps)    Worst loss (ps)
                                under 40 ps
=============================== ============= =================== ==================
placement, after the tree       14,026        4.9                 20.5
global routes                   14,333        5.2                 12.2
flow's extraction (under 30 ps) 9,828         1.6                 3.6
=============================== ============= =================== ==================

So the grade's margins are 5 ps after the tree, 6 ps on the global routes and 4 ps in the ECO, built in run 043.

SRAM clocks and hold buffers
----------------------------

``make macro-clocks REV=E GRADE=1250`` at FF put the row stores 45.8 to 59.9 ps, the delay lines 71.3 and 59.1 ps and the read port 55.8 ps ahead of the register mean (174.7 ps), and the write port 2.0 ps ahead of the port clock's. ``make hold-buffers`` found 1,553 hold buffers: none on the row stores, the delay lines or the read port, 1 on the write port, 274 on register D inputs, 1,254 on scan inputs, 19 on other logic and 5 that serve scan inputs and other logic, 111.7 um2 and 0.108 mW (estimate). ``make clock-slews`` found no clock pin over 60 ps at TT.

What failed or was not run
--------------------------

``make stream-power REV=E GRADE=1250`` failed on this build: the second build (run 043) rewrote ``build/1250/reve/final`` while the stream's netlist runs went on, so 458 pins of the layout sat on nets that the activity lacked. The stream power was measured on the second build. The first build was not read back through its views.
