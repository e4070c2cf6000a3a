Run 047: revision F, second build and sign-off
==============================================

``make gds REV=F`` built revision F again with its own hold margins (6, 8 and 6 ps, run 046), the spare plan's reach along the south edge and the route fault rounds from a fresh check, and ``make signoff REV=F SIGNOFF_ARGS="-j 4"`` signed it off, at commit 6dde357.

Build
-----

The first attempt stopped in the detail route stage: the router left a short at the coefficient store's ``rdata_out[40]``, beside the macro's own supply strap, and extraction refused the layout:

::

    [WARNING DRT-9910] 3 violations are left after 6 rounds; this layout does not close.
    [WARNING RCX-0572] Net _10910_ touches metal of another net.
    [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

The rounds on the router's own report had not moved the same pins' faults in three rounds on build 3, while one round from a fresh check had cleared them in build 3's ECO. The detail route stage now takes its rounds from the fresh check too (``checked_route_fault_rounds``), and one round of the 15 nets at the pins cleared the short. The ECO's check then found nothing.

Sign-off
--------

SIGNOFF FAIL, 28 passed, with only ``record`` failed, which has no row for ``celle_alf_revf`` until a run with ``--record``. The own checks passed: fan-out worst 23 loads, SLVT 16.8%, four-state 12 of 12, latency 11 cycles in RTL and netlist, 17 chains shift, the bad inputs 15 of 15 (the copy runs without the one that needs ``eco/``). The spare check passed, the layout targets with ``--halves`` found 0 failures, and the comparison with revision C passed on both final netlists, 13 runs and 691,959 transfers equal cycle by cycle, with the clock checks on all twelve halves.

=================================== ===================== ===================== =====================
Figure                              Revision E, run 040   Build 3, run 046      Build 4
=================================== ===================== ===================== =====================
setup, func, SS / TT / FF (ps)      +42.1 / +166.4 /      +46.6 / +141.2 /      +27.8 / +124.9 /
                                    +215.6                +193.3                +175.7
hold, func, SS / TT / FF (ps)       +26.4 / +16.7 / +9.8  +22.4 / +13.3 / +7.6  +21.8 / +13.0 / +8.4
setup, shift, SS (ps)               +3,519.8 (run 044)    +3,077.3              +3,033.5
register clock skew (ps)            23.8                  30.2                  25.0
clock insertion at SS (ps)          280.2                 285.7                 300.1
power at the workload (mW)          71.83                 73.64                 73.79 (estimates)
static drop, VDD                    2.10%                 2.23%                 2.36% (estimate)
placed cells                        42,223                43,235                42,767
cell area (um2)                     7,299.4               7,484.6               7,469.2
wire length (um)                    383,871               430,915               431,744
hold buffers, all / SRAM inputs     1,731 / 3             2,669 / 10            2,201 / 4
clock pins over 60 ps at TT         0                     1, 60.91 ps           1, 63.66 ps
=================================== ===================== ===================== =====================

Setup at SS ends on the reset bound, ``rst_n`` to ``u_core_reset.second_stage`` (+27.8 ps, and +40.8 ps to the first stage). Placement put the reset synchronizer at (230.7, 62.4) um, at the east end of the band, 228 um from the ``rst_n`` pin on the west edge, so the input crosses the block through four buffers in the 444.5 ps that the half-period budget leaves. The register paths keep at least +90.0 ps. Revision E at 1,125 MHz kept +72.0 ps on the same bound (run 044). A synchronizer placed beside its pin would end this path at the register paths' margin, but no build with it was made: this layout is the one released (run 048), and the miss of the plan's +42 ps is listed.

One clock pin is over 60 ps at TT again, ``clkbuf_leaf_146_clk/A`` at 63.66 ps, a leaf buffer that hangs on a long net of the tree, as in build 3. Hold buffers fell with the new margins, from 2,669 to 2,201, and those on SRAM inputs from 10 to 4, all on the coefficient store's write port. The tightest global-route area was 94%, on picture 1's delay line pin edge.
