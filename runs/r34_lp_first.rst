r34: release 1.5, first closed layout and Vt recovery
=====================================================

Run r34 is the first build of release 1.5 (``make lp-eco``, eight threads, from commit ``7298309``): release 1.4's
base sources and settings with ``eco/sram_clock_gate.patch`` on the metal revision's RTL and the clock hooks of
``flow/lp``. Placement met +49.9 ps at SS, and the whole flow to the Vt recovery took under four minutes.

Clock hook. Before the tree, ``flow/lp/pre_cts.tcl`` set the sixteen SRAM clock gates aside (``Clock tree: 16 SRAM
clock gates set aside``). After it, the register mean on the placement estimate was 222.4 ps, so each macro pin aimed
at 172.4 ps. In the first try of the day the hook kept the tap of its fifth round, and ``u_sram_b0_m1`` ended 28 ps
late although its second round had been 5 ps early, so the hook now keeps the round with the smallest miss:

::

    SRAM clock gate kept: u_sram_b0_m1.u_macro/rclk at 167.2 ps from clknet_3_4__f_clk, aim 172.4 ps
    SRAM clock gate kept: u_sram_b1_m2.u_macro/rclk at 198.4 ps from clknet_leaf_25_clk, aim 172.4 ps

Two macros found no tap nearer than 12 and 26 ps late (``u_sram_b1_m3`` and ``u_sram_b1_m2``), because the taps within
20 um are either a high tree level (about 164 ps) or a leaf (about 190 ps).

Closed layout. Sign-off (``build/signoff/lp_a``) passed every check but the record, which needs a ``--record`` run:
setup +25.3 ps at SS, hold +5.7 ps at FF, power 31.77 mW at TT on the workload against 52.83 mW for release 1.4's
closed base (run r29).

::

    SIGNOFF FAIL acc_slice_compact_lp (not signed off): 28 passed; failed: record; ...

Vt recovery. The recovery by the 1.4 method kept setup at +10.0 ps and hold at +5.3 ps in every mode at every corner
by its own timing, but sign-off failed it on slew:

::

    FAIL  electrical   11 of 13 items passed, 129 s
            fail slew/func/SS: 85 pins over; worst g_column[1].u_column.w2_word[0]$_DFF_P_/SE 0.3684 ns (at most 0.32)

The 85 pins hang on one scan enable net of about 750 pins, driven by a BUFx4 that the recovery made RVT. The swap is
judged in functional mode, where ``scan_en`` is held at 0, so it saw neither slack nor slew on that tree, and its own
slew check passed. In release 1.4 the same kind of net stayed under the limit. The recovery now keeps the scan enable
tree at its Vt when ``ECO_KEEP_SCAN_ENABLE`` is 1 (commit ``3bebb7b``), which only the release 1.5 build sets, so the
released recoveries swap exactly as before. With it the recovery kept 142 buffers of that tree at LVT, swapped 28,316
cells, and passed sign-off except the record (``build/signoff/lp_eco_b``): setup +12.4 ps, hold +5.6 ps, slew clean,
31.11 mW.

=============================  ==================  ==================
Vt recovery                    First (r34)         Scan enable kept
=============================  ==================  ==================
Cells swapped                  28,444              28,316
Worst SE slew at SS            368 ps              within 320 ps
Sign-off electrical            85 pins over        pass
=============================  ==================  ==================
