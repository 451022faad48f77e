Accumulator memory slice: integration notes
===========================================

The slice is a hard macro of 159.84 x 79.92 um that the matrix core places 16 times, 64 times on the chip, in one of
two speed grades (850 MHz and 950 MHz). Release 1.3 is a derivative in a smaller outline of 144.18 x 72.09 um for the
next chip's core (section Release 1.3).
Its behaviour at the ports is given in the interface specification, and its targets and floorplan in the plan.
These notes cover what the core and the chip need to place, connect, time and test it.

Views
-----

The hand-off for the 850 MHz bin is release 1.1, the INT8 range ECO on the database of release 1.0 (the Vt recovery
ECO of the closed design). The 950 MHz bin takes release 1.2 (section Release 1.2). ``make eco-int8-views`` builds its views into ``build/eco_int8/views/``. ``make eco-views`` and ``make
views`` build the same set from release 1.0 and from the closed design, and no view is committed:

==========================================  ======================================================================
View                                        Contents
==========================================  ======================================================================
``acc_slice.gds``                           the layout, with empty ``fakeregfile_128x64`` cells, since the kit's
                                            SRAM abstract has no layout and the chip's own SRAM layout must fill
                                            them
``acc_slice.lef``                           the abstract: 159.84 x 79.92 um, 417 signal pins and VDD and VSS on
                                            M9, M1 to M7 blocked except within 1 um of the edge, the M8 and M9
                                            straps as drawn
``acc_slice_{ss,tt,ff}.lib``                timing models at each corner, each written with that corner alone
``acc_slice.v``                             the routed netlist with the scan chains
``acc_slice.spef``                          the extraction (the kit has one set of rules for every corner)
``acc_slice_{ss,tt,ff}.{func,shift}.sdc``   the constraints of each mode at each corner, in plain SDC
==========================================  ======================================================================

