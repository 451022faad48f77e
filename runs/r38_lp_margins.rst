r38: release 1.5, SRAM path margins and the slow view's minimum period
======================================================================

Run r36 left two items of release 1.5 open: three SRAM path classes below release 1.4's margins, and a slow timing
view whose minimum period was 5.9 ps above the routed one. Run r38 is the third attempt at the margins (after r34 and
r35) and closes both. It is ``make lp-eco`` at eight threads in four steps, r38a to r38d, each from the clock tree
stage on. The layout of r38d is the one at commit ``217af57``, and the three configurations were signed off on it
with ``--record``:

::

    SIGNOFF PASS acc_slice_compact_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS acc_slice_compact_lp_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. image:: ../doc/lp_routed.png

Cause
-----

SRAM paths. The macro pins of r36 led the register mean by 58 to 66 ps at SS on six macros, because a gate placed
beside its macro finds within 20 um only a high tree level or a leaf. Against release 1.4 (24 to 35 ps) that cost
the read data their hold at FF. The read address and enable paths lost most of their setup in the Vt recovery, not
in the layout: the closed layout had 269 to 299 ps, and the swaps took them down to 117 ps, since the recovery only
keeps 10 ps on every path. Nothing in the flow or the recovery knew release 1.4's margins.

Minimum period. With probe sessions on the r36 database, false paths narrowed the model's worst path to column 4's
``x2_aligned`` into ``x3_sum_zero``, which the timer gives 15.7 ps of slack and the model 4.1 ps. The model writer
times the clock port at every input slew from 0 up to the Liberty's top value (289.7 ps) and keeps the worst, while
the routed report takes a sharp edge. Timed at 289.7 ps the report reproduces the model to the last digit (1171.92
ps). In release 1.4 this did not matter, because ``clk`` drove one root buffer. In r36 the tree builder had driven two
top buffers (``clkbuf_1_0__f_clk`` and ``clkbuf_1_1__f_clk``) straight from the port, so launch and capture parted at
the port and the port's slew opened a skew between them that no common path takes back. Constraints cannot change
it: input transition, driving cell and ``set_max_transition`` on ``clk`` all left the model at 1171.9 ps.

Fix
---

* One root buffer at the clock port (``flow/lp/post_cts.tcl``, ``BUFx12f``) where the tree leaves ``clk`` with more
  than one load. It adds about 3 ps to the register mean at SS (222.3 ps in r36, 225.4 ps in r38).
* ``flow/lp/macro_clock.tcl`` gives each gate a delay cell beside it and tries, for each gate, the eight tap and cell
  choices (straight or through ``BUFx4f``, ``BUFx2``, ``HB1xp67`` to ``HB4xp67``) whose predicted pin arrival lies
  nearest the aim. All gates are timed together for each trial, and the nearest is kept. The aim is 28 ps before the
  register mean on the placement estimate (``MACRO_CLOCK_LEAD``).
* ``flow/lp/sram_margins.sdc`` sets guard bands at the SRAM pins for the steps from the clock tree on and for the Vt
  recovery's swaps (``ECO_EXTRA_SDC``). These are pin uncertainties for the inputs and ``set_max_delay`` /
  ``set_min_delay`` from the read clock pins for the read data. Each one holds release 1.4's margin plus 1 to 5 ps.
  Sign-off, the views and every report still time ``constraints/func.sdc`` alone.
* The Vt recovery keeps the cells of the read data paths at their Vt (``ECO_KEEP_FANOUT_PINS``), 1,633 cells from
  ``rdata_out`` up to and including the registers. Releases 1.0 to 1.4 leave both new settings empty. Rerun with the
  new script, release 1.4's base gives a byte-identical ``swaps.txt``.

Steps
-----

=====  ==============================================  ===============================================================
Step   Change                                          Result
=====  ==============================================  ===============================================================
r38a   a delay cell in front of every gate, read aim   the cell's delay left no tap early enough for the write aim,
       38 ps and write aim 60 ps, input guard bands    and ``b1_m2`` landed 6 ps before the mean, so its read data
                                                       setup fell to 753.9 ps. The views check still failed (1171.9)
r38b   root buffer, a gate may also be fed straight,   views check met (model 1166.0 ps, routed 1166.0 ps). The
       one aim of 38 ps, read data kept at their Vt    estimate-driven choice still missed by up to 15 ps, and read
                                                       data hold at FF was 154.7 ps on ``b1_m3``
r38c   timed trials instead of predictions, aim        pins within 6 ps of the aim on the estimate, read data hold
       28 ps                                           158.9 ps on ``b1_m3``, 0.1 ps short
r38d   read data guard bands (``set_max_delay 386``    every class at or above release 1.4, kept
       and ``set_min_delay 160`` from ``rclk``)
