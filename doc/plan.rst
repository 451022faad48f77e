Accumulator memory slice: plan
==============================

The accumulator memory slice (``acc_slice``) takes the column sums of eight columns of a weight-stationary systolic
array, adds each row into one of two SRAM buffers, and drains the other buffer through requantization lanes.
A matrix core has 16 slices and the chip has four cores, so the macro is placed 64 times.
It is one ASAP7 hard macro in a single clock domain at 850 MHz (1.176 ns), with about 50,000 placed instances and
eight ``fakeregfile_128x64`` SRAMs. The ports, packets, arithmetic and ordering rules are given in the interface
specification (Accumulator memory slice: interface), and this plan does not repeat them.

Targets
-------

=============================  =====================================================================
Item                           Target
=============================  =====================================================================
Clock                          850 MHz at SS, 0.63 V, 100 C, 5% OCV; hold also at FF; one domain
Uncertainty                    setup 35 ps, hold 8 ps
Modes                          ``func`` (1.176 ns) and ``shift`` (scan shift, 10 ns)
Array interface, north         765 ps input and output delay, referenced to the clock pin
Command stream, south          530 ps input and output delay
Drain port, south              470 ps input and output delay
Clock and scan                 west edge
Outline                        rectangle twice as wide as tall, 53% starting utilization
Layers                         signals M1 to M7, M8 and M9 power only
Static IR drop                 3% per rail at 3 mW per SRAM (estimate)
Vt mix                         SLVT at most 28% of cells, LVT unrestricted
After the Vt recovery ECO      RVT at least 35% of cells, timing met in every mode and corner
Throughput                     no stall with back-to-back tiles of one size, 3 to 128 rows per pass, two or more passes,
                               the first pass as overwrites and ``drain_ready`` high; a full buffer drained in 256
                               cycles. Releases 1.0 to 1.4 miss the first part at 3 and 4 rows (Small tiles); release
                               1.5 meets it.
=============================  =====================================================================

Buffers and memories
--------------------

Each buffer holds 128 rows of eight 32-bit words in four ``fakeregfile_128x64`` macros (8.36 x 33.6 um, 1R1W,
all pins on the west edge in M4). Macro ``k`` of buffer ``b`` holds columns ``2k`` (bits 31:0) and ``2k+1``
(bits 63:32) of every row, so one access of the four macros of a buffer reads or writes a whole row.
The macros sit behind the wrapper ``acc_sram``, which ties both macro clocks to ``clk`` and the write mask high,
because we always write whole words. The kit's behavioural model has the wrong ports, so we keep our own model of
the macro (``rtl/macros``), in which a read and a write of one address in one cycle return X.
SRAM timing rests on the kit's typical-only abstract (218 ps clock to output, 50 ps setup and hold) with a 10% derate,
so every SRAM figure in this plan is an estimate.

A buffer has one read port, which is shared by the accumulate reads and the drain reads, and one write port, which only
the accumulate write-back uses. The admission interlocks keep the two readers apart (interface specification, Admission).

Accumulate pipeline
-------------------

A row presented in cycle 0 is written back at the end of cycle 6, seven cycles from port to write-back.

=====  =====  ==========================================================================================
Cycle  Stage  Work
=====  =====  ==========================================================================================
0      pins   row captured into the port registers
1      S1     admission, read address to the four macros of the row's buffer, tag compare
2      S2     read data registered, one-hot forward select registered and copied once per column
3      X1     operand mux (read data, R, W1 or W2), FP32 add step 1, INT32 add
4      X2     FP32 add step 2
5      X3     FP32 add step 3, result into R
6      W      R drives the write port, the macros write at the end of the cycle
=====  =====  ==========================================================================================

A row is tagged with its buffer and row address. The earlier row's write lands at the end of its cycle 6, and a
later row's read is taken at the end of its cycle 1, so a later row admitted 3, 4 or 5 cycles after an earlier row of
the same tag must be forwarded. R holds the earlier result for a spacing of 3, W1 (R delayed one cycle) for 4 and W2
for 5, and the nearest match wins. At a spacing of 5 the read and the write of one address meet in one cycle, and
the read data is never selected. The compare and priority run in S1 and S2, so only the 4:1 operand mux sits in the
three-cycle loop R, X1, X2, X3, R, which fixes the FP32 adder at three stages of about 390 ps each.

An overwrite row skips the add. Its word travels beside the adder from X1 to X3 and is selected at R's input in place
of the sum, so signed zeros, subnormals and NaN payloads are stored exactly as delivered, and it still feeds the
forwarding registers. Each row carries its format bit through X1 to X3, so tiles of both formats can be in flight.

Stall and hold storage
~~~~~~~~~~~~~~~~~~~~~~

``arr_stall`` is registered, so the array reacts one cycle late. If the row in the port register is blocked in cycle
1, the rows presented in cycles 1 and 2 still arrive before the array sees the stall. The hold storage is therefore
the port register plus a two-row queue. ``arr_stall`` stays high until the last held row has been admitted, and the
array presents no row in the cycle after a stall, so a row presented later is admitted at least three cycles after
every held row. This keeps the spacing of two rows of one address at least as wide as the array sent them.

Tiles, commands and the drain
-----------------------------

The command stream configures a staging copy and opens tiles. Each buffer has a tile copy, written when a TILE_OPEN
is taken, and a drain copy, written when the buffer's drain starts. The next tile on a buffer can therefore open as
soon as the previous drain of that buffer has started. Each drain lane takes its configuration from the drain copy when
a word enters the lane and carries it to the end, so a drain that starts later never changes a result already in a lane.
Tiles alternate between the buffers, so between two drains of one buffer there is always a drain of the other buffer
of at least six cycles, while a word enters its lane within three cycles of its read.

The drain reads one row of all four macros of a buffer every two cycles. Lane ``k`` serves macro ``k``: it takes
column ``2k`` in the first cycle after the read data is registered and column ``2k+1`` in the second, so a beat holds
columns 0, 2, 4 and 6 and the next holds 1, 3, 5 and 7. A row read is issued only when the output queue has room for
its two beats, counting the beats still in the lanes, so ``drain_ready`` never has to stop a lane. The queue is sized to
the loop from read issue to credit return. A queue only as deep as the lanes would deliver fewer than one beat a cycle.