The SDC views need nothing but the views and the kit's libraries. Each holds the clock, its uncertainties, the
derates (with the SRAM's own), the case analysis of ``scan_en`` and every port delay with its reference written
out. The array port counts from the clock pin. The command, drain, reset and scan ports count from the clock pin of
the register nearest the mean clock arrival, which is another register at each corner, so there is one file per
corner. ``make views`` reads each file in a plain timing session and requires every endpoint's and input port's
slack to equal that of the project's own constraints within 0.5 ps. In shift mode ``scan_en`` holds every clock
gate's SE pin at 1, and OpenSTA then passes no rising edge through the kit's ``ICGx1`` unless the ``when``
condition of its falling arc is taken out of the Liberty (``make views`` reads such copies of the sequential
libraries). The core's timer must do the same, or the slice's gated registers are left untimed in shift mode.

The 1.1 ECO added 58 cells and moved none, so its LEF and pins are those of release 1.0. Its standard cells are
83.2% RVT, 12.0% LVT and 4.8% SLVT (31,962 cells, run r15). Cell leakage is about 20.5 uW at TT without a workload,
against 62.5 uW on the workload before the Vt recovery, and about 166 uW at SS. The SRAMs add about 1.03 mW of
leakage at TT, an estimate from their typical-only view.

Every timing model carries the block's on-chip-variation derates at its corner, as the block's own analysis applies
them. The delay arcs for late arrival carry 1.05, the arcs for early arrival (those with an ``sdf_cond``) carry 0.95,
and the setup and hold arcs are the derated checks. The core must leave the slice out of its own cell derate
(``set_timing_derate -early 1.0 -late 1.0 -cell_delay [get_lib_cells */acc_slice]``) and add its own clock
uncertainty, which the models leave out. The model writer applies the derates to checks only, so the models are
written without them on the delay arcs and then scaled by the ratio measured for each arc in the same session;
``make views`` checks each model's port arcs against the block's own timing at that corner (2% or 2 ps). The models' area is the cell area
(7,336 um2), not the footprint, and ``clk`` is a signal pin in the LEF.

Software
--------

Release 1.1 gives SET_MODE bit 2 a meaning: set, it saturates INT8 results to ``[-127, 127]``, so a result of -128
(``0xFF80``) drains as -127 (``0xFF81``). Release 1.0 ignored the bit, so software written for it may leave any value
there, and must be changed to write it as 0 to keep 1.0's results. No status or error shows the difference. From
1.1 on, every unlisted bit of a packet must be written 0 and reserved opcodes must not be sent. Reset clears the bit in the
staging copy, like the other SET_MODE fields. The tile and drain copies are not reset, because every tile loads them
again (interface specification, sections Packet formats, Reset and Changes from release 1.0).

Throughput. Releases 1.0 to 1.4 miss the requirement that the array runs unstalled at two or more passes per tile:
with back-to-back two-pass tiles of 3 rows ``arr_stall`` is high for 4 cycles at every second tile boundary, and with
4 rows for 3 cycles (21 stall cycles in the testbench's small-tile run of eight tiles each of 3, 4 and 5 rows). A
schedule that packs such tiles loses those cycles. Tiles of 5 rows or more, and tiles of three passes, do not stall
(the tile sweep of ``tests/README.rst`` on the RTL without release 1.5's drain change). Release 1.5 does not stall at
any legal size with two or more passes (plan, Small tiles).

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
``rst_n``, ``scan_en``,              west     M4           chains 0 to 3 south of the macro band, 4 to 7 north
``scan_in``, ``scan_out``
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

The insertion delay from ``clk`` to the registers is 206 ps at SS, 152 ps at TT and 122 ps at FF (mean over the
registers, with the 5% derate, from sign-off of run r13). The core's clock tree should balance the slice's ``clk`` pin
against its other sinks with those figures.

The models give what the core must meet at each pin. A few of them, from the ECO's models (ps from the clock edge at
the slice's ``clk`` pin, rise and fall, the worse of the two):

===================  =============  ============  =============  ============
Pin                  Setup at SS    Hold at SS    Setup at FF    Hold at FF
===================  =============  ============  =============  ============
``arr_data[0]``      377            -181          159            -76
``arr_valid``        323            -152          140            -66
``cmd_valid``        73             76            11             64
``cmd_data[0]``      21             83            -19            73
``drain_ready``      319            74            126            63
``rst_n``            324            153           155            100
===================  =============  ============  =============  ============

The array inputs have their hold delay inside the slice, so they may change at the clock edge. The command, drain
and reset inputs are budgeted from the mean register arrival (122 ps at FF) with a minimum delay of 0, so they must
not change before that arrival. ``rst_n`` has the least margin: its driver in the core must hold it for 100 ps after
the edge at the slice's ``clk`` pin at FF, which the budget gives with 6.3 ps to spare in the ECO (2.8 ps in the
closed design). A core that launches ``rst_n`` from a register clocked earlier than the slice, or through no logic,
must add delay on that net. Clock to output at SS is 298 ps for ``arr_stall``, 453 ps for ``cmd_ready``, 472 ps for
``drain_valid`` and 405 ps for ``drain_data[0]``.

Reset and test
--------------

``rst_n`` is synchronous and needs one cycle low at least. The slice registers it twice, so the three handshake
outputs stay idle for three cycles after its last low sample. ``scan_en`` high shifts eight chains of 879 or 880 flops
from ``scan_in[i]`` to ``scan_out[i]`` at up to 100 MHz. The chains are ordered by clock gate, so a chain's polarity
and its flops follow the layout; the routed netlist's chains are traced by ``scripts/scan_shift.py`` for a tester's
patterns. ``scan_out`` is low while ``scan_en`` is low. The clock gates open while
``scan_en`` is high.

Power
-----

The block draws about 52.1 mW at TT on the sustained workload, 37.7 mW of it in the eight SRAMs (run r13, an
estimate, because the SRAM view is typical only). The static drop inside the block is 0.66% of the supply when it is fed at its
M9 pins, which leaves the rest of the 3% budget to the core and chip grid.

Release 1.2: 950 MHz grade
--------------------------

Release 1.2 is the same slice closed at 950 MHz for the core's faster bin. It has release 1.1's function, ports, pin
positions, supply pins, reset and scan chains, so a core that takes 1.1 at 850 MHz takes 1.2 at 950 MHz with the
budgets below. ``make g950-eco-checks`` builds its views into ``build/g950/eco/views/``, the same set as for 1.1, from
the grade's Vt recovery database. Its standard cells are 84.3% RVT, 12.2% LVT and 3.5% SLVT (33,174 cells, run r22),
and cell leakage is 18.7 uW at TT without a workload. The block draws about 59 mW at TT on the sustained workload,
and its static drop is 0.74% when it is fed at its M9 pins.

The budgets keep each interface's share of the period, rounded up, and they are requirements on the core at 950 MHz:

===================  ===================  ==================================================================
Ports                Budget               What the core must meet
===================  ===================  ==================================================================
``arr_*``            684 ps (65%)         the array's edge adders and its stall path may use 684 ps of each
                                          1.052 ns cycle, measured at the slice's ``clk`` pin
``cmd_*``            475 ps (530/1176)    from the mean clock arrival at the slice's registers, both ways
``drain_*``          421 ps (470/1176)    from the mean clock arrival, both ways; ``drain_ready`` is still not
                                          registered in the slice
``rst_n``, scan      475 ps               in functional mode; shift mode stays at 100 MHz with 4 ns
===================  ===================  ==================================================================

All minimum delays are zero. The sequencer and the drain sink in the core must close at these budgets at 950 MHz,
which leaves them 55 ps and 49 ps less than they had at 850 MHz. The insertion delay from ``clk`` to the registers
is 210.4 ps at SS, 153.6 ps at TT and 122.6 ps at FF (mean, from the Vt recovery database of run r22). The
``arr_stall`` register is clocked one tree level early, at 181.1 ps at SS, to keep its output path inside the array
budget.

From the port timing of the sessions that write the grade's models (run r22; the views check holds every arc of the
models to it within 2 ps or 2%), in ps from the clock edge at the slice's ``clk`` pin, the worse of rise and fall:

===================  =============  ============  =============  ============
Pin                  Setup at SS    Hold at SS    Setup at FF    Hold at FF
===================  =============  ============  =============  ============
``arr_data[0]``      329            -144          144            -63
``arr_valid``        327            -142          136            -57
``cmd_valid``        20             83            -11            66
``cmd_data[0]``      26             71            -11            63
``drain_ready``      273            63            101            57
``rst_n``            160            92            55             67
===================  =============  ============  =============  ============

Clock to output at SS is 303 ps for ``arr_stall``, 482 ps for ``cmd_ready``, 445 ps for ``drain_valid`` and 405 ps
for ``drain_data[0]``. ``rst_n`` needs 67 ps of hold after the edge at FF, far less than in 1.1 (100 ps).

Footprint. The grade's LEF is release 1.1's in size, pins and pin shapes, supply pins, layers and obstructions
(``make g950-lef-compare``), so either grade fits the same slot with the same abstract. Release 1.1's abstract
blocks M1 to M7 over the core and, within 1 um of the edge, only where release 1.1 has metal; a core may route
through the rest of that band. The grade's router keeps out of it, and the footprint check found every metal shape
of the grade's GDS, closed and Vt-recovered, inside release 1.1's obstructions and pins (run r21). The grade's own
abstract, written from its wiring, differs from release 1.1's in that band; it is kept beside the views as
``acc_slice.routed.lef`` and is not for integration.


Release 1.3: compact outline
----------------------------

Release 1.3 is release 1.1's function at 850 MHz in a die of 144.18 x 72.09 um (10,394 um2, 18.6% less than
12,774.4 um2), for the next chip's core. It is not a drop-in for release 1.1: the outline, the pin positions and the
abstract are new, so the core needs its own slot and routing for it. The ports, the packets, the latencies, the
throughput, the reset, the scan chains and the budgets are those of release 1.1, and the pin edges, layers and orders
follow the table of section Pins and edges. ``make compact-eco-checks`` builds its views into
``build/compact/eco/views/``, the same set as for 1.1, from the Vt recovery database (run r26). Its standard cells are
87.3% RVT, 9.9% LVT and 2.8% SLVT (32,467 cells), and cell leakage is 14.5 uW at TT without a workload. The block draws
about 52.2 mW at TT on the sustained workload, and its static drop is 0.70% when it is fed at its M9 pins.

