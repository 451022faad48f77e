r35: release 1.5, SRAM pins aimed 20 ps later
=============================================

Run r35 rebuilt release 1.5 from the clock tree on (``make lp-eco``, eight threads) from commit ``f3242d0`` with one
setting changed by hand and not committed: ``MACRO_CLOCK_LEAD`` at 30 ps in place of 50. The closed layout of run r34
leads the register mean by 30 to 66 ps at SS (``scripts/macro_pins.tcl``), against 24 to 35 ps in release 1.4's base,
whose buffers aimed at 50 ps on the placement estimate but came out about 20 ps later once routed. The gates'
estimate holds once routed, so aiming at 30 ps should have put the pins where release 1.4's are, and given back the
read side's setup at SS and read data hold at FF.

Result. Most pins landed at 31 to 44 ps of lead at SS, but ``u_sram_b1_m0``'s write gate found no tap within 20 um
nearer than a late leaf:

::

    SRAM clock gate kept: u_sram_b1_m0.u_macro/wclk at 226.9 ps from clknet_leaf_33_clk, aim 192.4 ps
    Clock slow func: ... SRAM pins 175.1 to 187.0 ps ...   (macro_pins: b1_m0 wclk 218.7 ps, lead 0.0 ps)

The less early pins took 515 more hold cells (33,947 cells against 33,432), and setup after routing fell from +12.5 to
+9.5 ps. The read address and enable paths still kept only 252 to 339 ps at SS in the closed layout, against 351 to
407 ps in release 1.4's closed base, because the worst of them now ends at ``ren_in``, whose net also drives the read
gates. The Vt recovery then stopped short of its floor:

::

    Closed design: setup WNS 9.5 ps
    Setup round 2: 0 swaps taken back
    Setup WNS 2.6 ps, TNS 0.0 ps
    Error: vt_swap.tcl, 232 Vt swap: limits not met after the swap

The path at +2.6 ps (``u_forward.x1_select[29]`` to ``g_column[7].u_column.x2_bypass[30]``, an adder chain) holds
no swapped cell and shares no net with one, so the take-back rounds find nothing to undo.

==============================  =================  =================
                                r34 (aim 50 ps)    r35 (aim 30 ps)
==============================  =================  =================
SRAM pin lead at SS             30.2 to 66.1 ps    0.0 to 43.6 ps
Cells                           33,432             33,947
Setup after routing (flow)      +12.5 ps           +9.5 ps
Read address setup, closed      269.4 ps           252.5 ps
Vt recovery                     +10.0 ps           stopped at +2.6 ps
==============================  =================  =================

The setting went back to 50 ps, and the margins that release 1.5 does not keep against release 1.4 are listed in
``tb/pending`` (run r36). Nothing of this run was signed off.
