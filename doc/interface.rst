Accumulator memory slice: interface
===================================

This is the interface of release 1.1 and of the releases built on its function: release 1.2, its 950 MHz grade (see
Speed grades), releases 1.3 and 1.4, and release 1.5. Where a later release differs, the section says so (Tiles and
buffers, Drain beats, BF16 zeros, SRAM clocks). Release 1.1 differs from release 1.0 only in SET_MODE bit 2, the INT8 range (see
Changes from release 1.0).

The slice ``acc_slice`` has one clock, ``clk``, and one synchronous active-low reset, ``rst_n``.
Every port is sampled or driven on the rising edge of ``clk``.
Cycle numbers below count rising edges, and "cycle t" is the clock period that ends with edge t.
A value driven in cycle t is sampled by the other side at the end of cycle t.

Ports
-----

======================  ====  =====  ======  ==========================================================
Port                    Dir   Width  Edge    Meaning
======================  ====  =====  ======  ==========================================================
``clk``                 in    1      west    clock, 850 MHz or 950 MHz in functional mode (grade)
``rst_n``               in    1      west    synchronous reset, active low
``scan_en``             in    1      west    scan shift enable, held low in functional mode
``scan_in``             in    8      west    scan chain inputs, one per chain
``scan_out``            out   8      west    scan chain outputs (constant 0 before stitching)
``arr_valid``           in    1      north   a row of column sums is presented
``arr_row``             in    7      north   row address
``arr_overwrite``       in    1      north   store the row instead of adding it
``arr_data``            in    256    north   column ``c`` in bits ``32c+31`` to ``32c``
``arr_stall``           out   1      north   the array must present no row in the next cycle
``cmd_valid``           in    1      south   command packet is valid
``cmd_data``            in    64     south   command packet
``cmd_ready``           out   1      south   the slice can take a packet in this cycle
``drain_valid``         out   1      south   a result beat is valid
``drain_data``          out   64     south   four 16-bit results, lane ``k`` in bits ``16k+15`` to ``16k``
``drain_ready``         in    1      south   the sink takes the beat in this cycle
======================  ====  =====  ======  ==========================================================

Array port
----------

The array presents a row by driving ``arr_valid`` high with ``arr_row``, ``arr_overwrite`` and ``arr_data`` in the same cycle.
There is no handshake in the other direction. The stall has one cycle of latency:

* A row presented in a cycle in which ``arr_stall`` is high is still accepted.
* The array presents no row in the cycle after a cycle in which ``arr_stall`` was high.
* A row must not return to the same row address of the same tile within two cycles of its previous presentation
  (so the shortest legal spacing is three cycles, for example rows at cycles 10 and 13).

``arr_stall`` is registered. It is high in cycle t+1 exactly when, at the end of cycle t, a row is held in the slice
waiting for admission (see Admission). A row presented in cycle t-1 has its admission cycle (S1) in cycle t. It is held
if it is not admitted then, and so is every row that arrives behind a held row. A row that is admitted in its S1 cycle is
never held, so a steady stream of admitted rows keeps ``arr_stall`` low. Held rows are admitted in the order in which they arrived,
one per cycle at most, so ``arr_stall`` stays high until the last held row has been admitted.
When the array keeps the rules above, no row is lost and at most three rows are held.

A row presented in the cycle after a cycle with ``arr_stall`` high is outside the protocol.
The slice does not detect it, and that row or a row still held in the port register can be lost.

Command port
------------

``cmd_valid`` and ``cmd_ready`` form a valid/ready handshake. A packet transfers in a cycle exactly when
``cmd_valid`` and ``cmd_ready`` are both high in that cycle. The sequencer must hold the packet until it transfers.
``cmd_ready`` is registered, and the slice keeps a one-packet skid register, so a packet that transfers in the
last cycle before ``cmd_ready`` falls is never lost.
A packet that transfers in cycle t is in the command register in cycle t+1 and is decoded there, or, if the command
register is still occupied, waits in the skid register. ``cmd_ready`` is high in cycle t+1 exactly when, at the end of
cycle t, the skid register is empty and no TILE_OPEN spent cycle t in the command register without being taken.
A TILE_OPEN that has only just arrived does not yet count as waiting, so ``cmd_ready`` can stay high for one cycle after
it arrives, and the packet that transfers in that cycle goes to the skid register.

