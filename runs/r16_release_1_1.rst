r16: release 1.1 runs
=====================

Three runs judge release 1.1, on the layouts of r12, r13 and r15, which the flow rebuilds exactly at eight threads.

``signoff run --release`` on the INT8 configuration, at commit ``73b01a9`` in the project's tree (9.5 minutes)::

   SIGNOFF PASS acc_slice_eco_int8: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` in a fresh clone of commit ``6af9764``, beside the locked copy, took 44 minutes and exited 0. It
rebuilt synthesis, the layout to GDS, the Vt recovery ECO, the INT8 range ECO and three sets of views, then ran the
three sign-off configurations and their own checks::

   SIGNOFF PASS acc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_eco_int8: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS except lists the 146 changed cells of the ECO
   equivalence: the wrong netlist was refuted
   INT8 ECO fault: lane 3 at the old bound caught by the testbench

Every own check passed on the three layouts (scan shift, four-state reset, Vt mix, floorplan, clock check, views with
their stand-alone SDC), every bad-input case was caught, and the clone's ECO DEFs equal those of the project's tree
byte for byte. The run took twice as long as release 1.0's, mostly for the SDC views, which take 18 timing sessions a
layout.

``.ci/run`` in a fresh clone of commit ``d769cc6`` with an
empty home folder took 10 minutes and passed, with the INT8 ECO, its equivalence, the planted wrong patch and
sign-off's function checks of the patched copy. A first CI attempt on ``6af9764`` stopped at a rule whose prerequisite
named the patched copy's folder before the include that defines it, which ``d769cc6`` mended. The commits after
``6af9764`` change that rule and the plan only, so the ``make signoff`` run above stands for them.

Sign-off runs its DRC deck on 36 of the die's 128 windows. Two more draws on the INT8 ECO's GDS (``--only drc --seed
2`` and ``--seed 3``, 36 windows each) passed as well. The draws may overlap, so at most 108 of 128 windows were
checked.
