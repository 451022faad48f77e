r02 to r07: clock tree, repair and routing
==========================================

These runs took the placed design of r01 through the clock tree, repair at both corners, routing and the GDS merge
(``make route-views THREADS=8``, about a minute and a half from placement). r02 to r05 used the RTL before commit
``bc6a49d``, r06 and r07 the RTL of that commit. Figures are from the flow's own timing after extraction.

======  ========  ======================  =====  ===================  ============  ============================
Run     Stage     WNS / TNS / hold (ps)   DRC    Cells, area (um2)    Hold cells    SS insertion, skew (ps)
======  ========  ======================  =====  ===================  ============  ============================
r02     routed    not timed               474    not counted          4,230         not measured
r03     GDS       +31.9 / 0 / +4.3        0      33,906, 5,176        not counted   195 / 210 / 219, 23.8
r04     GDS       +52.0 / 0 / +5.7        0      33,884, 5,179        not counted   169 / 201 / 223, 53.5
r05     GDS       +41.6 / 0 / +6.0        0      33,887, 5,179        4,487         207 / 220 / 231, 23.7
r07     GDS       +20.5 / 0 / +4.3        0      33,148, 5,128        3,748         206 / 219 / 229, 23.8
======  ========  ======================  =====  ===================  ============  ============================

Our own trunk came first: a root buffer in the westmost channel drove eight tap buffers, one north and one south of
each macro pair, and the tree builder ran on the eight tap nets and the 108 gated nets. Each net got a tree of its own
and nothing balanced them, so insertion at SS spread from 87 to 302 ps, with 214 ps of skew. The tree builder over the
whole clock, with its upper levels held to M6 and M7, gave 214 / 220 / 226 ps and 12 ps of skew at placement, and was
adopted. The plan's Clock section says so.

r02 left 474 router violations, mostly M4 spacing and shorts at the west pin edges of ``u_sram_b1_m0`` and
``u_sram_b1_m1``, where the router reached the SRAM pins from M5. A thin M5 blockage over each SRAM pin column
(``flow/route.tcl``) cleared them in r03. In r02 the SRAM clock pins (25 fF each) hung straight on a BUFx2 net, which
gave 666 ps of slew and 6,350 hold buffers. Each SRAM now gets its own buffer on an ungated tree net within 20 um, placed
to arrive about 50 ps before the mean register arrival. In r04 those buffers landed on the root net and skew rose to
53 ps; the 20 um reach and a dont_touch on the buffers fixed that in r05.

Hold cells fell from 4,487 (r05) to 3,748 (r07) when the hold margin of the repair went from 5 to 2 ps. About 2,150 of
them sit on scan links between flops under different clock gates, about 1,450 on the array port registers, and about
700 were added by global routing to ends that already met hold narrowly. Ordering each scan chain by clock gate would
remove most of the first group; it has not been tried.

In r07 the ``arr_stall`` register's insertion at SS is 223 ps against the plan's 215 ps, but that path keeps 59 ps of
setup slack. Clock-pin slew at TT is 35 ps (limit 60). Slack by interface (SS setup, ps): array inputs +44.4,
``arr_stall`` +59.2, command inputs +400, ``cmd_ready`` +390, ``drain_ready`` +288, drain outputs +450. Hold at FF (ps):
array inputs +24.6, command inputs +6.8, ``drain_ready`` +13.4.