=====  ==============================================  ===============================================================

Results
-------

SRAM paths, worst over the eight macros (Vt recoveries, ``make lp-macro-pins``, ps):

================================  ================  ================  ================
Paths                             r30 (release      r36               r38
                                  1.4)
================================  ================  ================  ================
Read address and enable, setup    145.5             117.3             168.5
Read address and enable, hold FF  57.4              57.9              110.2
Write address and data, setup     566.6             609.7             610.4
Write address and data, hold FF   19.2              15.7              38.2
Read data, setup                  788.7             793.7             795.5
Read data, hold FF                159.0             146.3             174.2
================================  ================  ================  ================

The closed layout of r38 keeps them too, with 263.1, 90.9, 725.2, 23.6, 796.2 and 174.0 ps in the order of the table.

Pin leads against the register mean on the Vt recoveries (read clock, write clock, ps). The register mean is 225.4
ps at SS and 133.8 ps at FF in r38:

=========  ====================  ====================  ====================  ====================
Macro      Lead at SS, r36       Lead at SS, r38       Lead at FF, r36       Lead at FF, r38
=========  ====================  ====================  ====================  ====================
b0_m0      64.0, 64.0            27.5, 27.6            34.9, 34.9            15.6, 15.7
b0_m1      62.5, 62.4            31.5, 31.6            36.3, 36.2            20.3, 20.4
b0_m2      58.1, 57.6            26.4, 26.6            34.9, 34.6            19.6, 19.7
b0_m3      65.7, 65.4            35.4, 29.9            36.0, 35.8            23.4, 17.9
b1_m0      65.5, 65.9            32.8, 32.2            37.3, 37.6            15.3, 19.3
b1_m1      61.9, 62.1            27.6, 28.8            36.1, 36.4            18.1, 18.7
b1_m2      31.0, 30.0            23.2, 23.3            16.4, 15.5            16.1, 16.2
b1_m3      45.6, 46.4            32.4, 33.1            27.3, 27.9            19.8, 20.3
=========  ====================  ====================  ====================  ====================

Release 1.4's leads were 24 to 35 ps at SS and 12 to 20 ps at FF. Thirteen gates are fed through a delay cell and
three straight, and the pins' slew at SS is 32.5 to 36.0 ps.

================================  ================  ================  ================  ================
Figure                            Closed, r36       Closed, r38       Vt recovery, r36  Vt recovery, r38
================================  ================  ================  ================  ================
Setup at SS (sign-off)            +25.3 ps          +24.2 ps          +12.4 ps          +11.8 ps
Hold at FF (sign-off)             +5.7 ps           +7.2 ps           +5.6 ps           +7.4 ps
Power at TT, workload             31.77 mW          31.76 mW          31.11 mW          31.11 mW
SRAM power                        16.37 mW          16.36 mW          16.37 mW          16.36 mW
Static drop                       0.37%             0.39%             0.36%             0.38%
Cells                             33,432            33,847            33,432            33,847
RVT share                         0%                0%                84.5%             80.9%
SLVT share                        \-                3.6%              2.7%              2.9%
Slow model's minimum period       \-                \-                1171.9 ps         1166.6 ps (routed
                                                                      (routed 1166.0)   1166.6)
================================  ================  ================  ================  ================

The 415 added cells are the hold buffers that the guard bands call for on the SRAM inputs and read data, thirteen
delay cells and the root buffer. By group, the Vt recovery's power at TT is 16.36 mW in the macros, 7.06 mW in the
registers, 4.99 mW in the logic and buffers and 2.70 mW in the clock tree and gates, with 1.05 mW of leakage counted
in these. The kept read data paths cost 3.6 points of RVT share and nothing measurable in power. The IR configuration
is in the release run.

Checks. ``make lp-eco-checks`` and ``make lp-closed-checks`` pass: scan shift (8 chains, 2,089 cycles), four-state
reset, Vt (SLVT 3.6% closed, RVT 80.9% after the recovery), floorplan (65.9%), spares, footprint, the LEF equal to
release 1.3's, and the views check (``PASS ss minimum period: 1166.6 ps, routed 1166.6 ps``) with its bad cases.
The equivalence check proves the placed netlist equal to the thrice-patched RTL. ``bf16_zero`` passes on the RTL and
both netlists, and the gating check passes on the Vt recovery's netlist.

Not done. The guard bands stand only in the flow and the swaps, so the margins are held by the build and measured
by ``make lp-macro-pins``, which reports but does not fail. The delay cells and the root buffer are chosen on the
placement estimate, and the routed pins lead by 0.7 to 3.8 ps more than it showed. The reason the tree builder drove two
top buffers from the port in this build and one in release 1.4 was not found.
