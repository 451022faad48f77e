r39: release 1.5 runs on the layouts of r38
===========================================

Release 1.5 is judged on its closed layout and Vt recovery of run r38, which the flow rebuilds exactly at eight
threads, together with the ten layouts of releases 1.0 to 1.4, which must stay as they were.

``signoff run --release`` in the project's tree at commit ``433ff53``, with the one row that ``tb/pending`` now holds
(the surviving gate mutant)::

   SIGNOFF PASS acc_slice_compact_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_compact_lp_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS acc_slice_compact_lp_ir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bars include the power goal (31.76 and 31.11 mW against at most 40 mW on the two main configurations) and the
record. The IR configuration's ``power_mw`` of 38.31 mW holds the 7.2 mW entered for the SRAMs and is not the slice's
power. Its static drop is 0.45% at about 3 mW per SRAM.

Clean run
---------

``make signoff`` in a fresh clone of commit ``433ff53``, with an empty ``HOME``, took 177 minutes. The release runs
above and the CI rehearsal below ran beside it for most of that time. It rebuilt synthesis, all twelve layouts to GDS
and the ECOs, and all thirteen configurations passed::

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

Every own check passed and the recipe exited 0. That covers releases 1.0 to 1.4 and release 1.5's equivalence,
function, gating, closed-layout and Vt recovery checks, with the views check
(``PASS ss minimum period: 1166.6 ps, routed 1166.6 ps``). The released-layout reference check also passed
(``PASS released layouts: 6443 items equal``), with its moved-pin case caught. Every planted bad case that the
recipe runs was caught, since the recipe stops otherwise. Among them are the gating check's three cases, the wrong
patches of the equivalence checks, the views check's bad views, the Vt check's SLVT-heavy case and the moved pin.

All twelve DEFs are byte-identical to those of the project's build. The ten released layouts match it as built
before this work, and release 1.5's two match run r38. Release 1.5's LEF and slow Liberty view are byte-identical
to run r38's too. A first clean run of commit ``845fa8a`` was stopped after 18 minutes, before any release 1.5 stage.
It did not yet hold run r38's rows of ``runs/signoff.csv``, and sign-off's record check compares a run's main figures
with those rows (within 2%).

CI
--

``.ci/run`` in another fresh clone of ``433ff53``, with an empty ``HOME``, passed in 24.4 minutes, beside the clean
run. That is ``make ci`` with its four build folders: the 850 MHz flow to the Vt recovery with the INT8 and 950 MHz
checks, the compact outline, release 1.4's closed base with the metal revision's function checks, and release 1.5's
layout through placement with the gating check on the RTL and its bad cases.

Not run: the sampled DRC was not run with further seeds. The later commits of this work change only documents and
run records.