Packets are decoded strictly in the order in which they transfer, at most one per cycle.
A tile-open that waits blocks the packets behind it, which stay undecoded in the skid register.
Every tile therefore uses the configuration written by the packets that transferred before its tile-open,
and never a packet that transferred after it.

Packet formats
~~~~~~~~~~~~~~

The opcode is in bits 63 to 60. The slice ignores bits that are not listed and decodes reserved opcodes like NOP,
but software must write unlisted bits as 0 and must not send reserved opcodes, because a later release may give them
a meaning, as release 1.1 did to SET_MODE bit 2.

==========  =============  =======================================================================================
Opcode      Name           Fields
==========  =============  =======================================================================================
``0x0``     NOP            none
``0x1``     SET_INT        ``[58:56]`` column, ``[15:0]`` multiplier (unsigned), ``[21:16]`` shift (0 to 63)
``0x2``     SET_FP         ``[58:56]`` column, ``[15:0]`` BF16 scale
``0x3``     SET_MODE       ``[0]`` format (0 INT32, 1 FP32), ``[1]`` activation (0 pass-through, 1 ReLU),
                           ``[2]`` INT8 range (0 ``[-128, 127]``, 1 ``[-127, 127]``)
``0x4``     TILE_OPEN      ``[6:0]`` rows per pass (0 means 128), ``[15:8]`` passes (0 means 256)
other       reserved       decoded like NOP
==========  =============  =======================================================================================

SET_INT, SET_FP and SET_MODE write the staging copy of the configuration.
Reset values of the staging copy: multiplier 1, shift 0, scale ``0x3F80`` (1.0) for every column, format INT32, pass-through,
INT8 range ``[-128, 127]``. The range is staged, copied into the tile and drain copies and carried with each result
exactly like the format and activation.
The output type follows the format: INT32 tiles drain as INT8 and FP32 tiles drain as BF16.

Legal tiles have 3 to 128 rows per pass. Rows per pass of 1 or 2 make rows return within two cycles,
whose outcome is given under Hazards.

Drain port
----------

``drain_valid`` and ``drain_ready`` form a valid/ready handshake. A beat transfers in a cycle exactly when both are high.
``drain_valid`` and ``drain_data`` are registered. ``drain_ready`` is not registered in the slice: it loads the output
registers and pops the output queue in the same cycle. Once ``drain_valid`` is high it stays high, with ``drain_data``
unchanged, until the beat transfers. Every beat transfers exactly once, in order. The sink may hold ``drain_ready`` low for
any number of cycles without loss.

Tiles and buffers
-----------------

The slice has two buffers, 0 and 1, of 128 rows of eight 32-bit words. Tiles use the buffers in turn, starting with buffer 0
after reset, so tile ``i`` (counting from 0 after reset) uses buffer ``i mod 2``.

A tile of ``N`` rows per pass and ``P`` passes takes the next ``N * P`` rows that are admitted, whatever their row addresses.
The array is expected to send rows 0 to ``N-1`` in each pass, with ``arr_overwrite`` high in the first pass.
The slice does not check the addresses or the overwrite flag. The tile closes when its last row is admitted.

Each buffer has a tile copy and a drain copy of the configuration.
A TILE_OPEN is taken when no other tile is waiting to open and the previous tile on its buffer, if any since reset, has
started to drain or starts to drain in that cycle.
Taking it copies the staging configuration into the tile copy of its buffer. The tile becomes the open tile, and admits
rows, from the cycle after its take if no tile is open, else from the cycle after the open tile closes.
While a TILE_OPEN cannot be taken it waits in the command register and ``cmd_ready`` is low.