The lanes have four stages (entry with ReLU and operand select, a shared 32 x 16 product in two halves, a 48-bit sum,
then rounding and saturation). A read issued in cycle ``d`` has its data registered at the end of ``d+1`` (read latency
``R = 2``), so its first beat leaves the lanes in ``d+R+4 = d+6``. With an empty queue that beat enters the output
registers and transfers in ``d+7``, and because the credit is registered, the freed entry can serve a read in ``d+8``.
With one read every two cycles, a read due in cycle ``t`` finds seven entries held: six by the reads of ``t-2``, ``t-4``
and ``t-6``, and one by the second beat of the read of ``t-8``. It needs two more, so the queue needs ``R+4+3 = 9``
entries, rounded up to 10 (nine slots and the output registers). With 8 entries a full buffer took 287 cycles.

``DRAIN_LANES`` is 4. The specification accepts 2 to 4 lanes, but with fewer than four lanes a beat of four results
cannot leave every cycle, and a full buffer would take 512 cycles against the 256 required, so 4 is the only value
that meets the throughput target. The instance count at the first synthesis is recorded under Size.

Throughput
~~~~~~~~~~

With back-to-back two-pass tiles of 128 rows, a tile takes 256 cycles at the port and its drain takes 256 cycles.
Tile A (buffer 0) has its last row at cycle 255, written at 262, and its drain reads rows 0 to 127 at cycles 262 to 516.
Tile C, the next tile on buffer 0, starts at cycle 512. Its first pass is overwrites, which need no read, and its row
``r`` arrives at ``512 + r``, long after the drain read row ``r`` at ``262 + 2r``. Its second pass starts at cycle 640,
after the drain's last read. Tile B's drain starts at 518, when B's last row is written and A's drain has issued its
last read, so the drains keep pace with the tiles and the array never stalls. Release 1.5 starts each drain in the
cycle after its tile closes, so A's drain reads at cycles 257 to 511 and B's from 513.

Small tiles
~~~~~~~~~~~

With very small two-pass tiles the drain of a buffer can still be reading when the next tile on that buffer arrives.
Take back-to-back two-pass tiles of ``N`` rows, rows presented in every cycle the stall allows, the first pass as
overwrites, and ``drain_ready`` high. If tile ``i`` has its last row admitted in cycle ``c``, row ``r`` of tile ``i+2``
on the same buffer reaches S1 in cycle ``c+2N+1+r`` and passes interlock 2 only once the drain has read row ``r``.
Its second pass, from cycle ``c+3N+1``, passes interlock 3 only after the drain's last read.

Releases 1.0 to 1.4 issue the first drain read in cycle ``c+6``, the first cycle with no row of that buffer left
between S2 and W, and read row ``r`` in cycle ``c+6+2r``. Interlock 2 then holds rows at 3 and 4 rows per pass, so
these releases miss the throughput target there:

====  ===============================================================
N     Stall cycles at each tile boundary, in steady state
====  ===============================================================
3     4 and 0 in alternation (rows 1 and 2 of the first pass wait one cycle each)
4     3 and 0 in alternation (row 3 waits one cycle, and the two rows behind it are held)
5+    0
====  ===============================================================

One blocked cycle costs more than one stall cycle, because ``arr_stall`` stays high until every row held behind the
blocked one has been admitted. Only every second boundary stalls, because the delay moves the next boundary clear of the
drain. The testbench's small-tile run (eight tiles each of 3, 4 and 5 rows) gives 21 stall cycles on these releases,
against the limit of 0.

Release 1.5 (``eco/drain_row_wait.patch``) starts the drain in the cycle after the tile closes and the other buffer's
drain has issued its last read (``c+3`` at 3 rows, ``c+2`` at 4 and ``c+1`` from 5), and reads each row once no write
of it is left between S2 and W. The last pass writes row ``r`` at the end of cycle ``c-N+6+r``, so the first read is in
cycle ``max(c+1, c-N+7)`` and row ``r`` is read two cycles per row later: ``c+4+2r`` at 3 rows, ``c+3+2r`` at 4,
``c+2+2r`` at 5 and ``c+1+2r`` from 6. Each read comes before row ``r`` of tile ``i+2`` reaches S1, and the last one,
at ``c+2N+2`` at the latest, before its second pass, so neither interlock acts at any size from 3 rows, and more passes
only add cycles between the tiles. The reads of the two buffers' drains stay two cycles apart. The small-tile run gives
0 stall cycles, and ``make lp-tile-sweep`` runs every size from 3 to 128 rows at two and three passes on the release
1.5 RTL. A read can now wait for a row written late in the last pass, so when row 1 or row 2 is among the tile's last
three rows admitted, the beats can pause once for up to three cycles (interface specification, Drain beats).

Reset
-----

``rst_n`` is registered at its pin and copied to the control registers through a second register stage.
The handshake output registers (``arr_stall``, ``cmd_ready``, ``drain_valid``) are held idle while ``rst_n``, the pin
register or the second stage is low, so they never offer a transfer to logic that is still being cleared.
One cycle of ``rst_n`` low is the minimum reset: the low sample passes through the pin register and the second
stage, clears every control register at the end of the third cycle, and every pipeline valid bit, queue pointer and
credit counter is a control register, so nothing survives it. The exact cycle numbers are in the interface
specification (Reset). Datapath registers have no reset.

Timing budgets
--------------

=================================  ==========================================================================
Path                               Budget
=================================  ==========================================================================
Array inputs to port registers     1176 - 765 - 35 = 376 ps, plus the insertion delay to the port register
Port register to ``arr_stall``     1176 - 765 - 35 = 376 ps for insertion delay, clock to output and buffer
Command and drain ports            1176 - 530 - 35 = 611 ps and 1176 - 470 - 35 = 671 ps from the mean arrival
``drain_ready`` to queue and       671 ps, because ``drain_ready`` is not registered (a registered ready would
output registers                   send each beat twice or halve the rate)
=================================  ==========================================================================

The array budget is referenced to the block's clock pin, so our insertion delay adds to the input paths and subtracts
from the ``arr_stall`` path. With about 90 ps of clock to output and 50 ps of output buffer at SS, the insertion delay to
the ``arr_stall`` register must stay under about 215 ps, and the mean insertion under about 270 ps. Minimum delays are
zero everywhere, so at the fast corner every array input needs about 145 ps of hold delay.

The constraints hold two timing exceptions, both case analyses on ``scan_en``, and sign-off counts these two:

=========  =====================================  =========================================================================
Mode       Exception                              Reason
=========  =====================================  =========================================================================
func       ``set_case_analysis 0 [get_ports       In functional operation the scan enable is held low, so the scan inputs
           scan_en]``                             of the flops and the scan output gates carry no functional path.
