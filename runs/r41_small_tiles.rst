r41: release 1.5, back-to-back tiles of every size without a stall
==================================================================

The requirements (Function) say that the array runs unstalled at two or more passes per tile, and the interface makes
3 to 128 rows per pass legal. Releases 1.0 to 1.4 stall it with back-to-back two-pass tiles of 3 and 4 rows: 4 and 3
cycles at every second tile boundary, 21 stall cycles in the testbench's small-tile run. The locked testbench and
limits now hold ``bench_small_tile_stall_cycles`` at 0 for every configuration. Run r41 is release 1.5 with
``eco/drain_row_wait.patch`` on its RTL copy, laid out again from synthesis (``make lp-eco`` at eight threads, in two
steps, r41a and r41b), and signed off with ``--record`` at commit ``bc937b7``:

::

    SIGNOFF PASS acc_slice_compact_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acc_slice_compact_lp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acc_slice_compact_lp_ir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: ../doc/lp_routed.png

Cause
-----

``acc_control`` started a drain only when no row of its buffer was left between S2 and W, so the first read of tile
``i`` waited for the tile's last write, in cycle ``c+6`` when its last row was admitted in cycle ``c``. With two-pass
tiles of 3 rows, rows 1 and 2 of the first pass of tile ``i+2`` on the same buffer then reached S1 in the cycles in
which the drain read those rows, and interlock 2 held each for a cycle; with 4 rows, row 3. The writes of the earlier
rows had long landed, so the wait bought nothing.

Change
------

* ``eco/drain_row_wait.patch``, applied after ``eco/sram_clock_gate.patch``: a drain starts in the cycle after its
  tile closes and the other buffer's drain has issued its last read, and each read waits until no write of its row is
  in flight. ``acc_control`` keeps the rows of S2 to X3 and registers, for the next cycle's engine row and buffer,
  whether a row of S1 to X3 matches, so the read enable and the read address select gain one gate input. The
  interlocks are unchanged. On the patched RTL the small-tile run gives 0 stall cycles, and every other run of the
  locked testbench passes (Poppy and sign-off's bench).
* ``eco/vt_hold_guard.tcl``, set by ``ECO_HOLD_GUARD=1`` for release 1.5 only (step r41b). The first recovery (r41a)
  lost 1.1 ps of hold at FF, from 5.9 to 4.8 ps, against the 1 ps that ``eco/timing_table.py`` allows: the path was
  a direct scan hop, ``drain_word[0][51]`` QN to ``drain_word[0][21]`` SI (0.1 ps of wire), whose capture flop the
  slow corner's swap had made RVT (library hold time 7.9 ps). The guard times the swaps at FF in each mode and takes
  back those of every hold path left below the closed layout's worst hold. It took back that one swap (28,288 of
  28,289 kept), and hold at FF is 5.9 ps before and after.

Results
-------

