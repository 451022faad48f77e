r14: release 1.0 runs
=====================

Three runs judge the release, all on the layouts of r12 and r13, which the flow rebuilds exactly at eight threads.

``signoff run --release`` on both configurations, at commit ``1f004e9`` in the project's tree (10 minutes each)::

   SIGNOFF PASS acc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both report ``release: true`` with nothing open and no check left out, and their record checks found every figure
within 2% of ``runs/signoff.csv`` (17 of 17 items each).

``make signoff`` in a fresh clone of commit ``2090deb``, beside the locked copy, took 22 minutes and exited 0. It
rebuilt synthesis, the layout to GDS, the Vt recovery ECO and both sets of views, then ran both sign-off
configurations and both sets of own checks::

   SIGNOFF PASS acc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   RVT 83.4% of cells, floor 35%: pass
   views check: model without the derate caught

Every own check passed on both layouts (scan shift, four-state reset, Vt mix, floorplan, clock check, views) and every
bad-input case was caught. The ECO's swap list equals r13's.

``.ci/run`` in a fresh clone with an empty home folder took 6 minutes and passed, ECO included.

Sign-off runs its DRC deck on 36 of the die's 128 windows. Two more draws on the ECO's GDS (``--only drc --seed 2``
and ``--seed 3``, 36 windows each) passed as well. The windows of the three draws may overlap, so at most 108 of 128
windows were checked.