Pin centres on the compact outline, in um from the die's lower left corner (the abstract has every pin):

=========================================  ====================================================================
Pins                                       Position
=========================================  ====================================================================
``arr_data[0]`` to ``arr_data[255]``       north edge (y 72.09) on M5, column ``c`` from about x 4.33 + 17.48c
                                           at a pitch of about 0.42 um; ``arr_data[255]`` at x 139.836
``arr_valid`` to ``arr_stall``             north edge, x 70.380 to 73.836 at a pitch of 0.384 um
``drain_data``                             south edge (y 0) on M5, lane ``k`` from x 16.044 + 34.965k at a pitch
                                           of 0.48 um
``drain_valid`` to ``cmd_ready``           south edge, x 59.244 to 84.972 at a pitch of 0.384 um
``clk``                                    west edge (x 0) on M6, y 36.048
``rst_n``, ``scan_en``                     west edge on M4, y 17.244 and 54.828
``scan_in[i]``, ``scan_out[i]``            west edge on M4, ``scan_out[i]`` 0.48 um above ``scan_in[i]``; chain
                                           0 at y 2.844, chain 7's ``scan_out`` at y 69.708
VDD, VSS                                   M9 straps over the whole block, 1.6 um wide at a pitch of 10.8 um
=========================================  ====================================================================