Layout (``make lp-eco``; flow timing, which sign-off's own extraction and timer refine):

==================================  =================  =================
Figure                              Closed (r41a)      Vt recovery (r41b)
==================================  =================  =================
Setup WNS at SS, func               +19.3 ps           +9.3 ps
Hold WNS at FF                      +5.9 ps            +5.9 ps
Cells (without taps and fill)       34,115             34,115
Vt mix                              LVT 91.2%,         RVT 82.0%, LVT 12.3%,
                                    SLVT 8.8%          SLVT 5.7%
Cell leakage at TT                  63.88 uW           26.65 uW
SRAM pin lead at SS                 25.8 to 37.4 ps    25.6 to 37.1 ps
==================================  =================  =================

The closed layout has 14 delay cells before the sixteen SRAM clock gates (13 in r38) and more SLVT than r38 (8.8%
against 3.6% of cells, under the 28% ceiling), which the flow's repair chose on the new placement.

Sign-off (``--record``):

======================================  ================  ================  ================  ================
Figure                                  r38 closed        r41 closed        r38 Vt recovery   r41 Vt recovery
======================================  ================  ================  ================  ================
Setup slack at SS                       +24.2 ps          +30.7 ps          +11.8 ps          +12.9 ps
Hold slack at FF                        +7.2 ps           +5.6 ps           +7.4 ps           +5.5 ps
``small_tile_stall_cycles``             21                0                 21                0
``stall_cycles``, ``drain_cycles``      0, 256            0, 256            0, 256            0, 256
Power at TT, workload                   31.76 mW          31.86 mW          31.11 mW          31.14 mW
of it in the SRAMs                      16.36 mW          16.41 mW          16.36 mW          16.41 mW
Static IR drop                          0.39%             0.35%             0.38%             0.33%
Synthesized cells                       27,766            27,673            27,766            27,673
Mutants killed                          93.3%             93.3%             93.3%             93.3%
======================================  ================  ================  ================  ================

The IR configuration judges the Vt recovery at 3 mW per SRAM: 0.45% (``drop/VSS``, 0.446%), with ``power_mw`` 38.34
including the entered 7.2 mW. The survivors are the same two as in r38: mutant 9, ``x1_valid`` of ``acc_forward``
not reset, and mutant 13, the test enable of column 7's R-stage clock gate stuck at 1.

Own checks on both layouts (in the project's build at ``bc937b7``): scan shift through all 8 chains, four-state reset,
floorplan (65.9%), Vt, clock slew, spares (350, as planned), footprint and LEF equal to release 1.3's, views (slow
minimum period 1166.5 ps, routed 1166.7 ps), equivalence of the placed netlist with the four times patched RTL
(``EQUIVALENT``), ``bf16_zero`` on the RTL and both netlists, the gating check on the RTL and the netlist with its
four planted cases (768 enabled cycles and 768 pulses on each SRAM clock pin in the workload run), and the SRAM path
margins against release 1.4:

::

   class                corner  reference     layout
   read_address_setup   slow        145.5      222.1  closed at u_sram_b1_m1.u_macro, reference at u_sram_b1_m3.u_macro ok
   read_address_setup   slow        145.5      162.9  eco at u_sram_b1_m0.u_macro, reference at u_sram_b1_m3.u_macro ok
   read_address_hold    fast         57.4       78.4  closed at u_sram_b0_m2.u_macro, reference at u_sram_b0_m2.u_macro ok
   read_address_hold    fast         57.4       90.8  eco at u_sram_b0_m2.u_macro, reference at u_sram_b0_m2.u_macro ok
   write_setup          slow        566.6      692.1  closed at u_sram_b0_m0.u_macro, reference at u_sram_b0_m1.u_macro ok
   write_setup          slow        566.6      580.3  eco at u_sram_b0_m0.u_macro, reference at u_sram_b0_m1.u_macro ok
   write_hold           fast         19.2       27.6  closed at u_sram_b1_m1.u_macro, reference at u_sram_b0_m2.u_macro ok
   write_hold           fast         19.2       37.0  eco at u_sram_b1_m2.u_macro, reference at u_sram_b0_m2.u_macro ok
   read_data_setup      slow        788.7      790.7  closed at u_sram_b0_m1.u_macro, reference at u_sram_b1_m2.u_macro ok
   read_data_setup      slow        788.7      790.2  eco at u_sram_b0_m1.u_macro, reference at u_sram_b1_m2.u_macro ok
   read_data_hold       fast        159.0      162.2  closed at u_sram_b0_m1.u_macro, reference at u_sram_b1_m3.u_macro ok
   read_data_hold       fast        159.0      162.8  eco at u_sram_b0_m1.u_macro, reference at u_sram_b1_m3.u_macro ok

The tile sweep (``make lp-tile-sweep``, new) runs six back-to-back tiles of each size from 3 to 128 rows at two and
three passes:

::

   tile sweep summary: 252 workloads, 0 with stall cycles, 0 with beat errors, 0 timed out, 0 stall cycles in all, 316902 cycles
   tile sweep: the release 1.5 RTL passes
   tile sweep: the netlist build/lp/eco/final.v passes
   tile sweep summary: 252 workloads, 2 with stall cycles, 0 with beat errors, 0 timed out, 14 stall cycles in all, 318164 cycles
   tile sweep: the RTL without eco/drain_row_wait.patch fails on 3x2 4x2 (rows x passes), as expected

Read data setup keeps release 1.4's margin by 1.5 ps, the thinnest of the six classes, as in r38 (6.8 ps there).

Release runs
------------

``signoff run --release`` on the same layouts, each with its own ``--out``:

::

    SIGNOFF PASS acc_slice_compact_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acc_slice_compact_lp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acc_slice_compact_lp_ir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Clean run
---------

``make signoff`` in a fresh clone of commit ``b3b1982``, with an empty ``HOME``, took 216 minutes and exited 0. Its
release 1.5 DEFs and Vt recovery netlist are byte-identical to those above. The thirteen verdicts:

::

    SIGNOFF OPEN acc_slice (not signed off): 28 passed; open: goals; ...
    SIGNOFF OPEN acc_slice_eco (not signed off): 29 passed; open: goals; ...
    SIGNOFF OPEN acc_slice_eco_int8 (not signed off): 29 passed; open: goals; ...
    SIGNOFF OPEN acc_slice_950 (not signed off): 28 passed; open: goals; ...
    SIGNOFF OPEN acc_slice_950_eco (not signed off): 29 passed; open: goals; ...
    SIGNOFF OPEN acc_slice_compact (not signed off): 28 passed; open: goals; ...
    SIGNOFF OPEN acc_slice_compact_eco (not signed off): 29 passed; open: goals; ...
    SIGNOFF OPEN acc_slice_compact_spare (not signed off): 28 passed; open: goals; ...
    SIGNOFF OPEN acc_slice_compact_spare_eco (not signed off): 29 passed; open: goals; ...
    SIGNOFF OPEN acc_slice_compact_metal (not signed off): 29 passed; open: goals; ...
    SIGNOFF PASS acc_slice_compact_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS acc_slice_compact_lp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS acc_slice_compact_lp_ir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The open goal of the ten is ``bench_small_tile_stall_cycles`` (21), listed in ``tb/pending``. Every own check passed,
including the tile sweep with its planted case, the SRAM margin check (``0 of 6 classes below the reference``) and
the gating check with its five planted cases, and the released-layout reference check gave ``PASS released layouts:
6443 items equal`` and caught its moved pin. The released layouts are therefore unchanged by the hold guard, which
acts only where a build sets it.

CI
--

``.ci/run`` in a fresh clone of ``bc937b7``, with an empty ``HOME``, passed in 25 minutes beside the layout's
sign-off runs. The commits after it change documents, a make file comment, the pictures and ``runs/signoff.csv`` only; CI was not
rehearsed on them.
