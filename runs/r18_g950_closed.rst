r18: closed 950 MHz grade, sign-off
===================================

The grade runs on from r17 through the clock tree, hold repair, routing and GDS (``make g950-route``, commit
``7e36f1a``) with two differences from the 850 MHz flow. The flow's constraints hold ``scan_en`` at 0, and shift-mode
hold is repaired in passes of its own (``flow/g950/shift_hold.tcl``): after the functional repair of the clock tree
stage, and again on the global routes. The whole flow takes about a minute and a half on eight threads.

Two routings came first. In the first, the pass on the global routes read the shift constraints in a session that
had not been told the tree was built, so the clock stayed ideal there and the pass buffered ``rst_n`` and
``drain_ready`` through five ``HB4xp67`` cells each for a hold miss that does not exist. Setup then failed by
167.9 ps on ``rst_n`` to ``u_input.port_valid``. The hook now sets the built tree first. The second used a shift hold
margin of 5 ps, which added hold cells on the array inputs, where the setup window is narrow, and left six array
inputs at -3.8 ps. With the flow's own 2 ps margin the third routing met everything:

=====  ===================================================  ================  ============
Run    Change                                               Setup WNS (ps)    Hold (ps)
=====  ===================================================  ================  ============
1      shift pass on global routes with an ideal clock      -167.9 (98 ends)  +7.4
2      built tree, shift margin 5 ps                        -3.8 (6 ends)     +7.3
3      built tree, shift margin 2 ps (this run)             +9.0              +7.3
=====  ===================================================  ================  ============

No ECO was needed for the last violations. The routed layout has 32,960 cells (5,138 um2, 93.6% LVT, 6.4% SLVT)
and 3,071 hold cells against 2,476 in r12. Of these, 761 come from the shift pass on the global routes, where no
endpoint missed hold: the repair pads endpoints that meet hold by less than it allows for coupling and variation. The
shift-mode links stay short, since the chains are ordered afresh by clock gate. The 65 hold cells on scan links drive
at most 7.9 um each (``make scan-link-trace``).

Timing
------

Setup slack by group on the routed extraction at SS (``make g950-groups``) is in the table of r17. The array interface
now binds, as the plan expected:

.. code-block:: text

     1052.0 1052.0   clock clk (rise edge)
      0.0 1052.0   clock network delay (propagated)
    -35.0 1017.0   clock uncertainty
   -684.0  333.0   output external delay
            333.0   data required time
           -324.0   data arrival time       (210.0 insertion, 45.8 clock to output, 8.4 inverter, 59.2 buffer)
              9.0   slack (MET)             arr_stall

The clock reaches the ``arr_stall`` register at 210.0 ps at SS, 3.4 ps later than in r12 (206.6 ps), and the array
input registers at a mean of 212.8 ps, 2.9 ps earlier (215.7 ps). The plan asked for no later arrival than in r12 at
the port registers, and the ``arr_stall`` register misses that by 3.4 ps while its path keeps +9.0 ps here and
+11.0 ps at sign-off. The output buffer of ``arr_stall`` (``output818``) is an ``HB1xp67`` delay cell of 59.2 ps. We
did not trace which repair step chose it, and a faster buffer there is the first place to win the 3.4 ps back.

=======  =========================================  =======================================
Corner   Insertion min / mean / max, skew (func)    Clock slew at register pins, tree pins
=======  =========================================  =======================================
SS       198.5 / 208.9 / 224.1 ps, 25.6 ps          48.9 ps, 63.3 ps
TT       142.6 / 152.5 / 162.9 ps, 20.3 ps          35.0 ps, 52.5 ps
FF       111.8 / 121.7 / 131.2 ps, 19.4 ps          27.9 ps, 51.5 ps
=======  =========================================  =======================================

Sign-off
--------

``signoff run signoff/acc_slice_950.toml --record`` on this layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   slack output_setup/func/SS 0.010968 ns (at least 0), u_input.arr_stall$_SDFF_PP1_/QN to arr_stall
   slack setup/func/SS 0.011528 ns (at least 0), arr_data[197] to u_input.port_data[197]$_DFF_P_/D
   slack hold/func/FF 0.007162 ns (at least 0), u_drain_port.g_slot[3].stored[45]$_DFF_P_/QN to ..stored[36]$_DFF_P_/SI
   PASS  ir           2 of 2 items passed      (VDD 0.717%, VSS 0.736% of 3%)
   PASS  power        3 of 3 items passed      (58.98 mW at TT on the workload)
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
