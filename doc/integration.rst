Accumulator memory slice: integration notes
===========================================

The slice is a hard macro of 159.84 x 79.92 um that the matrix core places 16 times, 64 times on the chip.
Its behaviour at the ports is given in the interface specification, and its targets and floorplan in the plan.
These notes cover what the core and the chip need to place, connect, time and test it.

Views
-----

``make views`` builds the hand-off views from the routed layout into ``build/views/``, and no view is committed:

=============================  ==============================================================================
View                           Contents
=============================  ==============================================================================
``acc_slice.gds``              the layout, with empty ``fakeregfile_128x64`` cells, since the kit's SRAM
                               abstract has no layout and the chip's own SRAM layout must fill them
``acc_slice.lef``              the abstract: 159.84 x 79.92 um, 417 signal pins and VDD and VSS on M9, M1 to M7
                               blocked except within 1 um of the edge, the M8 and M9 straps as drawn
``acc_slice_{ss,tt,ff}.lib``   timing models at each corner, each written with that corner alone
``acc_slice.v``                the routed netlist with the scan chains
``acc_slice.spef``             the extraction (the kit has one set of rules for every corner)
``acc_slice.{func,shift}.sdc`` the constraints of each mode
=============================  ==============================================================================

Every timing model carries the block's on-chip-variation derates at its corner, as the block's own analysis applies
them. The delay arcs for late arrival carry 1.05, the arcs for early arrival (those with an ``sdf_cond``) carry 0.95,
and the setup and hold arcs are the derated checks. The core must leave the slice out of its own cell derate
(``set_timing_derate -early 1.0 -late 1.0 -cell_delay [get_lib_cells */acc_slice]``) and add its own clock
uncertainty, which the models leave out. The model writer applies the derates to checks only, so the models are
written without them on the delay arcs and then scaled by the ratio measured for each arc in the same session;
``make views`` checks each model's port arcs against the block's own timing at that corner (2% or 2 ps). The models' area is the cell area
(7,336 um2), not the footprint, and ``clk`` is a signal pin in the LEF.

Pins and edges
--------------

===================================  =======  ===========  =====================================================
Ports                                Edge     Layer        Order
===================================  =======  ===========  =====================================================
``arr_data``                         north    M5           column 0 at the west end, column ``c`` above pair
                                                           ``c/2``, least significant bit west within a column
``arr_valid``, ``arr_overwrite``,    north    M5           middle of the north edge
``arr_row``, ``arr_stall``
``drain_data``                       south    M5           lane ``k``'s 16 bits below macro pair ``k``
``drain_valid``, ``drain_ready``,    south    M5           middle of the south edge
``cmd_valid``, ``cmd_data``,
``cmd_ready``
``clk``                              west     M6           middle of the west edge
``rst_n``, ``scan_en``, ``scan_in``,  west     M4           chains 0 to 3 south of the macro band, 4 to 7 north
``scan_out``
VDD, VSS                             top      M9           straps over the whole block
===================================  =======  ===========  =====================================================

Signals route on M2 to M7 inside the block. The core may route over it on M8 and M9 only where its own grid leaves
room, since the block's M8 and M9 straps carry its supply.

Timing
------

The array port is timed from the block's clock pin with 765 ps of input and output delay at 850 MHz, so the array's
edge adders and its stall path may use 765 ps of each cycle measured at the slice's ``clk`` pin. The command and
drain ports are timed from the mean clock arrival at the slice's registers with 530 ps and 470 ps. All minimum delays
are zero. ``drain_ready`` is not registered in the slice: it reaches the output registers and the queue in the same
cycle.

The insertion delay from ``clk`` to the registers is 221 ps at SS, 162 ps at TT and 130 ps at FF (mean over the
registers, with the 5% derate, from the clock report of run r09). The core's clock tree should balance the slice's
``clk`` pin against its other sinks with those figures.

Reset and test
--------------

``rst_n`` is synchronous and needs one cycle low at least. The slice registers it twice, so the three handshake
outputs stay idle for three cycles after its last low sample. ``scan_en`` high shifts eight chains of 877 or 878 flops
from ``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz. Chains 3 and 7 shift true and the others inverted, as the
scan flops have only an inverting output. ``scan_out`` is low while ``scan_en`` is low. The clock gates open while
``scan_en`` is high.

Power
-----

The block draws about 53 mW at TT on the sustained workload, 38 mW of it in the eight SRAMs (run r08, an estimate,
because the SRAM view is typical only). The static drop inside the block is 0.66% of the supply when it is fed at its
M9 pins, which leaves the rest of the 3% budget to the core and chip grid.
