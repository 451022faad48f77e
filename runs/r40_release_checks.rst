r40: release 1.5's SRAM margin check and gating scan run, in a clean run
========================================================================

Run r39 left two weak points in release 1.5's own checks. The SRAM path margins came from a report
(``make lp-macro-pins``) that the run records read by eye, so nothing would fail if a later layout lost them. The
gating check wraps the locked testbench, which never raises ``scan_en``, so the rule that every gate passes its clock
in shift mode had never been exercised. The layouts are those of run r38, unchanged.

Changes
-------

``scripts/check_sram_margins.py`` reads the macro pin reports of both release 1.5 layouts and of release 1.4's base.
It fails any path class whose worst slack over the eight macros is below release 1.4's, with setup at SS and hold at
FF, and it cannot pass on a report that lacks a pin line or has an unreadable one. ``make signoff`` runs it as
``lp-sram-margins`` after the Vt recovery's checks, followed by ``test-lp-sram-margins`` with four planted cases
built from the base's own reports.

================================  ===========================  =========
Case                              Change                       Result
================================  ===========================  =========
``setup_equal``                   worst read address setup     exit 0
                                  set to 1.4's 145.5 ps
``setup_below``                   the same, 145.4 ps           exit 1
``hold_below``                    worst write hold 19.1 ps     exit 1
``short_report``                  last pin line removed        exit 2
================================  ===========================  =========

The gating check gained a scan run (``tests/gating/gating_scan_bench.sv``). It stands in for the locked testbench,
resets the slice, holds every port idle and raises ``scan_en`` for 885 cycles, one more than the longest chain of the
Vt recovery's netlist (884 flops). Then it resets the slice again and idles. Every SRAM clock pin and every
register-bank gate must pulse in each shift cycle and only in enabled cycles afterwards. While shifting, unreset
flops reach some enables in the netlist, and because the gate passes every edge with its test enable high, the
monitors now accept an unknown enable in a cycle with ``scan_en`` high. A fourth planted case ties the read gates'
test enable low.

We also moved the reference syntheses of the INT8 and metal revision RTL onto content stamps. Both source copies are
remade whenever a test file changes, and the syntheses used to follow the copy's date. After the change a
changed ``tests/README.rst`` recopied both sources and resynthesized neither, in the project's build.

Results
-------

``make signoff`` in a fresh clone of commit ``e9fc53c``, with an empty ``HOME``, took 153 minutes, with the CI
rehearsal beside it for about 17 of them. All thirteen configurations passed, as in run r39 (``SIGNOFF PASS
acc_slice_compact_lp: 29 passed``, ``SIGNOFF PASS acc_slice_compact_lp_eco: 30 passed``, ``SIGNOFF PASS
acc_slice_compact_lp_ir: 29 passed``, and the ten released ones). Every own check passed, and the recipe exited 0.
The released-layout reference check gave ``PASS released layouts: 6443 items equal`` and caught its moved pin.

The margin check, from the clean run's log::

   class                corner  reference     layout
   read_address_setup   slow        145.5      168.5  eco at u_sram_b0_m3.u_macro, reference at u_sram_b1_m3.u_macro ok
   read_address_hold    fast         57.4      110.2  eco at u_sram_b0_m2.u_macro, reference at u_sram_b0_m2.u_macro ok
   write_setup          slow        566.6      610.4  eco at u_sram_b1_m1.u_macro, reference at u_sram_b0_m1.u_macro ok
   write_hold           fast         19.2       38.2  eco at u_sram_b0_m2.u_macro, reference at u_sram_b0_m2.u_macro ok
   read_data_setup      slow        788.7      795.5  eco at u_sram_b1_m1.u_macro, reference at u_sram_b1_m2.u_macro ok
   read_data_hold       fast        159.0      174.2  eco at u_sram_b0_m3.u_macro, reference at u_sram_b1_m3.u_macro ok
   SRAM margin check: pass, 0 of 6 classes below the reference

(the closed layout's six lines, all ``ok``, are left out here). The four planted cases gave exit 0, 1, 1 and 2 as
planned. The gating check passed all four runs on the RTL and on the Vt recovery's netlist, and caught all four
planted cases. The scan run on the netlist::

   u_sram_b0_m0 rclk: 887 enabled cycles, 887 pulses, 0 errors, 3 first cycles unjudged
   u_sram_b1_m3 wclk: 885 enabled cycles, 885 pulses, 0 errors, 3 first cycles unjudged
   register-bank gates: 108 gates, 95940 pulses, 0 errors, 0 never pulsed

The pins of buffer 0 count two more enabled cycles on the netlist because the shifted-in state enables them briefly
before the second reset takes hold. Each of those cycles is judged against its enable like any other. The planted
case fails on exactly the eight ``rclk`` pins (``885 enabled cycles, 0 pulses``).

All DEFs of the clean run, the twelve layouts and sign-off's copies, are byte-identical to those of the project's
build from run r39, and so are release 1.5's LEF and slow Liberty view.

CI
--

``.ci/run`` in another fresh clone of ``e9fc53c``, with an empty ``HOME``, passed in 16.7 minutes, and in a fresh
clone of ``7ad8333`` in 15.2 minutes. Its release 1.5 stream now runs the scan run on the RTL and the fourth planted
case too. The planted netlist case needs the Vt recovery's netlist, so it is not part of CI.

Not run or not covered
----------------------

The scan run shifts zeros in one long shift and runs no capture cycles. Its shift count is fixed at 885 from the
present netlist's chains. A planted case on the netlist (a read gate's ``SE`` tied low in a copy of the Vt recovery's
netlist) was run by hand during this work, and it failed on that one pin. It was made a target of ``make signoff``
after this run (``test-lp-gating-check-netlist``). In the clean run's build, brought to commit ``7ad8333``,
``make lp-gating-check test-lp-gating-check test-lp-gating-check-netlist`` passed all eight runs and caught all five
cases in 23 seconds, the new one on ``u_sram_b0_m0 rclk`` alone (``887 enabled cycles, 746 pulses, 142 errors``).
No whole clean run has covered that commit.

A widening of the vectors table in ``tests/README.rst``, made after this run so that the table renders, stopped the
locked INT8 patch from applying (it edits that table), and the source copy failed at once. The table went back to its
committed form in ``7ad8333``, so it still does not render as a table. The other rendering fixes (the gating cases
table and two tables of older records) touch nothing that a patch edits. ``signoff run --release``
was not repeated, since the layouts, ``tb/pending`` and the sign-off files are those of run r39. The sampled DRC was
not run with further seeds.
