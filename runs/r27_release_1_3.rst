r27: release 1.3 runs on the layouts of r25 and r26
====================================================

Release 1.3 is judged on the compact outline's closed layout (r25) and its Vt recovery (r26), which the flow
rebuilds exactly at eight threads, together with the five released layouts, which must stay as they were.

``signoff run --release`` in the project's tree at commit ``8c87851``, on the closed layout and on its Vt
recovery::

   SIGNOFF PASS acc_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars include the die-area goal (10,394 um2 against at most 10,400 um2) and the record. Two more draws
of sign-off's DRC deck on the hand-off GDS (``--only drc --seed 2`` and ``--seed 3``, 36 of the 120 windows each)
passed as well (``PASS drc 3 of 3 items passed`` in each). The draws may overlap, so at most 108 windows were checked.

First clean run
---------------

``make signoff`` in a fresh clone of commit ``d784ee0`` took 95.5 minutes. It rebuilt synthesis, all layouts to
GDS, the ECOs and five sets of views, ran the seven sign-off configurations, and every one passed::

   SIGNOFF PASS acc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_eco_int8: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_950_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   LEF COMPARE PASS
   SIGNOFF PASS acc_slice_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS released layouts: 3224 items equal
   released reference: moved pin caught

It still exited 2, because one own check could not run::

   make[2]: *** No rule to make target 'build/compact/flow/placed.def', needed by 'test-compact-floorplan-check'.

The floorplan check that must fail on the released outline asked for the derivative's placed DEF, which only the
derivative's own make builds, and a clean ``make signoff`` never places it separately. In the project's tree the
file was left from the placement run, so the check had passed there. Commit ``baa60e4`` names the DEF without a
rule and gives the closed checks the routed DEF. The check fails with a message if the file is missing.

All seven DEFs of the clone, release 1.1's and the grade's hand-off abstracts and the compact hand-off abstract and
slow model equal those of the project's tree byte for byte, and the released layouts equal their committed
reference, so the released layouts rebuild as released after the shared pin and outline scripts changed.

Second clean run
----------------

``make signoff`` in a fresh clone of commit ``baa60e4`` took 102 minutes and exited 0. All seven configurations gave
the same ``SIGNOFF PASS`` lines as above, and every own check passed with its bad case caught: scan shift, the
four-state reset and the Vt mix on all seven layouts, the floorplan check on the closed layouts (the compact one at
65% within 1%, and failing on the released outline at that target), the clock check, the views of the five hand-offs
with their stand-alone SDC, the footprint check and the LEF comparison of the 950 MHz grade, and the released-layout
reference with its moved-pin case::

   LEF COMPARE PASS
   floorplan check: released outline caught at the 65% target
   PASS released layouts: 3224 items equal
   released reference: moved pin caught

Its seven DEFs and the three hand-off abstracts (1.1, 1.2 and 1.3) equal the project tree's byte for byte.

CI
--

``.ci/run`` in a fresh clone with an empty home folder passed on commit ``d784ee0`` in 11.8 minutes and on commit
``baa60e4`` in 13.5 minutes, each beside a clean ``make signoff`` and other runs. The released checks and the compact outline's flow through
placement (its constraint, layout and floorplan checks, the floorplan check on the released outline, the equivalence
of its placed netlist and sign-off's early checks) ran side by side in their own build folders.
