r33: release 1.4 runs on the layouts of r29, r30 and r32
========================================================

Release 1.4 is judged on the closed base (r29), the base (r30) and the metal revision (r32), which the flow rebuilds
exactly at eight threads, together with the seven layouts of releases 1.0 to 1.3, which must stay as they were.

``signoff run --release`` in the project's tree at commit ``a5b3d92``, on the three layouts (12, 10 and 9 minutes)::

   SIGNOFF PASS acc_slice_compact_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_compact_spare_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_compact_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars include the die-area goal (10,394 um2 against at most 10,400 um2), the metal revision's goals of no
cell added, removed, moved or resized, and the record. The directed test ``bf16_zero`` runs as an extra bench, which
the release bars do not count; the project runs it on the RTL and on the metal revision's netlist itself.

Two more draws of sign-off's DRC deck on the metal revision (``--only drc --seed 2`` and ``--seed 3``, 36 of the 120
windows each) passed as well (``PASS drc 3 of 3 items passed`` in each). The draws may overlap, so at most 108 windows
were checked there.

Clean run
---------

``make signoff`` in a fresh clone of commit ``a5b3d92``, with an empty ``HOME``, took 153 minutes (two DRC draws ran
beside it for its first half hour) and exited 0. It rebuilt synthesis, all ten layouts to GDS, the ECOs and seven
sets of views, ran the ten sign-off configurations, and every one passed::

   SIGNOFF PASS acc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_eco_int8: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_950_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_compact_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_compact_spare_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_compact_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS released layouts: 4600 items equal
   released reference: moved pin caught

Every own check passed with its bad case caught: scan shift, the four-state reset and the Vt mix on all ten
layouts, the floorplan and clock checks, the views of the seven hand-offs with their stand-alone SDC, the footprint
check and LEF comparison of the 950 MHz grade and of release 1.4's base, the spare check on the three spare layouts
with its bad inputs, the metal revision's function checks (model, directed test on RTL and netlist, the base's netlist
failing it, planted RTL and ECO faults, the equivalence check on the ECO netlist and on both ECO faults) and the comparison of its
LEF with the base's. All ten DEFs of the clone, the hand-off abstracts of releases 1.1, 1.2, 1.3 and 1.4 (base and
metal revision) and the metal revision's slow model equal those of the project's tree byte for byte, apart from the
writer's first line.

CI
--

``.ci/run`` in a fresh clone of commit ``a5b3d92``, with an empty ``HOME``, passed in 18.1 minutes while one
``--release`` sign-off ran beside it. The spare outline's flow through placement and the metal revision's function
checks now run beside the released and compact checks.