A closed tile's drain starts in the first cycle after the tile's last row has been written and after the other buffer's
drain has issued its last read, without waiting for room in the output queue. From release 1.5 it starts in the first
cycle after the tile closes and after the other buffer's drain has issued its last read, and it reads each row only
after the row's last write has landed, so a short tile's first rows are read while its last rows are still being added.
The start copies the tile copy into the drain copy of that buffer.
The drain reads rows 0 to ``N-1`` in order, one row of all four macros at a time, and only while the output queue has
room for the row's two beats. Drain reads are at least two cycles apart, across drains too. Each result takes its
configuration from the drain copy when it enters its lane, and carries it through the lane, so a later drain start
never changes a result already in a lane.

Drain beats
~~~~~~~~~~~

A row gives two beats. The first holds columns 0, 2, 4 and 6 and the second columns 1, 3, 5 and 7,
with column ``2k`` or ``2k+1`` in lane ``k`` (bits ``16k+15`` to ``16k``).
Rows leave in order 0 to ``N-1``, and buffers in the order of their tiles.
A full tile of 128 rows drains in 256 beats. With ``drain_ready`` high the beats of one buffer leave in 256 consecutive cycles.
From release 1.5, if row 1 or row 2 is admitted in one of the last three cycles up to its tile's close, those beats can
pause once, for up to three cycles, because the drain may already have read row 0.

Admission
---------

A row is admitted (enters stage S1) when none of these interlocks holds in that cycle:

1. No tile is open.
2. The open tile's buffer is draining and the row address ``r`` lies in ``[p, N)``, where ``p`` is the next row that the
   drain will read and ``N`` the drained tile's rows per pass, so the row would overwrite a word the drain has not read.
3. The row is not an overwrite and the open tile's buffer still has drain reads to issue, because both need the buffer's
   single read port.

An overwrite row needs no read of the buffer, so interlock 3 does not apply to it.
A row that cannot be admitted is held, and the rows behind it are held too, so rows are admitted in arrival order.

Arithmetic
----------

FP32 accumulate
~~~~~~~~~~~~~~~

The stored word ``a`` and the delivered word ``b`` are added as binary32 with round to nearest, ties to even.
A subnormal input is first replaced by a zero of the same sign. The sum is rounded to 24 significant bits with an
unbounded exponent; a rounded result whose magnitude is at least ``2^128`` becomes an infinity of its sign, and one
below ``2^-126`` becomes a zero of its sign (flush to zero). An exact zero sum is ``+0`` unless both inputs are ``-0``.
The zero rule applies after the inputs are flushed, so ``-0`` plus a negative subnormal is ``-0``, while a non-zero sum
that is flushed keeps its own sign.
If either input is a NaN, or the inputs are infinities of opposite signs, the result is the NaN ``0x7FC00000``.
Otherwise an infinite input gives that infinity.

INT32 accumulate
~~~~~~~~~~~~~~~~

Two's complement addition modulo ``2^32``.

Overwrite
~~~~~~~~~

An overwrite row stores the delivered word bit for bit in either format, signed zeros, subnormals and NaN payloads included.

Drain: INT32 to INT8
~~~~~~~~~~~~~~~~~~~~

