r28: spare cells placed by region
=================================

Run r28 is the first build of release 1.4's closed base, from commit ``b1faed4`` (``make spare-eco``, eight threads):
release 1.3's sources, outline and settings with ``flow/spare/spares.tcl`` after global placement. The first build
of the day named each tie net like its tie cell, which sign-off's netlist reader refused (a cell and a wire of one
name), so the tie nets now end in ``_low`` and the build was repeated; nothing else changed.

.. image:: ../doc/spare_map.png

The map (``make spare-maps``) shows the spare flops in red and the gates and ties in orange, with the SRAMs in grey.
Each group is placed around the centre of the registers that it serves, taken after global placement:

==================== ================================== ========================================
Region               Centre (um)                        Registers that place it
==================== ================================== ========================================
command              (71.40, 8.16)                      1,182 of u_command and u_control
lane0 to lane3       (22.72, 11.71), (34.07, 8.03),     32 each: out_result and the lane's field
                     (109.40, 6.53), (121.41, 6.90)     of drain_data
port                 (56.27, 9.89)                      18 drain port control registers
north0 to north7     y 65.1 to 69.3, x 10.3 to 125.0    96 each: the column's arr_data port and
                                                        queue registers
channel0 to channel3 (18.54, 49.86), (53.63, 56.20),    754 each: both columns of the pair
                     (93.03, 54.75), (126.50, 48.68)
==================== ================================== ========================================

Lanes 0 and 1 sit west of the middle and lanes 2 and 3 east of it, as their registers do. Every spare of
the closed layout (run r29) lies within 6 um of its group's centre (3.2 to 6.0 um at most, in x or y).

==============================  ===============  ===============
Figure                          r24/r25 (1.3)    r28 (1.4)
==============================  ===============  ===============
Placed cells                    29,057           29,409
Placed setup at SS              +75.5 ps         +74.7 ps
SLVT at placement               5.0%             4.9%
==============================  ===============  ===============

The 350 spares (38.9 um2) did not change the placed timing, and the floorplan check counts 65.5% on the synthesized
cells, as for release 1.3. Routing is in run r29, because the first routed layout of this placement had no edge
keep-outs in force and its GDS had metal outside release 1.3's abstract. The spare check passed on the closed layout
(``make spare-check``): 350 spares by region and kind as planned, all LVT, every gate input and flop D on its region's tie net, every gate output
unloaded, and each spare flop's QN on the next scan input only. Hold repair put a delay cell or a buffer on eight of
those links (``spare_command_flop0`` to ``flop4``, ``spare_channel1_flop0``, ``spare_north2_flop0`` and
``spare_north7_flop0``), which the check follows to a single scan input. Its five bad inputs were caught
(``make test-spare-check``).
