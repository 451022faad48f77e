r20: release 1.2 runs
=====================

Four runs judge release 1.2, on the layouts of r18 and r19, which the flow rebuilds exactly at eight threads, and
the three 850 MHz layouts, which must stay as they were.

``signoff run --release`` in the project's tree at commit ``94bfd7a``, on the closed grade and on its Vt recovery::

   SIGNOFF PASS acc_slice_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_950_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Two more draws of sign-off's DRC deck on the grade's GDS (``--only drc --seed 2`` and ``--seed 3``, 36 of the 128
windows each) passed as well. The draws may overlap, so at most 108 windows were checked.

``make signoff`` in a fresh clone of commit ``94bfd7a``, beside the locked copy, took 78 minutes. It rebuilt
synthesis, both grades' layouts to GDS, the three ECOs of the 850 MHz grade, the grade's Vt recovery and four sets of
views, then ran the five sign-off configurations and their own checks::

   SIGNOFF PASS acc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_eco_int8: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_950_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   LEF compare: moved pin caught
   LEF COMPARE FAIL
   make: *** [Makefile:181: signoff] Error 1

Every own check passed on the five layouts (scan shift, four-state reset, Vt mix, floorplan, clock check, views with
their stand-alone SDC) and every bad-input case was caught, except the comparison of the grade's abstract with
release 1.1's, which fails on the obstructions within 1 um of the edge (r19), so the target exits with a failure
after running every step. All five DEFs of the clone equal those of the project's tree byte for byte, so the
850 MHz layouts rebuild as released. The run took 78 minutes, against 44 for three configurations in r16.

``.ci/run`` in a fresh clone of commit ``824e894`` with an empty home folder took 14.2 minutes and passed. It now runs
the grade through placement with its constraint, layout and floorplan checks, the equivalence of its placed netlist,
sign-off's early checks and the comparison of the placed abstract's pins with release 1.1's. Run again in a fresh
clone of commit ``b3adae2``, it took 13.9 minutes and passed. The commits after ``b3adae2`` change run records only.