For the signed word ``x``: with ReLU, a negative ``x`` becomes 0. Then ``p = x * m`` (``m`` the column's unsigned 16-bit
multiplier, ``p`` exact), ``q = p / 2^s`` rounded to the nearest integer with ties to even (``s`` the column's shift),
and ``q`` is saturated to the tile's INT8 range, ``[-128, 127]`` or, with SET_MODE bit 2 set, ``[-127, 127]``.
The 16-bit field holds ``q`` sign-extended.
Example: ``x = 1000``, ``m = 0x4000``, ``s = 17`` gives ``125``, and with ``s = 16`` the 250 saturates to ``127``.

Rounding comes before saturation, so with the symmetric range every quotient that rounds to -128 or below gives -127.
The range bit changes no other result. With ``m = 1`` and ``s = 1``:

================================  ===============  ===============  =================================
``x``                             ``p / 2^s``      range 0          range 1
================================  ===============  ===============  =================================
-254                              -127             ``0xFF81``       ``0xFF81``
-255                              -127.5           ``0xFF80``       ``0xFF81``
-256                              -128             ``0xFF80``       ``0xFF81``
-257                              -128.5           ``0xFF80``       ``0xFF81``
-258                              -129             ``0xFF80``       ``0xFF81``
``0x80000000`` (``s = 0``)        too wide         ``0xFF80``       ``0xFF81``
``0x7FFFFFFF`` (``s = 0``)        too wide         ``0x007F``       ``0x007F``
================================  ===============  ===============  =================================

A tie rounds to the even neighbour, so -127.5 and -128.5 both round to -128 before the bound applies.
ReLU results are never negative, and FP32 tiles drain as BF16, so the range bit has no effect on either.

Drain: FP32 to BF16
~~~~~~~~~~~~~~~~~~~

With ReLU, a word with its sign bit set that is not a NaN becomes ``+0``. A subnormal word or scale is replaced by a zero
of the same sign. The exact product of the word and the column's BF16 scale is rounded to 8 significant bits with ties to
even and an unbounded exponent. A NaN word or scale, or a zero times an infinity, gives ``0x7FC0``. A rounded result whose
magnitude is at least ``2^128``, infinities included, becomes the largest finite BF16 of its sign (``0x7F7F`` or ``0xFF7F``).
One below ``2^-126`` becomes a zero of its sign. Up to release 1.4's base, zeros keep the sign of the product, and
ReLU acts on the word only, so a word that ReLU made ``+0`` times a negative scale gives ``-0`` (``0x8000``). Release
1.4's metal revision drains every BF16 zero as ``+0`` (see BF16 zeros below).
A zero word (after ReLU or flushing) times an infinite scale gives ``0x7FC0``, as does an infinite word times a
subnormal scale. A NaN word gives ``0x7FC0`` whatever its sign, with ReLU on or off.

BF16 zeros
~~~~~~~~~~

The next chip's consumer counts only ``0x0000`` as a zero when it skips work, so from release 1.4's metal revision
every BF16 zero drains as ``+0``: a result of ``0x8000`` leaves as ``0x0000``, and every other result, NaN and
saturated results included, is unchanged. The rule is applied to every 16-bit field of ``drain_data`` as the beat is
loaded into the output registers, without a configuration bit, because an INT8 field never holds ``0x8000``: it holds
a value in ``[-128, 127]`` sign-extended to 16 bits, so a set bit 15 comes with bits 14 to 7 set as well.

These results gave ``0x8000`` before the change:

==========================================================  =========================================
Case                                                        Example
==========================================================  =========================================
Negative word times a positive scale, product below 2^-126  ``0x8D800000`` (-2^-100) times ``0x0D80``
Positive word times a negative scale, product below 2^-126  ``0x0D800000`` times ``0x8D80``
Zero word times a negative scale, ReLU off                  ``0x00000000`` times ``0xBF80``
Negative word made ``+0`` by ReLU, times a negative scale   ``0xBF800000`` with ReLU times ``0xBF80``
``-0`` word times a positive scale                          ``0x80000000`` times ``0x3F80``
Non-zero word times a zero or subnormal scale, other sign   ``0x3F800000`` times ``0x8000``
==========================================================  =========================================

Releases 1.0 to 1.3 and release 1.4's base drain these as ``0x8000``, and release 1.4's metal revision as
``0x0000``. Nothing else differs between them at the ports.

From release 1.5 the same rule is part of the RTL, so release 1.5 drains every BF16 zero as ``0x0000`` like release
1.4's metal revision.

SRAM clocks
~~~~~~~~~~~

From release 1.5 a macro's read clock runs only in a cycle in which its buffer reads, and its write clock only in a
cycle in which a row is written back to it. While ``scan_en`` is high both run in every cycle. A macro that is not
enabled keeps its contents and its read data, as it did when it was clocked in every cycle, and the read data is used
only in the cycle after a read. So no port, packet, latency, result or reset behaviour changes, and nothing of the
gating can be seen at the ports. It shows only in the power (about 31 mW at TT on the workload, against 52 mW in
release 1.4) and inside the block.

Hazards and ordering
--------------------

These are the cases in which two requests meet on one address or resource.

=====================================================  ==============================================================
Case                                                   Outcome
=====================================================  ==============================================================
Row returns 3, 4 or 5 cycles after the previous row    Forwarded. The result is as if the rows had been added one after
of the same buffer and address (after admission)       the other. No stall.
Row returns 6 or more cycles after                     Read from the buffer after the earlier write has landed. No stall.
Row returns within two cycles (outside the protocol)   The later row's operand is the result of the latest earlier row
                                                       of that buffer and address admitted at least three cycles before
                                                       it, or the stored word if there is none. The row in between is
                                                       lost from the sum. The stored word ends as the last row's result.
Read and write of one macro address in one cycle       Only at spacing 5, and the read data is then never used
                                                       (the model returns X for it).
Drain and accumulate on one buffer                     Kept apart by interlocks 2 and 3. A write never lands on a row
                                                       before the drain has read it.
Configuration packet after a waiting TILE_OPEN         Not decoded until the TILE_OPEN is taken, so it never changes
                                                       the waiting tile's snapshot.
Two drains of one buffer, beats of the first in lanes  Each beat keeps the configuration it took at lane entry.
Rows of both buffers in flight                         Each row carries its buffer bit, so forwarding never crosses
                                                       buffers.
=====================================================  ==============================================================

Spacing counts the cycles between the two rows' admissions. When no row is held, admission follows arrival by one cycle,
so it equals the spacing at the port. Held rows are never brought closer together than they arrived.

Reset
-----

``rst_n`` is registered at its pin and copied to the control registers through a second register stage.
If ``rst_n`` is sampled low at the ends of cycles ``a`` to ``b``, then:

* ``arr_stall`` is high, ``cmd_ready`` low and ``drain_valid`` low in cycles ``a+1`` to ``b+3``.
* In cycle ``a`` the three outputs still show the state before the reset, which at power-up is undefined, so at
  power-up the sequencer and the sink must not transfer in cycle ``a``.
* The control registers are cleared at the end of cycle ``b+2``, and the slice works normally from cycle ``b+4``.
* Rows presented in cycles ``a`` to ``b+3``, rows and beats in flight, held rows and undecoded packets are dropped.
  A beat or packet that transfers in cycle ``a`` itself has transferred, and its effects inside the slice are dropped.
* The staging copy returns to its reset values, both buffers become free and no tile is open.
  The tile and drain copies are not reset. Every tile loads its tile copy when its TILE_OPEN is taken, and every
  drain loads its drain copy from that tile copy, so no result after reset uses a value written before it.
  The buffers' contents are undefined.

The minimum reset is one cycle with ``rst_n`` low, because one low sample passes through both register stages.
A longer reset behaves the same way with ``b`` later. Datapath registers have no reset.

Changes from release 1.0
------------------------

Release 1.0 ignores SET_MODE bit 2, like every unlisted bit, and always saturates INT8 results to ``[-128, 127]``.
From release 1.1 the bit selects the INT8 range. Software written for 1.0 may have left any value in the bit, and no
encoding can avoid that, so such software must be changed to write the bit as 0 to keep the results of 1.0.
With the bit set, every INT8 result that 1.0 gave as ``0xFF80`` becomes ``0xFF81``, with no error or other sign.
From 1.1 on, every unlisted bit must be written as 0 and reserved opcodes must not be sent.

The 1.0 text of this document said that reset returns the tile and drain copies to their reset values. Neither
release resets them, and the difference cannot be seen at the ports, for the reason given under Reset.

Speed grades
------------

Release 1.2 is a second grade of release 1.1 for the core's faster bin: the same RTL, closed at 950 MHz in the same
footprint. Nothing differs at the ports. The ports, packet formats, latencies, reset, scan chains and the
``drain_cycles`` figure of 256 cycles a buffer are those of release 1.1, and so is every cycle number in this
document. Only the timing budgets at the ports scale with the period, and the integration notes give them for each
grade.
