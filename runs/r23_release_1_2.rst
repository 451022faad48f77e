r23: release 1.2 runs on the layouts of r21 and r22
====================================================

Release 1.2 is judged again on the grade routed inside release 1.1's footprint (r21) and its Vt recovery (r22), which
the flow rebuilds exactly at eight threads, and on the three 850 MHz layouts, which must stay as they were.

``signoff run --release`` in the project's tree at commit ``7153483``, on the closed grade and on its Vt recovery::

   SIGNOFF PASS acc_slice_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_950_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Two more draws of sign-off's DRC deck on the hand-off GDS (``--only drc --seed 2`` and ``--seed 3``, 36 of the 128
windows each) passed as well (``PASS drc 3 of 3 items passed`` in each). The draws may overlap, so at most 108
windows were checked.

``make signoff`` in a fresh clone of commit ``7153483``, beside the locked copy, took 83 minutes. It rebuilt
synthesis, both grades' layouts to GDS, the three ECOs of the 850 MHz grade, the grade's Vt recovery and four sets of
views, then ran the five sign-off configurations and their own checks, and exited 0::

   SIGNOFF PASS acc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_eco_int8: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FOOTPRINT CHECK PASS
   SIGNOFF PASS acc_slice_950_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FOOTPRINT CHECK PASS
   Footprint check: planted wire caught
   LEF compare: moved pin caught
   LEF COMPARE PASS

Every own check passed on the five layouts (scan shift, four-state reset, Vt mix, floorplan, clock check, footprint
check on both grade layouts, views with their stand-alone SDC, the LEF comparison), and every bad-input case was
caught. All five DEFs of the clone equal those of the project's tree byte for byte, and so do release 1.1's abstract
and the grade's hand-off abstract, so the 850 MHz layouts rebuild as released. The run took 83 minutes, against 78 in
r20; the grade's route now waits for release 1.1's abstract, which it reads for its keep-outs.

``.ci/run`` in a fresh clone of commit ``512a324`` with an empty home folder took 15.2 minutes and passed. The
grade's part of it (flow through placement, its checks, the equivalence of its placed netlist, early sign-off and
the pins of its placed abstract against release 1.1's) does not route, so the keep-outs do not enter it.
