r37: release 1.5 runs on the layouts of r36
===========================================

Release 1.5 is judged on its closed layout and Vt recovery (r36), which the flow rebuilds exactly at eight threads,
together with the ten layouts of releases 1.0 to 1.4, which must stay as they were.

``signoff run --release`` in the project's tree, with the three rows of ``tb/pending`` that commit ``3225647``
holds (the Vt recovery and the IR configuration at that commit, the closed layout just before it was made)::

   SIGNOFF PASS acc_slice_compact_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_compact_lp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_compact_lp_ir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bars include the power goal (31.77 and 31.11 mW against at most 40 mW on the two main configurations) and the
record. The IR configuration's ``power_mw`` of 38.31 mW holds the 7.2 mW entered for the SRAMs and is not the slice's
power; its static drop is 0.44% at about 3 mW per SRAM.

Clean run
---------

``make signoff`` in a fresh clone of commit ``7212c23``, with an empty ``HOME``, took 162 minutes, with its two
streams side by side (the CI rehearsal below ran beside it for 21 minutes). It rebuilt synthesis, all twelve layouts
to GDS and the ECOs, and all thirteen configurations passed::

   SIGNOFF PASS acc_slice: 29 passed
   SIGNOFF PASS acc_slice_eco: 30 passed
   SIGNOFF PASS acc_slice_eco_int8: 30 passed
   SIGNOFF PASS acc_slice_950: 29 passed
   SIGNOFF PASS acc_slice_950_eco: 30 passed
   SIGNOFF PASS acc_slice_compact: 29 passed
   SIGNOFF PASS acc_slice_compact_eco: 30 passed
   SIGNOFF PASS acc_slice_compact_spare: 29 passed
   SIGNOFF PASS acc_slice_compact_spare_eco: 30 passed
   SIGNOFF PASS acc_slice_compact_metal: 30 passed
   SIGNOFF PASS acc_slice_compact_lp: 29 passed
   SIGNOFF PASS acc_slice_compact_lp_eco: 30 passed
   SIGNOFF PASS acc_slice_compact_lp_ir: 29 passed

Every own check of releases 1.0 to 1.4 passed, and so did the released-layout reference check
(``PASS released layouts: 6443 items equal``, now with release 1.4's three DEFs and LEF) with its moved-pin case.
All twelve DEFs are byte for byte those of the working tree, the released recoveries included, so the Vt recovery's
new ``ECO_KEEP_SCAN_ENABLE`` leaves them as they were.

The target exited 2, on the listed miss of ``tb/pending``:

::

    FAIL ss minimum period: 1171.9 ps, routed 1166.0 ps (period 1176 ps less 10.0 ps of slack)

The rest of release 1.5's checks on its Vt recovery passed (scan shift, reset, Vt at 84.5% RVT, floorplan, spares,
footprint, LEF equal to release 1.3's, every bad case of the views check). In that commit the recipe ran the
equivalence, ``bf16_zero`` and gating checks in the same make as the views check, so the miss skipped them. Commit
``d9d8f3a`` runs them in a make of their own, and they were run in the same build afterwards: the placed netlist is
equivalent to the thrice-patched RTL, ``bf16_zero`` passes on the RTL and both netlists, the gating check passes its
six runs and catches its three bad cases.

CI
--

``.ci/run`` in a fresh clone of commit ``7212c23``, with no ``HOME`` set, passed in 21.3 minutes, beside the clean run's
last streams. It now runs a fourth stream: release 1.5's flow through placement with its checks, equivalence and
early sign-off, the gating check on the thrice-patched RTL with its bad cases, and sign-off's function checks on
that RTL and the locked testbench (``SIGNOFF PARTIAL acc_slice_compact_lp ... 5 passed``).
