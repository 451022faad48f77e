r10: make signoff from a clean checkout
=======================================

A fresh clone of commit ``259fd62``, with an empty home folder, ran ``make signoff``: synthesis, the layout flow to
GDS, the whole sign-off run, then ``make own-checks``. It took 13 minutes and exited 0::

   SIGNOFF PASS acc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable only because that clone had no locked copy beside it; in the project's own tree it
passes (r09). The record check found every figure equal to ``runs/signoff.csv``: the flow repeats exactly at eight
threads, so the layout, slack (+15.8 ps setup at SS, +2.9 ps hold at FF), power (52.7 mW) and cell area (5,135 um2) are
those of r09. The own checks all passed: the scan shift through eight chains, the four-state reset on the RTL and the
netlist, the Vt mix (6.1% SLVT), the floorplan and scan targets, the clock check, and the hand-off views (LEF, Liberty
at SS, TT and FF, netlist, SPEF, GDS), each with its bad-input case caught.

Not covered by this run: the Vt recovery ECO, which does not exist yet.
