r29 and r30: the closed base and the base
=========================================

Run r29 is release 1.4's closed base and r30 its Vt recovery, the base for tape-out, from commit ``cbd9061``
(``make spare-eco``, eight threads; routing, the Vt recovery and their reports took 3.9 minutes). Both were signed off with
``--record``, which wrote their rows of ``runs/signoff.csv``. The placement is run r28's.

.. image:: ../doc/spare_routed.png

Closed base (r29)
-----------------

The first routed layout of this placement had no edge keep-outs in force: ``flow/spare/config.mk`` named the release
1.2 keep-out hooks among the route scripts but did not set them, and the footprint check then found 0.68 um2 of M2,
1.84 um2 of M3, 0.99 um2 of M4, 0.07 um2 of M5 and 0.52 um2 of M6 of the base's GDS outside release 1.3's
obstructions and pins, all in the 1 um band along the die edge. With the hooks set (commit ``cbd9061``), 378
keep-outs hold the band and the footprint check passes. Global routing left no overflow, and detailed routing went
from 2,778 violations to 0.

Sign-off (``signoff run signoff/acc_slice_compact_spare.toml --record``)::

   output_setup/func/SS  0.013049 ns (at least 0), u_input.arr_stall$_SDFF_PP1_/QN to arr_stall
   setup/func/SS         0.04344 ns (at least 0), u_forward.x1_select[12]$_DFF_P_/QN to g_column[3].u_column.x2_aligned[0]$_DFF_P_/D
   hold/func/FF          0.003504 ns (at least 0), cmd_data[3] to u_command.command[3]$_DFF_P_/D
   drop/VDD  0.63929 % (at most 3);  drop/VSS  0.70186 % (at most 3)
   SIGNOFF PASS acc_slice_compact_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The keep-outs cost the ``arr_stall`` output: it met +38.0 ps on the layout without them and +13.0 ps with them,
since its wire may no longer take the band where release 1.3 has no metal. The internal paths keep +43.4 ps. The
layout has 33,232 cells besides taps and fill (32,467 in release 1.3, 350 of them spares), 3.0% SLVT, and 5,168 um2 of
cells. Power at TT on the workload is 52.83 mW, 37.73 mW of it in the SRAMs. The clock skew at SS is 66.8 ps and the
port registers' skew 49.1 ps. The own checks passed (``make spare-closed-checks``): scan shift through all eight
chains (883 and 884 flops), the four-state reset on RTL and netlist, the Vt mix, the floorplan at 65.5%, the clock
check and the spare check, each with its bad case caught.

The sign-off of the layout without keep-outs passed every check but ``record``, which wants the configuration's row
in ``runs/signoff.csv``, and the one before it stopped at the netlist reader, because each tie net was named like its
tie cell (run r28).

Base (r30)
----------

The Vt recovery kept the 528 clock cells and the 350 spares (``ECO_KEEP_NAMES``), and swapped 29,445 of the other
32,354 cells to RVT; 2,629 were refused and 280 taken back. The flow's timing of the swap, each corner and mode in a
session of its own (``build/spare/eco/timing.txt``):

======  ======  ===========================  ===========================  =================================
Corner  Mode    Setup WNS before/after (ps)  Hold WNS before/after (ps)   Cell leakage before/after (uW)
======  ======  ===========================  ===========================  =================================
SS      func    12.4 / 10.0                  17.6 / 20.7                  400.21 / 126.25
TT      func    119.7 / 119.7                10.2 / 14.1                  43.89 / 13.90
FF      func    180.1 / 180.1                3.5 / 8.5                    24.53 / 8.74
======  ======  ===========================  ===========================  =================================

Sign-off (``signoff run signoff/acc_slice_compact_spare_eco.toml --record``)::

   output_setup/func/SS  0.013071 ns (at least 0), u_input.arr_stall$_SDFF_PP1_/QN to arr_stall
   setup/func/SS         0.013398 ns (at least 0), arr_data[227] to u_input.port_data[227]$_DFF_P_/D
   hold/func/FF          0.008819 ns (at least 0), u_forward.x1_select[6]$_DFF_P_/QN to u_forward.s2_valid$_DFF_P_/SI
   drop/VDD  0.63871 % (at most 3);  drop/VSS  0.701 % (at most 3)
   frozen  26 of 26 items passed (every layer, placement and logic against the closed base)
   SIGNOFF PASS acc_slice_compact_spare_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The base is 88.4% RVT, 9.1% LVT and 2.5% SLVT, cell leakage at TT falls by 68% as in release 1.3, and power at TT on
the workload is 52.14 mW. The own checks passed (``make spare-eco-checks``): scan shift, the four-state reset, the Vt
mix with its RVT floor of 35%, the floorplan, the clock check, the spare check with its five bad inputs and its
used-list cases, and the views with their checks. The footprint check found every metal shape of the base's GDS
inside release 1.3's obstructions and pins, and the base's LEF equals release 1.3's.

.. image:: ../doc/spare_vt_eco.png

The map shows the base's cells by Vt (RVT blue, LVT orange, SLVT red). The spares stay LVT.