shift      ``set_case_analysis 1 [get_ports       While the chains shift the enable is held high, so only the scan links
           scan_en]``                             and the clock gates' test enables are timed, at 100 MHz.
=========  =====================================  =========================================================================

The layout flow leaves ``scan_en`` free instead (``FLOW_SCAN_EN_FREE``), so that hold repair also sees the scan links.
There are no false paths, multicycle paths or path delay overrides.

Clock
-----

``clk`` enters at the middle of the west edge. The tree's upper levels run on M6 and M7 along the macro band, with
branches north and south, and the clock gates are leaves of the upper tree, each with its own small tree below it.
A hand-placed trunk with one tap buffer north and south of each macro pair was tried first, but the tree builder then
builds each tap's tree on its own and does not balance them, which gave 214 ps of skew (run r02), so the tree builder
now builds the whole tree with its upper levels held to M6 and M7.

The macros' clock pins are taken off the clock before the tree is built and are hung afterwards on buffers of the
register tree that arrive about 50 ps before the mean register arrival, which covers most of their 50 ps input hold.
Port registers stay within sign-off's window around the mean arrival (5% of the period or 30 ps on ASAP7).
The ``arr_stall`` path leaves 376 ps for insertion delay, clock to output and the output buffer, so the insertion delay
to that register should stay under about 215 ps at SS and the mean insertion under about 270 ps.

Floorplan
---------

The first synthesis of the full RTL gave 27,378 cells with 6,347 um2 of area including the macros
(8 x 280.9 = 2,247 um2). At 53% that needs a core of 12,000 um2, and with a 2:1 outline and the row and site grid
the core is 155.52 x 77.76 um (288 rows of 2,880 sites) inside a die of 159.84 x 79.92 um, at 52.9% starting
utilization. The plan had expected about 36,000 cells and 5,500 um2 of cells, which would have given 171 x 85.5 um.
The outline is fixed at RTL freeze from the synthesis of the frozen RTL.

The macros sit in a band across the middle of the core, in four pairs from west to east. Pair ``k`` serves columns
``2k`` and ``2k+1`` and sits under those columns' pins. Its buffer 0 macro is mirrored (MY) so its pins face east,
and its buffer 1 macro is unmirrored (R0) with its pins facing west, across a channel that holds the pair's accumulate
datapath. Four pairs fill the 155.52 um core at a pitch of 39.0 um, so each channel is 39.0 - 2 x 8.36 - 0.54 = 21.8 um
wide after the 0.54 um gap between neighbouring pairs.
Neighbouring pairs stand back to back with a hard blockage between them, so no short row is left without taps.
The north band holds the port registers, the hold queue, S1, S2 and the forward compare, with the control pins at the
middle of the north edge. The south band holds drain lane ``k`` under pair ``k``, its 16 bits of ``drain_data`` on the
south edge below it, and the command decoder and tile control in the middle, next to the ``cmd_`` pins.
Signals route on M2 to M7. North and south pins are on M5 or M7, west pins on M4 or M6. Routing over the macros is free
from M5 up.

Power grid
----------

The grid has followpins on the cell rails, M5 and M6 straps, and M8 and M9 straps for power only, with the block's
supply pins on M9. Each macro gets dense M5 straps down to its M4 supply stripes. The static drop must stay within
3% per rail at 3 mW per SRAM. Sign-off takes each macro's power from its Liberty, which gives about 4.7 mW with both
macro clocks at 850 MHz, so the drop is judged at more than the specified current, and the strap pitches are derived
from 4.7 mW. No extra macro power is entered, since sign-off would add it to the Liberty figure.

Test and Vt
-----------

Eight mux-D scan chains of balanced length are stitched by location after global placement, and reordered once the
clock tree is built. The reorder groups the flops by the clock gate that clocks them (108 gates, plus 280 flops on the
free clock). Starting from the group with the latest mean clock arrival, it takes as the next group the nearest one
whose mean arrival is within 5 ps of the latest left, and walks each group in strips sized to its flop density. A link
then joins two flops under one gate, whose clocks share the gate's branch, except at the 108 steps between groups.
Links between gates had needed hold delay for the derated, unshared part of their clock paths (run r12).
ASAP7 scan flops have only QN, so the chains invert, and none has an asynchronous reset, which is why the design uses
synchronous reset only.
Clock gates take ``scan_en`` on their test enable. The closed design uses LVT as its base, with SLVT on at most 28% of
cells. The Vt recovery ECO then swaps cells to RVT by setup slack at SS, on the routed database and without moving a
cell or a wire. Each swapped cell keeps 10 ps of slack on every path through it, and the closed design's worst paths
may lose 1 ps through swapped neighbours. It reached 83.4% RVT (run r13) against the floor of 35%, and cut cell leakage
by two thirds.

Size
----

The first synthesis of the full RTL (run r01) gave 27,378 cells, 7,018 of them registers, and 4,155 um2 of standard
cells. Placement added repair buffers and the ``scan_en`` tree (29,091 cells) and 1,875 taps. Routing adds the clock
tree and about 2,500 hold cells, mostly on the array inputs, for 31,907 cells, plus fill (run r12). Before the scan
chains were ordered by clock gate, another 1,300 hold cells sat on scan links (run r10).
``DRAIN_LANES`` stays at 4: it is the largest accepted value, so it comes nearest the planned 50,000 instances, and it
is the only value that drains a buffer in 256 cycles.

RTL freeze
----------

The RTL is frozen at commit ``db4fad3``. Its synthesis has 27,378 cells (7,018 registers and the 8 macros) and
6,347 um2 including 2,247 um2 of macros, which at 53% starting utilization gives a core of 155.52 x 77.76 um in a die
of 159.84 x 79.92 um. That outline is now fixed in the layout settings. A later RTL change needs a reason from a
report, a review or a failing test.

Release 1.1: INT8 range ECO
---------------------------

SET_MODE bit 2 selects the symmetric INT8 range, and it is added as a functional ECO on the routed database of
release 1.0, so the RTL above stays frozen and the change is a patch applied to a copy. Only result bit 0 changes,
from ``0xFF80`` to ``0xFF81``, so the netlist change sits at each lane's result register and reads the low byte at
its D pins. The requantizer's cone is not copied. The estimate was 17 flops (a staging flop, two tile and two drain
copies, three lane stages in each of four lanes), 36 gates (five a lane at the result, two inverters a lane between
the stages, eight for staging, copies and the lane select), a buffer at each chain end that moves (8 at most) and up
to 19 hold cells, 80 cells in all. New flops join the released scan order within their own clock gate's group, and
the order is cut again into eight chains by the released rule, so each chain holds 879 or 880 flops. New cells are
RVT. The two gate levels behind the result bus cost setup on bit 0, which is won back by Vt swaps on the result paths
alone, so that no endpoint falls below the released layout's worst slack (run r15).

