Layout runs
===========

One row for each layout run that decided something. WNS and TNS are setup slack at the SS corner (with an ideal clock
before the tree), hold is at the FF corner once a tree exists, and area is the placed standard-cell area without taps
and fill. Rows r02 to r07 share one record, as do r11 and r12. Row r13 is the Vt recovery ECO on the layout of r12, and row r15 the INT8 range ECO on the layout of r13.
Rows r17 to r19 are the 950 MHz grade (release 1.2) at 1.052 ns: its first placement, its closed layout and its Vt
recovery ECO. Rows r21 and r22 route the grade again inside release 1.1's edge obstructions, closed and
Vt-recovered, and share one record. Rows r24 to r26 are the compact outline (release 1.3): its first layout, placed
at +75.5 ps and routed, then the closed layout with its port registers clocked earlier and its Vt recovery, which
share one record, and r27 holds release 1.3's runs. Their areas are placed without taps in a 9,780 um2 core, against
12,093 um2 before. Rows r34 to r36 are release 1.5, the gated SRAM clocks: the first closed layout with its Vt
recovery, which sign-off failed on scan enable slew until the recovery kept that tree (the row gives the second
recovery), a trial with the SRAM pins aimed 20 ps later whose recovery stopped short (the row gives its closed layout
after routing), and the released layout with its Vt recovery, and r37 holds release 1.5's runs. Row r38 is release
1.5 with a root clock buffer, finer SRAM pin aims and guard bands that keep release 1.4's SRAM path margins (its Vt
recovery; the closed layout meets +24.2 ps), r39 holds its clean run, and r40 a clean run with the SRAM margin check
and the gating check's scan run. Row r41 is release 1.5 laid out again with the drain's per-row read wait, which
ends the stall of small tiles, and a hold guard in its Vt recovery (the row gives the Vt recovery; the closed layout
meets +30.7 ps), with its clean run in the same record. Rows r28 to r32 are release 1.4 on the compact outline: the placement with spares (its setup is
placed), the closed base and the base, which share one record, the one-lane trial of the metal-only ECO and the
metal revision, and r33 holds release 1.4's runs. Their figures are sign-off's, except r28 (placed) and r31 (the
flow's own timing, not signed off).

===  ==============  =========  =========  =========  =========  ========  =======  ===========  ==============================
Run  Commit          Stage      WNS (ps)   TNS (ps)   Hold (ps)  Overflow  DRC      Area um2     Record
===  ==============  =========  =========  =========  =========  ========  =======  ===========  ==============================
r01  4abfec9         placement  +48.8      0          not run    not run   not run  4,792        r01_trial_placement.rst
r02  before bc6a49d  routed     not timed  not timed  not timed  0         474      not counted  r02_clock_tree_and_routing.rst
r07  bc6a49d         GDS        +20.5      0          +4.3       0         0        5,128        r02_clock_tree_and_routing.rst
r08  2ff08d1         sign-off   +11.3      0          +4.0       0         0        5,127        r08_first_signoff.rst
r09  240237a         sign-off   +15.8      0          +2.9       0         0        5,135        r09_signoff_pass.rst
r10  259fd62         sign-off   +15.8      0          +2.9       0         0        5,135        r10_clean_signoff.rst
r11  89080bc         sign-off   +17.7      0          +4.3       0         0        5,095        r12_scan_order.rst
r12  934db2a         sign-off   +17.7      0          +2.8       0         0        5,061        r12_scan_order.rst
r13  934db2a         ECO        +12.8      0          +6.3       0         0        5,061        r13_vt_recovery.rst
r14  2090deb         release    +12.8      0          +6.3       0         0        5,061        r14_release.rst
r15  73b01a9         ECO        +12.8      0          +6.3       0         0        5,071        r15_int8_range.rst
r16  6af9764         release    +12.8      0          +6.3       0         0        5,071        r16_release_1_1.rst
r17  eb83e36         placement  +26.9      0          not run    not run   not run  4,827        r17_g950_placement.rst
r18  65a17bf         sign-off   +14.1      0          +6.6       6         0        5,147        r18_g950_closed.rst
r19  b13006f         ECO        +10.6      0          +9.7       6         0        5,147        r19_g950_vt_recovery.rst
r20  94bfd7a         release    +10.6      0          +9.7       6         0        5,147        r20_release_1_2.rst
r21  0f4ce3b         sign-off   +15.3      0          +6.9       3         0        5,147        r21_g950_footprint.rst
r22  0f4ce3b         ECO        +11.0      0          +8.9       3         0        5,147        r21_g950_footprint.rst
r23  7153483         release    +11.0      0          +8.9       3         0        5,147        r23_release_1_2.rst
r24  36e7acd         sign-off   +34.4      0          +7.3       1         0        5,079        r24_compact_first_layout.rst
r25  fe78060         sign-off   +22.4      0          +7.0       2         0        5,106        r25_compact_closed.rst
r26  fe78060         ECO        +13.1      0          +10.8      2         0        5,106        r25_compact_closed.rst
r27  baa60e4         release    +13.1      0          +10.8      2         0        5,106        r27_release_1_3.rst
r28  b1faed4         placement  +74.7      0          not run    0         not run  4,850        r28_spare_placement.rst
r29  cbd9061         sign-off   +13.0      0          +3.5       0         0        5,168        r29_spare_closed.rst
r30  cbd9061         ECO        +13.1      0          +8.8       0         0        5,168        r29_spare_closed.rst
r31  faf0cea         ECO        +10.0      0          +8.5       0         0        5,168        r31_metal_trial.rst
r32  5177c37         ECO        +13.1      0          +8.8       0         0        5,168        r32_metal_revision.rst
r33  a5b3d92         release    +13.1      0          +8.8       0         0        5,168        r33_release_1_4.rst
r34  7298309         ECO        +12.4      0          +5.6       2         0        5,214        r34_lp_first.rst
r35  f3242d0         ECO        +9.5       0          +6.0       2         not run  5,238        r35_lp_lead.rst
r36  ac831ac         ECO        +12.4      0          +5.6       2         0        5,214        r36_lp_closed.rst
r37  7212c23         release    +12.4      0          +5.6       2         0        5,214        r37_release_1_5.rst
r38  217af57         ECO        +11.8      0          +7.4       2         0        5,238        r38_lp_margins.rst
r39  433ff53         release    +11.8      0          +7.4       2         0        5,238        r39_release_1_5.rst
r40  e9fc53c         release    +11.8      0          +7.4       2         0        5,238        r40_release_checks.rst
r41  bc937b7         ECO        +12.9      0          +5.5       3         0        5,255        r41_small_tiles.rst
===  ==============  =========  =========  =========  =========  ========  =======  ===========  ==============================