The budgets are those of section Timing. The insertion delay from ``clk`` to the registers is 207.8 ps at SS,
151.8 ps at TT and 120.4 ps at FF (mean, from sign-off of run r26). The port registers are clocked one tree level
early, so every port group is reached earlier than in release 1.1 (run r25), and the output registers carry hold
delay for the shift-mode budget. From the port timing of the sessions that write the models (run r26), in ps from
the clock edge at the slice's ``clk`` pin, the worse of rise and fall:

===================  =============  ============  =============  ============
Pin                  Setup at SS    Hold at SS    Setup at FF    Hold at FF
===================  =============  ============  =============  ============
``arr_data[0]``      372            -182          161            -83
``arr_valid``        368            -177          144            -69
``cmd_valid``        29             77            -7             60
``cmd_data[0]``      -17            102           -26            75
``drain_ready``      272            87            103            63
``rst_n``            143            108           49             78
===================  =============  ============  =============  ============

Clock to output at SS is 345 ps for ``arr_stall`` (298 ps in release 1.1), 394 ps for ``cmd_ready``, 412 ps for
``drain_valid`` and 386 ps for ``drain_data[0]``. ``arr_stall`` still meets the array budget at the block's own
sign-off, with 16.1 ps to spare after the Vt recovery. ``rst_n`` needs 78 ps of hold after the edge at FF, less than
in 1.1 (100 ps).

Outputs during scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~

While ``scan_en`` is high, every register of the slice shifts, and so do the output registers behind ``arr_stall``,
``cmd_ready``, ``drain_valid`` and ``drain_data``, which toggle with the chains. The core's receivers of those
outputs shift at the same time, so their scan enable selects their scan input and they need nothing from the
functional outputs: no value, no setup and no hold, until ``scan_en`` falls for capture. Only ``scan_out[i]`` feeds a
register in shift. The specification's shift limit nevertheless names every pin (40% of the shift period, minimum 0,
from the mean clock arrival), and the shift-mode constraints apply it to every output. From release 1.3 the port
registers are clocked one tree level early, about 35 ps before the mean arrival, so hold repair put delay cells on the
outputs to meet that minimum. This is what ``arr_stall`` pays in release 1.3 and 1.4: 345 ps clock to output at SS
against 298 ps in release 1.1. A limit that names only ``scan_out`` in shift would give those 47 ps back.

Release 1.4: spare cells and a metal-only ECO
---------------------------------------------

Release 1.4 is release 1.3 with 350 spare cells, for the tape-out of the compact outline, and a first metal-only
revision of it. Its base is a drop-in for release 1.3: the abstract is release 1.3's (outline, pins, pin shapes, supply
pins and obstructions), checked on the base's GDS against 1.3's obstructions and pins and by comparing the two LEFs,
so a core that placed 1.3 takes 1.4 unchanged. The ports, packets, latencies, budgets, reset and scan chains are those
of release 1.3. The metal revision is a drop-in for the base, with the same abstract, and changes only the masks from
M1 to M4 and V1 to V3.