Release 1.2: 950 MHz speed grade
--------------------------------

The core's faster bin runs the array at 950 MHz, so release 1.2 is a second grade of the same macro: the release 1.1
function closed at 950 MHz in the 1.1 footprint, with its own Vt recovery. The 850 MHz grade keeps its RTL, scripts,
databases and sign-off. The grade builds into ``build/g950`` from the released RTL with ``eco/int8_range.patch``
applied, through the same flow with the grade's constraints (``constraints/func_950.sdc``) and settings
(``flow/g950/config.mk``), and ``g950/grade.mk`` holds its targets.

=================================  ==========================================================================
Item                               Target at 950 MHz
=================================  ==========================================================================
Clock                              1.052 ns (950 MHz rounded down to the picosecond) at SS, 5% OCV, setup
                                   uncertainty 35 ps and hold 8 ps, hold also at FF; shift mode unchanged
Array port                         65% of the period from the clock pin: 0.65 x 1052 = 683.8, so 684 ps
Command stream, reset and scan     the 850 MHz share 530/1176 of the period: 474.1, so 475 ps
Drain port                         the 850 MHz share 470/1176 of the period: 420.4, so 421 ps
Footprint                          release 1.1's LEF: size, pins and their shapes, layers, supply pins and
                                   obstructions
Vt                                 SLVT at most 28% closed, RVT at least 35% after the Vt recovery
IR drop, layers, throughput        as at 850 MHz (3% per rail, signals on M1 to M7, no stall, 256 cycles), with
                                   release 1.1's stall at 3 and 4 rows (Small tiles)
=================================  ==========================================================================

Each budget is rounded up, which takes a few picoseconds from the slice's side. Inside the slice the command and
drain ports then have 1052 - 475 - 35 = 542 ps and 1052 - 421 - 35 = 596 ps from the mean clock arrival, against
611 and 671 ps at 850 MHz. The array inputs have 1052 - 684 - 35 = 333 ps plus the insertion delay to the port
registers, and the ``arr_stall`` register has 333 ps for its insertion delay, clock to output and output buffer.
These budgets assume that the core's sequencer and drain sink close at the same share at 950 MHz, and the integration
notes state them as requirements on the core.

The footprint is inherited, so the outline sets the starting utilization instead of the other way round. The grade
reuses the floorplan, pin, macro, tap and grid scripts unchanged, and its floorplan check holds the outline, ratio,
pins, macros, layers and chains and only reports the utilization (53.2% of the same core, run r17).

Starting point. The released closed layout (run r12), timed at SS on its own extraction with the 950 MHz budgets
(``make g950-groups`` on it), has WNS -112.9 ps, TNS -5.44 ns and 162 failing endpoints, all inside the slice: 60 in
the lanes' product stage, 52 at the columns' X2 registers from X1, and the rest in the lane sum stage and X3. Every
port budget is met there, narrowly at the array: +13.3 ps on the array inputs and +36.4 ps on ``arr_stall``. The same
layout at 1.0 GHz fails the array inputs, which is why this grade stops at 950 MHz.

The FP32 loop R, X1, X2, X3, R gets 3 x 1.052 = 3.156 ns against 3.528 ns at 850 MHz. Each of its stages loses
124 ps, about 118 ps of logic after the 5% derate, and since no stage may be added to the loop, X1's part must be
found in X2 and X3 or in faster cells. The lanes sit outside any loop, so a fifth lane stage was the fallback for the
product stage. It would add one cycle of drain latency, the queue would grow to 11 entries by the rule of the drain
section (2 + 5 + 3 slots plus the output registers), and every configuration field would have to travel with its word
from lane entry.

Method. Synthesis runs at 1.052 ns with the same cell rules (LVT base, SLVT allowed), and placed timing at SS with
scan flops, clock gates, OCV and uncertainty is read before anything else changes. RTL changes were weighed only for
what placement and repair could not close. None was needed: synthesis at the new period mapped the product and
column paths faster (27,833 cells, 9.9% SLVT, against 27,378 at 850 MHz), the placed design met +26.9 ps with every
group positive (run r17), and the routed design met +10.4 ps (run r18). The lanes keep four stages and the queue its
10 entries, so ``eco/int8_range.patch`` is the grade's only RTL change.

What differs from the 850 MHz flow, and why:

- The flow holds ``scan_en`` at 0 in functional mode. Left free, as at 850 MHz, the flow's repair chases a path from
  ``scan_en`` to ``scan_out`` at the functional period that no mode has.
- Shift-mode hold is repaired in passes of its own (``flow/g950/shift_hold.tcl``), after the functional repair of the
  clock tree stage and again on the global routes, with the flow's hold margin of 2 ps. The pass on the global routes
  must tell the constraints that the tree is built, or they leave the clock ideal and the pass buffers the reset and
  drain inputs for a hold miss that does not exist (run r18).
- The ``arr_stall`` register takes its clock one tree level above its leaf, about 30 ps early, because its output
  path comes straight off the array budget and the tree reached it 3.4 ps later than in r12 (run r18).
- Keep-outs in the 1 um band along the die edge hold the grade's wiring there inside release 1.1's abstract
  (``flow/g950/pre_global_route.tcl``). That abstract blocks M1 to M7 over the core, but in the band it blocks only
  where release 1.1 has metal, and a layout routed afresh puts its own wiring elsewhere: in run r19,
  2.8 um2 of the grade's metal on M2 to M6 lay outside release 1.1's obstructions and pins (46 um2 between the two
  abstracts, which merge nearby shapes). ``scripts/edge_keepout.py`` writes the band less release 1.1's
  obstructions, grown by each layer's minimum spacing, and less its pins, grown by 50 nm for the end-of-line rule of
  a pin that ends at the die edge. The keep-outs carry the layer's minimum width as their effective width, so the
  router keeps only the minimum spacing from them, and they are removed after detailed routing. The grade's abstract
  is then its own header and pins with release 1.1's obstructions (``scripts/footprint_lef.py``), written only once
  the footprint check (``scripts/check_footprint.py``) has found every metal shape of the grade's GDS inside release
  1.1's obstructions and pins (run r21).
