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
