r18: closed 950 MHz grade, sign-off
===================================

The grade runs on from r17 through the clock tree, hold repair, routing and GDS (``make g950-route``, commit
``65a17bf``) with three differences from the 850 MHz flow. The flow's constraints hold ``scan_en`` at 0, and shift-mode
hold is repaired in passes of its own (``flow/g950/shift_hold.tcl``): after the functional repair of the clock tree
stage, and again on the global routes. The ``arr_stall`` register takes its clock one tree level above its leaf
(``flow/g950/post_cts.tcl``). The whole flow takes about a minute and a half on eight threads.

Three routings came first. In the first, the pass on the global routes read the shift constraints in a session that
had not been told the tree was built, so the clock stayed ideal there and the pass buffered ``rst_n`` and
``drain_ready`` through five ``HB4xp67`` cells each for a hold miss that does not exist. Setup then failed by
167.9 ps on ``rst_n`` to ``u_input.port_valid``. The hook now sets the built tree first. The second used a shift hold
margin of 5 ps, which added hold cells on the array inputs, where the setup window is narrow, and left six array
inputs at -3.8 ps. With the flow's own 2 ps margin the third routing met everything, but the tree reached the
``arr_stall`` register at 210.0 ps at SS, 3.4 ps later than in r12 (206.6 ps), against the plan's rule that it must
not. Its input paths had over 200 ps of setup slack, so the register now hangs on the level above its leaf buffer:

=====  ===================================================  ================  ============  ==============
Run    Change                                               Setup WNS (ps)    Hold (ps)     ``arr_stall``
=====  ===================================================  ================  ============  ==============
1      shift pass on global routes with an ideal clock      -167.9 (98 ends)  +7.4          not read
2      built tree, shift margin 5 ps                        -3.8 (6 ends)     +7.3          not read
3      built tree, shift margin 2 ps                        +9.0              +7.3          +9.0
4      ``arr_stall`` register one level up (this run)       +10.4             +7.1          +18.8
=====  ===================================================  ================  ============  ==============

Global routing ended with 6 tracks of overflow on 6 gcell edges (855 on the first routes), and detailed routing
ended with 0 violations. No ECO was needed for the last violations. The routed layout has 33,177 cells (5,147 um2, 93.6% LVT, 6.4% SLVT)
and 3,284 hold cells against 2,476 in r12. In run 3, 761 of them came from the shift pass on the global routes,
where no endpoint missed hold: the repair pads endpoints that meet hold by less than it allows for coupling and
variation, and run 4 adds 316 more in the hold repair after the ``arr_stall`` register moved. The
shift-mode links stay short, since the chains are ordered afresh by clock gate. The 78 hold cells that drive scan inputs drive
at most 8.0 um each, 31.6 um in all, and no scan link is longer than 100 um (``make scan-link-trace``).

Hold cells by cause at FF in functional mode (``make g950-profile``):

==================  =====  ==========
Cause               Cells  Wire (um)
==================  =====  ==========
array inputs        1,475  1,714.3
functional paths    1,518  797.0
SRAM inputs         149    439.7
scan links          88     28.8
other inputs        54     30.1
total               3,284  3,009.8
==================  =====  ==========

The scan links need few hold cells, because the chains are ordered by clock gate, as at 850 MHz.

Timing
------

Setup slack by group on the routed extraction at SS (``make g950-groups``) is in the table of r17. The array interface
binds, as the plan expected. The worst array input (``arr_data[194]``, through its hold cells) has +11.3 ps and
``arr_stall`` +18.8 ps. The clock reaches the ``arr_stall`` register at 179.6 ps at SS, 27.0 ps earlier than in r12,
and the array input registers at 208.7 / 213.0 / 216.7 ps (min / mean / max), against 203.5 / 215.7 / 219.3 ps in r12.
The mean and the latest are earlier than in r12. The earliest is 5.2 ps later, which asks that input for more hold
delay, not more setup.

The minimum insertion and the skew at each corner come from the ``arr_stall`` register, one level up the tree. In
run 3, before it moved, the insertion at SS was 198.5 / 208.9 / 224.1 ps with 25.6 ps of skew.

=======  =========================================  =======================================
Corner   Insertion min / mean / max, skew (func)    Clock slew at register pins, tree pins
=======  =========================================  =======================================
SS       179.6 / 209.2 / 224.3 ps, 44.8 ps          48.9 ps, 63.3 ps
TT       130.1 / 152.7 / 163.4 ps, 33.4 ps          35.0 ps, 52.6 ps
FF       102.5 / 121.8 / 131.6 ps, 29.1 ps          27.9 ps, 51.5 ps
=======  =========================================  =======================================

Sign-off
--------

``signoff run signoff/acc_slice_950.toml --record`` on this layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   slack setup/func/SS 0.014126 ns (at least 0), arr_data[194] to u_input.port_data[194]$_DFF_P_/D
   slack output_setup/func/SS 0.020254 ns (at least 0), u_input.arr_stall$_SDFF_PP1_/QN to arr_stall
   slack hold/func/FF 0.006623 ns (at least 0), drain_word[1][38]$_DFF_P_/QN to drain_word[1][35]$_DFF_P_/SI
   ir drop/VDD 0.71729 % (at most 3), ir drop/VSS 0.736 % (at most 3)
   power total 58.98 mW on the run test=workload, mode func, corner TT
   PASS  mutants      2 of 2 items passed      (28 of 30, 20 of 20)
   PASS  coverage     3 of 3 items passed      (lines 100%, branches 100%)
   PASS  drc          3 of 3 items passed      (36 of 128 windows)
   SIGNOFF PASS acc_slice_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The grade is judged by the 1.1 testbench exactly (its 12 runs in bench and gatesim), with ``drain_cycles`` 256 and
``stall_cycles`` 0. The IR drop of 0.74% is what the plan expected from 12% more current (0.75%). The two mutant
survivors are the two of release 1.0 and 1.1.

Own checks (``make g950-closed-checks``): the scan shift simulation passes on all eight chains (879 or 880 flops,
every bit right, both planted faults caught), the four-state reset check on the grade's RTL and routed netlist passes
with its bad cases caught, the Vt check gives 6.4% SLVT against the ceiling of 28% (the SLVT-heavy case caught), the
floorplan check passes with 53.2% utilization reported, and the clock check passes with its tight slew limit caught.

.. image:: ../doc/g950_routed.png

What was not checked: DRC ran on 36 of the 128 windows that sign-off draws, and every SRAM figure rests on the SRAM's
typical-only view.