==================  =====================================  ===================================================
Views               Database                               Built by
==================  =====================================  ===================================================
Base (tape-out)     Vt recovery with spares (``build/      ``make spare-eco-checks``, into
                    spare/eco``)                           ``build/spare/eco/views/``
Metal revision      metal-only ECO on the base             ``make spare-metal-checks``, into
                    (``build/spare/metal``)                ``build/spare/metal/views/``
==================  =====================================  ===================================================

Each set is the same as for release 1.1: GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF and standalone SDC per
mode and corner. The metal revision differs at the ports in one way only: a BF16 zero drains as ``+0`` (interface
specification, section BF16 zeros), where the base drains some zeros as ``0x8000``.

The spares are named ``spare_<region>_<kind><index>`` and listed by region in the plan (section Release 1.4). The
spare flops are part of the scan chains, so chain lengths change by up to one flop against release 1.3, and a chain's
pattern must be generated from the netlist of the release that is placed.

Release 1.5: gated SRAM clocks
------------------------------

Release 1.5 is a new all-layer base of the compact slice for the next tape-out, with each SRAM clock gated by its
port's own enable, and with the function of release 1.4's metal revision in its RTL (every BF16 zero drains as
``+0``). It is a drop-in for releases 1.3 and 1.4: the abstract is release 1.3's (outline, pins, pin shapes, supply
pins and obstructions), checked on its GDS against 1.3's obstructions and pins and by comparing the two LEFs, so a
core that placed 1.3 or 1.4 takes 1.5 unchanged. The ports, packets, latencies, budgets, reset and scan ports are
those of release 1.4. The gating cannot be seen at the ports (interface specification, section SRAM clocks). One
thing differs at the ports: a drain starts in the cycle after its tile closes and reads each row once its last write
has landed (interface specification, section Tiles and buffers), so back-to-back tiles of 3 and 4 rows with two
passes no longer stall the array, and a drain's beats can pause once for up to three cycles when row 1 or 2 comes
among the last three rows of its tile.

==================  =====================================  ===================================================
Views               Database                               Built by
==================  =====================================  ===================================================
Tape-out base       Vt recovery of the gated layout        ``make lp-eco-checks``, into ``build/lp/eco/views/``
                    (``build/lp/eco``)
==================  =====================================  ===================================================

The set is the same as for release 1.1: GDS, LEF, netlist, SPEF, Liberty at SS, TT and FF and standalone SDC per
mode and corner. The spares are those of release 1.4, by the same plan, so a metal-only change of 1.4's kind can be
made on 1.5 too. The scan chains hold the same registers as in release 1.4, and a chain's pattern must be generated
from release 1.5's netlist.

Inside, ``clk`` drives one root buffer, as in release 1.4, so the block's timing does not depend on the slew that the
core brings to ``clk`` beyond that buffer's own delay.

Power at TT on the sustained workload (sign-off, run r41):

==============================  ============  ============  ==============================
Figure                          Release 1.4   Release 1.5   64 slices, release 1.5
==============================  ============  ============  ==============================
Slice                           52.14 mW      31.14 mW      1.99 W (3.34 W in release 1.4)
SRAMs (eight macros)            37.73 mW      16.41 mW      1.05 W
Standard cells                  14.41 mW      14.73 mW      0.94 W
==============================  ============  ============  ==============================

The SRAM figures, and so the saving, rest on the SRAM's typical-only Liberty, which charges 1.345 pJ on every clock
edge whether or not the port is enabled. A compiled SRAM saves part of its clock power inside the macro when it is not
enabled, so on silicon the gain of release 1.5 would be smaller than these figures show, though the gated pins and the
macro's own clock buffers still stop. The static drop is judged at 3 mW per SRAM in a configuration of its own
(``acc_slice_compact_lp_ir``), since the workload's SRAM power is now below the specified figure.