- The Vt recovery may cost the closed grade's worst path 3.5 ps instead of 1 ps. That path lost 3.3 ps through slews
  from swaps two cells away, which the take-back rule does not reach, and leaving the registers at their Vt instead
  would have halved the leakage saved. It reached 84.3% RVT with setup +7.1 ps at SS on the flow's extraction and
  +10.6 ps at sign-off (run r19), and 84.3% RVT with +6.9 and +11.0 ps on the layout routed inside release 1.1's
  footprint (run r22).

The static drop of r12 is 0.66%. About 12% more current (the SRAM's Liberty power scales with the clock, and SLVT
adds leakage) gives about 0.75%, far inside 3%, so the grid stays as it is.

Release 1.3: compact outline
----------------------------

The slice is placed 64 times on the chip, so every square micron of it is paid 64 times. Release 1.3 is a derivative
for the next chip's core: the release 1.1 function at 850 MHz in a smaller 2:1 outline, with its own Vt recovery and
hand-off views. It is a new footprint, so the core that places it needs its new abstract and pin positions. Releases
1.0, 1.1 and 1.2 keep their RTL, scripts, databases and sign-off, and rebuild exactly.

=================================  ==========================================================================
Item                               Target
=================================  ==========================================================================
Function                           release 1.1 (``eco/int8_range.patch``), judged by the 1.1 testbench
Clock, budgets, modes              as at 850 MHz: 1.176 ns at SS, array 765 ps from the clock pin, command
                                   530 ps, drain 470 ps, reset and scan 530 ps, shift at 100 MHz
Outline                            2:1, 65% starting utilization within 1%, die at most 10,400 um2
Vt                                 SLVT at most 28% closed, RVT at least 35% after the Vt recovery
IR drop, layers, throughput        3% per rail, signals on M1 to M7, no stall, 256 cycles, with release 1.1's stall
                                   at 3 and 4 rows (Small tiles)
=================================  ==========================================================================

