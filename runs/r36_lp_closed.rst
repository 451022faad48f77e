r36: release 1.5, closed layout and Vt recovery
===============================================

Run r36 is release 1.5 as released (``make lp-eco``, eight threads, from commit ``ac831ac``; its layout is byte for
byte that of run r34 with the Vt recovery's scan enable fix). All three configurations were signed off with
``--record``:

::

    SIGNOFF PASS acc_slice_compact_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acc_slice_compact_lp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acc_slice_compact_lp_ir: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: ../doc/lp_routed.png

==============================  ================  ================  ================  ================
Figure                          Release 1.4 base  Closed layout     Vt recovery       Vt recovery at
                                (r30)             (r36)             (r36)             3 mW per SRAM
==============================  ================  ================  ================  ================
Setup at SS                     +13.1 ps          +25.3 ps          +12.4 ps          +12.4 ps
Hold at FF                      +8.8 ps           +5.7 ps           +5.6 ps           +5.6 ps
Power at TT, workload           52.14 mW          31.77 mW          31.11 mW          38.31 mW (7.2 entered)
SRAM power                      37.73 mW          16.37 mW          16.37 mW          23.57 mW
Static drop                     0.70%             0.37%             0.36%             0.44%
Cells                           33,232            33,432            33,432, 28,316    33,432
                                                                    swapped
RVT share                       88.4%             0%                84.5%             84.5%
==============================  ================  ================  ================  ================

Power. The sign-off power report of the Vt recovery, by group and against release 1.4's base (TT, workload):

============================  ==========  ==========
Group (mW)                    r30         r36
============================  ==========  ==========
SRAM macros                   37.73       16.37
Registers                     7.03        7.11
Logic and buffers             4.91        4.97
Clock tree and gates          2.48        2.67
Leakage (in the above)        1.05        1.05
Total                         52.14       31.11
============================  ==========  ==========

Each macro draws 2.046 mW, 1.910 mW of it internal power, nearly all on its clock pins: each of them pulses in 768
of the window's 1,844 cycles (0.416, the activity of every ``rclk`` and ``wclk``), against every cycle before. The sixteen gates take
0.11 mW. By instance, the largest groups left are the columns' registers (3,016 flops, 4.27 mW), the logic and
buffers (4.41 mW), the clock tree (548 buffers, 2.44 mW) and the lanes' registers (1,033 flops, 1.46 mW). The columns
and lanes are already gated stage by stage by their valid bits, and on the sustained workload a row enters in every
cycle and the lanes work through both drains, so their registers are clocked in nearly every cycle of the window. No
further measure recovers 1 mW there without a change of function or port timing, so none was taken.

Clock (design review K1). Each gate sits 2.3 to 7.4 um from its macro's clock pin. The pins' arrival against the mean
register arrival, from ``make lp-macro-pins`` (``scripts/macro_pins.tcl``) on the Vt recoveries, in ps (the lead is
the mean less the pin's arrival, read clock and write clock):

=========  ====================  ====================  ====================  ====================
Macro      Lead at SS, r30       Lead at SS, r36       Lead at FF, r30       Lead at FF, r36
=========  ====================  ====================  ====================  ====================
b0_m0      31.9, 32.5            64.0, 64.0            17.1, 17.7            34.9, 34.9
b0_m1      23.6, 24.3            62.5, 62.4            11.7, 12.3            36.3, 36.2
b0_m2      30.8, 31.5            58.1, 57.6            16.7, 17.2            34.9, 34.6
b0_m3      32.3, 33.0            65.7, 65.4            18.5, 19.1            36.0, 35.8
b1_m0      34.1, 34.7            65.5, 65.9            19.3, 19.9            37.3, 37.6
b1_m1      24.6, 25.3            61.9, 62.1            12.6, 13.2            36.1, 36.4
b1_m2      31.3, 32.0            31.0, 30.0            16.9, 17.5            16.4, 15.5
b1_m3      32.7, 33.4            45.6, 46.4            18.8, 19.4            27.3, 27.9
=========  ====================  ====================  ====================  ====================

The register mean is 235.2 ps at SS and 134.4 ps at FF in r30, 222.3 and 129.7 ps in r36. Every pin is at least as
early as in release 1.4, and most are about 30 ps earlier at SS: taps within 20 um are either a high tree level or a
leaf, so most gates took the higher level (run r34). The macro pins' slew at TT is 21.9 to 25.4 ps, against 33.5 to
35.4 ps behind release 1.4's buffers (sign-off's limit is 60 ps). Hold at FF on the macro inputs is met, and the whole
layout's hold at FF is +5.6 ps, set by a register path.

SRAM paths, worst over the eight macros (Vt recoveries, ps):

================================  ================  ================
Paths                             r30               r36
================================  ================  ================
Read address and enable, setup    145.5             117.3
Read address and enable, hold FF  57.4              57.9
Write address and data, setup     566.6             609.7
Write address and data, hold FF   19.2              15.7
Read data, setup                  788.7             793.7
Read data, hold FF                159.0             146.3
================================  ================  ================

Three of the six are below release 1.4's. The earlier pins take setup from the read side and hold from the read data,
and the worst read path now ends at ``ren_in``, whose net also drives the four read gates of its buffer. These stand
in ``tb/pending``. Run r35 aimed the pins 20 ps later and failed otherwise.

Views. ``make lp-eco-checks`` passes the scan shift, four-state reset, Vt (84.5% RVT), floorplan (65.5%), spare,
footprint and LEF checks (the abstract equals release 1.3's), and every bad case of the views check is caught. The
views check itself fails on one item:

::

    FAIL ss minimum period: 1171.9 ps, routed 1166.0 ps (period 1176 ps less 10.0 ps of slack)

The model writer's minimum period is 5.9 ps above the routed one, where release 1.4 matched within 0.7 ps. The
timer's own minimum period on the same database is 1166.0 ps. Trial models with the SRAM gates' enables, their test
enables, the SRAM paths or the port paths taken out by false paths gave 1171.9 ps each time, so none of those paths
sets it. The view is pessimistic and still below the period; the miss is listed in ``tb/pending``.

Function. The equivalence check proves the placed netlist equal to the thrice-patched RTL. ``bf16_zero`` passes on
that RTL and on both netlists. The gating check passes its workload, random and reset runs on the RTL and on the Vt
recovery's netlist, and fails as it must on the read gate tied on and on sign-off's two surviving mutants. Sign-off's
bench, gate simulation, coverage (100% lines and branches) and mutants (93.3%, control 100%) pass.
