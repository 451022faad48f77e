r31: metal-only ECO, one lane first
===================================

Run r31 is the first metal-only ECO on the base, on lane 0 alone, from commit ``faf0cea``. The base of that day was
routed before the edge keep-outs of run r29 were in force, so its netlist is r30's but its wiring and the timing of
its edge paths differ. The stage ran by ``make spare-metal-trial`` (eight threads, 58 seconds for the whole stage),
to try the method of design review J3 and the loads of J2 on one lane before all four.

Stage. On the base, the lanes' result registers keep 10.6 to 12.1 ps of setup at SS (``make spare-metal-stage``), far
less than the 80 ps that a four-level zero test with its loads needs. The drain output registers keep 188.9 to
295.5 ps, so the zero test reads their D nets, where the beat has already been chosen from the lanes or the queue,
and the RTL patch changes the same stage.

Edits. Ten of lane 0's 30 spares were connected (two NOR4, three NOR2, two inverters, a NAND4, a NAND2 and an OAI22).
15 nets gained a load and kept their wiring, 3 lost a pin (the old sign net of ``drain_data[15]`` and the lane's two
tie nets) and were routed again whole, and 10 are new. The scratch session held 35,337 other nets as fixed special
wiring; the router met 2 violations in its first pass and none after.

============================  ==================  ==================
Lane 0's drain output (ps)    Base                Trial
============================  ==================  ==================
Setup at SS                   +294.9              +154.5
Hold at SS                    +123.5              +132.8
Hold at FF                    +54.5               +60.7
============================  ==================  ==================

The zero test cost 140 ps of the stage's slack, as planned, and no other path moved: setup and hold of the whole
layout in both modes at SS, TT and FF are those of the base (``build/spare/metal_trial/timing.txt``). No other net's
wiring changed (``wires.txt``: 28 changed nets, other nets moved 0). The changed wiring lies on M2 to M4 with vias
V1 to V3, so the masks from V4 up are unchanged. Of the 15 nets that gained a load, 12 kept every old segment and 3
had one segment split where the new branch joins (the splice script of this commit counted a split as a lost piece;
commit ``7453e04`` counts it as kept).

The trial was not signed off; the four-lane revision (run r32) was.