Size. The first synthesis of the patched RTL at 1.176 ns (``make compact-synth``) gives 27,521 cells (27,513 by
sign-off's count), 7,035 of them registers, and 6,409.5 um2 of cells and macros by their LEF sizes
(``make compact-outline``). At 65% that wants 260.1 rows, and the row and site grid leaves three choices near it:

=====  ===================  ===========  =======================  ==========
Rows   Core (um)            Utilization  Die (um)                 Die (um2)
=====  ===================  ===========  =======================  ==========
258    139.32 x 69.66       66.0%        143.64 x 71.82           10,316
259    139.86 x 69.93       65.5%        144.18 x 72.09           10,394
260    140.40 x 70.20       65.0%        144.72 x 72.36           10,472
=====  ===================  ===========  =======================  ==========

258 rows miss 65% by a little more than 1% (66.04%), and 260 rows, the nearest to 65%, make a die over the
10,400 um2 goal. The outline is therefore 259 rows of 2,590 sites, with the released margins of 2.16 um east and west
and 1.08 um north and south. The die is 144.18 x 72.09 um (10,394 um2), 18.6% less than release 1.1's 12,774.4 um2.

Floorplan. The data-flow rules of the released floorplan hold unchanged, and the released pin, macro, tap and grid
scripts place everything, since they find the outline and the macros by query. Four upright pairs in one row stand
at a pitch of 35.1 um (two rows would need 67.2 of the 69.93 um core height). Each channel inside a pair is
35.1 - 2 x 8.36 - 0.54 = 17.84 um wide, and the macro band sits at y = 19.44 to 53.04 um, which leaves a north band of
17.97 um and a south band of 18.36 um. Only two settings are new: the ten control pins between array columns 3 and 4
and the 67 command and handshake pins between drain lanes 1 and 2 move to a pitch of 0.384 um (8 M5 tracks). At the
released pitches the command pins would overlap drain lanes 1 and 2 by about 0.36 um, and the control pins would
end 0.02 um from columns 3 and 4, less than one M5 track.

The released closed layout (run r12) was measured by region after repair, clock tree and hold cells (``make
compact-regions``), and set against the rows that the compact outline has in the same region. Rows stop 2.16 um short
of each macro, so the channel has 13.52 um of rows.

==============  ==================  ===================  ==================  =========================
Region          r12 cells (um2)     Compact rows (um2)   Fits at 67% (um2)   r12 cells over the rows
==============  ==================  ===================  ==================  =========================
North band      1,929               2,321                1,555               83%
Channel 0 to 3  296 to 317 each     452 each             303 each            66 to 70%
South band      1,948               2,382                1,596               82%
Total           5,116               6,512                4,363               79%
==============  ==================  ===================  ==================  =========================

The channels hold their pair's datapath at about 67%, as intended, and nothing of theirs has to move out. The
bands cannot take theirs at 67%: the macros' row halos cost about 1,000 um2 of the 7,533 um2 of core that the macros
leave, so the bands must run near 80%. We kept the halos, which give the SRAM pins and their hold cells room, and
read the global route before changing anything (run r24). It routed with 1 overflowing track after the router's own
rerouting and no detailed-routing violation, so the bands stay as they are. The congestion map (run r24) shows the
hottest gcells in the two middle channels and in the south band, where the drain lanes and 132 pins meet.

Timing. The released layout signs off at +17.7 ps (r12), so little was expected from the margin (design review, H1).
Placed timing at SS with scan flops, clock gates, OCV and uncertainty gave +75.5 ps with every path group above
+60 ps, and the first routed layout met +34.4 ps at sign-off (run r24). The smaller die shortens the wires from the
north pins and between the pairs more than the density lengthens the lanes and columns, so none of the levers of
H1 was needed: no density or padding change, no tighter synthesis target and no RTL patch. ``compact/timing.patch``
does not exist.

The clock tree of the compact layout has one level more than the released one, and in run r24 it reached the port
registers 6 to 20 ps later than in r12 (array inputs 217.8 / 222.5 / 226.8 ps min / mean / max at SS, against
203.6 / 215.8 / 219.4 ps). A core that places the slice would see that in its clock to output and hold figures. The
clock gates of the port registers therefore take their clock one tree level higher, and the few port registers on the
ungated tree get a copy of their leaf buffer fed from the net above the trunk (``flow/compact/port_clock.tcl``). Every
port group is then reached earlier than in r12 (run r25). The output registers then launch before the mean clock
arrival, from which the shift-mode constraints count every output's hold, so they carry hold delay, and
``arr_stall`` leaves the block later than in release 1.1 (345 against 298 ps at SS) though 35 ps earlier at its
register.

What differs from the released flow, and why:

- The outline and the two pin pitches come from the derivative's own settings (``flow/compact/config.mk``).
- ``scan_en`` is held at 0 in the flow, and shift-mode hold is repaired in passes of its own, as in the 950 MHz
  grade, whose hooks the derivative reuses.
- The port registers are clocked one tree level earlier, as above.
- The floorplan check holds the utilization at 65% within 1% instead of 53%.

Power grid. The same current of about 52 mW at TT flows through 19% less area, so each strap and rail segment carries
about 24% more, and the rail segments between straps are no shorter. The static drop of 0.66% in r12 should rise to
about 0.8%, far inside 3% (design review, H4), so the strap pitches are kept. The placed estimate gave 0.79% on VDD
and 0.82% on VSS, and sign-off reads the routed figure.

Released layouts. The scripts that the derivative shares with the released layouts (pins, outline and the floorplan
check) changed only behind settings that the released layouts do not set. Before they changed, a reference of the
released layouts was written from the rebuild of that day by ``scripts/layout_reference.py`` into
``released/layouts.txt``: die, rows, tracks, pins with their shapes, macros, blockages, M5 to M9 straps and vias, the
1.1 and 1.2 abstracts item by item, and digests of the cells, the wires and each whole file. ``make signoff`` compares
every rebuild with it, and the check fails on release 1.1's DEF with ``drain_data[0]`` moved one M5 track.

Release 1.4: spare cells and a metal-only ECO
---------------------------------------------

Releases 1.0 to 1.3 carry no spare cells, so any change after tape-out needs every mask again. Release 1.3 has not
gone to tape-out, so release 1.4 gives it spare cells and proves them with a first metal-only ECO, in which a BF16
result of ``0x8000`` drains as ``0x0000``. Releases 1.0 to 1.3 keep their RTL, scripts, databases and sign-off, and
rebuild exactly (``released/layouts.txt`` now holds release 1.3's closed and Vt-recovered DEFs and its LEF too).

=================  ===============================  ===========================================================
Database           Sign-off configuration           What it is
=================  ===============================  ===========================================================
Closed base        ``acc_slice_compact_spare``      release 1.3's layout with spare cells (``build/spare/flow``)
Base, for          ``acc_slice_compact_spare_eco``  its Vt recovery by the 1.3 method, spares kept at LVT
tape-out                                            (``build/spare/eco``)
Metal revision     ``acc_slice_compact_metal``      the BF16 zero change on the base, in metal only
                                                    (``build/spare/metal``)
=================  ===============================  ===========================================================

All three include the locked limits of the compact outline. The closed base uses release 1.3's RTL, outline, pins,
macros, grid, settings and flow (``flow/spare/config.mk`` includes ``flow/compact/config.mk``), with one added step
after global placement that creates the spares (``flow/spare/spares.tcl``). Its abstract must equal release 1.3's,
so the router keeps out of the edge band where 1.3 has no metal, by the release 1.2 method, and the views are checked
against 1.3's obstructions and pins.

Spare plan. Each region is sized from the largest change it must take in metal, which is the class of the 1.1 change:
a configuration bit carried from command decode to the lanes, with five flops at command decode, three in each lane,
and a hold mux built from spare gates for each spare flop that is used, because the spare flops sit on the ungated
tree while those stages are gated. The plan is ``flow/spare/plan.txt``:

=====================================  =====  =====  ======  =========  ====  ==========
Region                                 Flops  Gates  Ties    Cells      um2   Groups
=====================================  =====  =====  ======  =========  ====  ==========
Command decode and tile control        5      40     3       48         5.6   1
Drain lane with its result registers   3      25     2       30         3.4   4
Drain port registers                   1      12     1       14         1.5   1
Column part of the north band          1      12     1       14         1.5   8
Pair channel                           1      12     1       14         1.5   4
Total                                  30     296    24      350        38.9  18
=====================================  =====  =====  ======  =========  ====  ==========

The gates are inverters (INVx2), buffers (BUFx2), two-input NAND and NOR (x1), AOI22 and OAI22 (x1), and four-input
NAND and NOR (xp25), each lane with two of the last; the flops are SDFHx1 and the ties TIELOx1, all LVT, so that an
ECO on a near-critical path gets fast cells. A tie drives at most about 40 inputs (its limit is 46 fF), hence three
ties at command decode and two in each lane. The 38.9 um2 are 0.40% of the core. The synthesized cells and macros
are unchanged, so the utilization that the floorplan check counts stays at 65.5%. The larger groups sit in the south
band, which is less full than the north band.

Each group is placed by query: the registers of its logic (``u_command`` and ``u_control``; a lane's ``out_result``
and its field of ``drain_data``; the drain port's control registers; a column's ``arr_data`` port and queue
registers; the two columns of a channel) give a centre, the spares go on a small grid around it after global
placement, and detailed placement legalizes them with the rest (``make spare-maps``). Gates and ties are
``dont_touch`` from the start, and their tie nets too, so repair neither sizes nor buffers them. A spare flop has D
tied, SE on ``scan_en`` and its clock on the ungated tree, and the chains take it like any other flop. It is held
once the tree is built and the chains are cut again by clock gate (``flow/spare/scan_order.tcl``), because a held flop
stops the tree builder and could not take a new scan input. The Vt recovery keeps every cell named ``spare_*``
(``ECO_KEEP_NAMES``), since no path times a spare. The spare check (``scripts/check_spares.py``) holds all of this on
the closed base and the base, and on the metal revision lists the spares in use.

Function change. The next chip's consumer counts only ``0x0000`` as a zero, so the metal revision drains every BF16
zero as ``+0`` (interface specification, section BF16 zeros). INT8 fields never hold ``0x8000``, so the rule needs no
configuration bit. ``eco/bf16_zero.patch`` is applied after ``eco/int8_range.patch`` to a copy and changes the RTL at
one register stage, the reference model, the vector generator and the testbench, which gains the directed test
``bf16_zero``. The sign-off bench already has twelve runs, its maximum, so the metal revision's configuration runs the
test as a bench of its own.

Stage. The stage was chosen on the base's timing after its Vt recovery (``make spare-metal-stage``, design review
J2). Clearing the sign of ``0x8000`` takes a zero test of bits 14 to 0 and one gate more, four levels with the lane's
spares:

``D15 = INV(OAI22(NAND4(z0, z1, z2, z3), NAND2(z4, z5), D15, D15))``, with ``z0 = NOR4(D3..D0)``,
``z1 = NOR4(D7..D4)``, ``z2 = NOR2(D9, D8)``, ``z3 = NOR2(D11, D10)``, ``z4 = NOR2(D13, D12)``, ``z5 = INV(D14)``.

=====================================  ==================  ==================
Register (each lane)                   Setup at SS (ps)    Hold at FF (ps)
=====================================  ==================  ==================
Lane result register ``out_result``    10.4 to 13.6        23.1 to 37.2
Drain output register ``drain_data``   196.8 to 298.7      52.4 to 53.5
=====================================  ==================  ==================

The lanes' result registers keep far less than the 80 ps that the change needs, so the zero test reads the D nets of
the drain output registers, where a beat is loaded either from the lanes or from the queue. The RTL patch changes the
same stage, since equivalence is proved register by register.

Method. The ECO is a scripted stage on the base (``make spare-metal``) that rewires ten spares a lane and nothing
else: no cell is added, removed, moved, resized or swapped, no filler is removed and the tree is untouched.

1. ``eco/metal_edits.tcl`` connects each lane's spares on the base's database (``eco/metal_eco.tcl``) and lists the
   changes: 60 nets gain a load, 12 lose a pin (the old sign nets and the lanes' tie nets), 40 are new.
2. ``eco/metal_route.tcl`` routes them in a scratch session from the patched DEF, in which every other net is made
   special and its wires become fixed shapes, so the router can neither move nor reroute it. The changed nets are
   routed on M2 to M4. The 60 nets that only gain a load keep their wiring, so only their new branches are routed.
   Two of them climb to M5 and M6, and the router routes such a net again whole when its top layer is M4, so it may
   use the layers up to M6, which are blocked, with the cut layers V4 and V5, everywhere but around the kept wires
   (0.2 um) and vias (0.06 um). The windows must be that wide: with 0.01 um around the vias the router again
   rerouted both nets whole.
3. ``eco/def_splice.py`` puts the changed nets' wiring into the patched DEF. It fails on a net whose pins differ
   between the two DEFs, on a net left without wiring and on new wiring outside M2 to M4, and reports for each kept
   net whether its old wiring survived.
4. The spliced DEF becomes the database of the flow's final stage, which writes the report, extraction and GDS.

One lane was tried first (run r31). The masks from V4 up (and V0) are unchanged, and sign-off's ``[frozen]`` table
names exactly those layers.

Release 1.5: power recovery
---------------------------

The next chip gives each slice at most 40 mW at TT on the sustained workload. Release 1.4's base draws 52.14 mW there
(run r30), and 37.73 mW of it is in the SRAMs. Nearly all of that is clock pin power: the SRAM's Liberty charges
1.345 pJ on every edge of ``rclk`` and ``wclk`` whatever ``ren_in`` and ``wen_in`` are, and both pins of every macro
sit on ``clk``. Release 1.5 gates each macro clock by its port's own enable, as a new all-layer base of the compact
slice for the next tape-out, with release 1.4's metal revision function in the RTL. Releases 1.0 to 1.4 keep their
RTL, scripts, databases and sign-off, and rebuild exactly (``released/layouts.txt`` now holds release 1.4's three
DEFs and its LEF too).

==================  ==============================  ==========================================================
Database            Sign-off configuration          What it is
==================  ==============================  ==========================================================
Closed layout       ``acc_slice_compact_lp``        release 1.4's base sources and settings with the SRAM clock
                                                    gates (``build/lp/flow``)
Vt recovery, for    ``acc_slice_compact_lp_eco``    its Vt recovery by the 1.4 method (``build/lp/eco``)
tape-out
Same, judged at     ``acc_slice_compact_lp_ir``     the Vt recovery's files with 0.9 mW entered for each SRAM,
3 mW per SRAM                                       so that the static drop is judged at the specified 3 mW
==================  ==============================  ==========================================================

The first two include the locked ``signoff/acc_slice_compact_lp.limits.toml``, which is the compact limits with a goal
of ``power_mw`` at most 40. The third includes the compact limits.

Why the change. These are the lines of release 1.4's sign-off power report (run r30, TT, workload) that call for it:

====================================  ===========  ====================================================
Group                                 mW           Note
====================================  ===========  ====================================================
Macros                                37.73        8 x 4.716: 4.580 internal, 0.129 leakage
Sequential                            7.03
Combinational                         4.91
Clock tree                            2.48
Total                                 52.14        45.44 internal, 5.65 switching, 1.05 leakage
====================================  ===========  ====================================================

Sign-off's activity shows every one of the sixteen macro clock pins at 1.70e9 transitions a second, one rise and one
fall in every cycle, which is 2 x 1.345 pJ x 850 MHz = 2.29 mW a pin and 36.6 mW for the sixteen. The macros read or
write in fewer than half of the cycles.

Change. ``eco/sram_clock_gate.patch`` is applied by make after ``eco/int8_range.patch`` and ``eco/bf16_zero.patch``
to a copy in ``build/lp/src``. Each ``acc_sram`` gets two clock gates, ``u_read_gate`` on ``rclk`` enabled by the
buffer's read enable and ``u_write_gate`` on ``wclk`` enabled by its write enable, with ``scan_en`` on the test enable
as for every other gate. These are the enables that the macro pins already see, so the macros read and write in the
same cycles, and a macro that is not enabled keeps its contents and its read data. The gates are
``ICGx8DC_ASAP7_75t_L`` in a wrapper of their own (``acc_macro_clock_gate``), chosen from the Liberty by delay and
slew into 26 fF:

================  ================  ================  ================  ================
Cell              Delay at TT (ps)  Slew at TT (ps)   Delay at SS (ps)  Slew at SS (ps)
================  ================  ================  ================  ================
ICGx1 (released)  98                195               149               302
ICGx4             42                53                60                81
ICGx5p33DC        30                39                44                61
ICGx8DC           26                28                37                42
================  ================  ================  ================  ================

(input slew 40 ps). The x8 cell keeps the macro pin well inside sign-off's 60 ps clock-pin slew at TT, and its delay
is small against the lead that covers the macros' 50 ps input hold.

Estimate. The workload is six back-to-back two-pass tiles of 128 rows, three on each buffer. While a buffer takes a
tile its four write clocks run in all 256 cycles and its four read clocks in the 128 cycles of the second pass, since
the first pass overwrites. While it drains, its read clocks run in every second cycle, 128 times, and its write clocks
not at all. Each macro pin is then clocked in 3 x 256 = 768 cycles of the 1,844 cycles that sign-off's power window
holds, 0.416 of them, which is 6.66 of the sixteen pins on average. The macro clock power falls from 36.6 to
6.66 x 2.29 = 15.3 mW, the macros to about 16.3 mW with their 1.03 mW of leakage, and the workload to about 31 mW with
the sixteen gates. The gating check counts exactly 768 enabled cycles and 768 pulses on each pin in the workload run.
The figure rests on the SRAM's typical-only Liberty, so it is an estimate. A compiled SRAM saves part of its clock
power inside the macro when it is not enabled, so on silicon the gain would be smaller than the model shows.

Throughput. ``eco/drain_row_wait.patch``, applied after the clock gate patch, lets the drain start in the cycle after
its tile closes and read each row once no write of it is left between S2 and W, so back-to-back tiles of every size
from 3 rows run unstalled at two or more passes (Small tiles). ``acc_control`` keeps the rows of S2 to X3 beside their
valid and buffer bits, and registers whether one of the rows in S1 to X3 is the engine's row and buffer of the next
cycle, so the read enable and the read address select gain one gate input and no compare.

Clock plan (design review K1). The released hooks take only macro pins that sit on ``clk`` off the tree, and with the
gates inside the wrapper no macro pin does, so the tree builder would balance the gates like registers and each macro
pin would land a gate delay after the register mean. ``flow/lp/pre_cts.tcl`` takes the sixteen gates' clock pins off
``clk`` before the tree is built. After it, ``flow/lp/post_cts.tcl`` puts one root buffer on ``clk`` where the tree
builder has left the port driving more than one cell. With two top buffers on the port, launch and capture part at
the port, and the block's timing then depends on the slew that the chip brings to ``clk`` (run r38).
``flow/lp/macro_clock.tcl`` places each gate beside its macro's clock pin with a delay cell of its own beside it. It
then feeds the gate, straight or through that cell, from the ungated tree net within 20 um that puts the macro pin
nearest 28 ps before the mean register arrival on the placement estimate. The eight best predicted choices of each
gate are all tried and timed. Routed, the pins lead the mean by 23 to 35 ps at SS, as release 1.4's did (24 to
35 ps). The enable then has the period less that lead and the gate's setup, about 1 ns. Hold on the enables is easy,
because their registers are clocked later than the gates. The gates and their delay cells are ``dont_touch``, and the
Vt recovery keeps them, like every clock cell, at LVT.

SRAM path margins. Each of the six SRAM path classes (read address and enable, write, and read data, each for setup
at SS and hold at FF) must keep release 1.4's worst margin. The lead sets the balance between them, and the repairs
and the Vt recovery decide the rest. Without help the recovery alone took the read address setup from 269 to 117 ps
(run r36). ``flow/lp/sram_margins.sdc`` therefore gives the layout steps from the clock tree on, and the recovery's
swaps, a guard band on each class that holds release 1.4's margin plus 1 to 5 ps:

=============================  =============  ===================  ============================================
Paths                          Release 1.4    Guard                How
=============================  =============  ===================  ============================================
Read address and enable        145.5 / 57.4   150 / 60             uncertainty at ``rclk``, 185 / 66 ps
Write address and data         566.6 / 19.2   570 / 22             uncertainty at ``wclk``, 605 / 28 ps
Read data                      788.7 / 159.0  790 / 162            ``set_max_delay 386`` and ``set_min_delay
                                                                   160`` from ``rclk``
=============================  =============  ===================  ============================================

(setup at SS / hold at FF in ps; hold guards include the flow's 2 ps hold margin). The exceptions on the read data only
tighten the period's checks, and both still count the clock latency, uncertainty and library checks. Sign-off, the views
and the reports time ``constraints/func.sdc`` alone, and ``make lp-sram-margins`` fails any class whose worst slack on
either layout is below release 1.4's. The recovery also keeps the read data paths, from ``rdata_out`` up to and
including the registers, at their Vt, which keeps their setup where the layout left it.

Power grid (design review K2). The grid of release 1.3 is kept. Sign-off judges the static drop at the workload's
power, and with gating each macro draws about 2.05 mW on the workload, so the two main configurations judge the drop
below the specified 3 mW per SRAM. Entering the missing power there would add it to ``power_mw`` as well (DR9), so the
third configuration, ``acc_slice_compact_lp_ir``, enters 0.9 mW for each SRAM on the Vt-recovered layout. Its
``power_mw`` includes the entered 7.2 mW and is not the slice's power.

Layout. The build uses release 1.4's base sources and settings (``flow/lp/config.mk`` includes the spare settings):
the compact floorplan, pins, grid, spare plan, keep-outs in release 1.3's edge band, and the Vt recovery with the spares
kept at LVT. Every target of release 1.3 holds, and the abstract must equal release 1.3's by the 1.2 method. The Vt
recovery also keeps the scan enable tree at its Vt (``ECO_KEEP_SCAN_ENABLE``): functional mode holds ``scan_en``, so
the swap sees neither slack nor slew there, and the first recovery (run r34) left 85 scan enable pins at 368 ps of
slew against the 320 ps limit. A hold guard (``ECO_HOLD_GUARD``, ``eco/vt_hold_guard.tcl``) then times the slow
corner's swaps at FF, in each mode, and every hold path that they leave below the closed layout's worst hold gives
back the swaps of its cells: an RVT register needs more hold time, and the first recovery of run r41 lost 1.1 ps on
a direct scan hop into a swapped register, against the 1 ps that the recovery may lose.

Checks. The equivalence check proves the placed netlist equal to the four times patched RTL. The locked testbench runs on
that RTL and on the netlists (sign-off's bench and gate simulation), and ``bf16_zero`` on the RTL and both netlists
(``make lp-function``). The gating check (``make lp-gating-check``, ``tests/README.rst``) holds every SRAM clock pin and
every register-bank gate to pulse exactly in the cycles whose enable is set or that have ``scan_en`` high. It runs the
workload, random and reset tests of the locked testbench, and a scan run of its own that holds ``scan_en`` high for 885
cycles. It is seen to fail on a read gate tied on, on a read gate whose test enable is tied low, and on the two mutants
that sign-off's bench leaves alive. The tile sweep (``make lp-tile-sweep``, ``tests/README.rst``) sends six
back-to-back tiles of every size from 3 to 128 rows at two and three passes, on the RTL and the Vt recovery's netlist,
and fails on any stall cycle; on the RTL without ``eco/drain_row_wait.patch`` it must fail at 3 and 4 rows with two
passes and nowhere else. The own checks of 1.4 (scan shift, four-state reset, floorplan, Vt, clock slew, spares) run
on both layouts.
