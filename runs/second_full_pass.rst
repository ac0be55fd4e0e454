=====================================
Second full pass: taps, strips, ports
=====================================

1 Changes from run 7
====================

Each change answers a miss of run 7 (``first_full_pass.rst``). The RTL is
the frozen RTL of commit cfb35ad, and synthesis was not run again.

============================== ===================================================== ===========================
change                         run 7 miss                                            script
============================== ===================================================== ===========================
two taps a lane channel        far branch inverters of a lane tap saw about 220 ps   ``cts.tcl``
                               of input slew at SS, skew 106.3 ps
clock wires estimated at M6's  the tree stage read 330 to 369 ps where the           ``cts.tcl``, ``backend.mk``
default width                  extracted tree read up to 476 ps
hold strips released before    3,116 end caps counted outside the rows (DPL-0004),   ``resize.tcl``
the first legalization         and the strips held no cell at all
a buffer at every input        four inputs met logic directly                        ``resize.tcl``
stack gap of 0.54 um           four M4 spacing markers at the lowest read pin of     ``macros.tcl``
                               ``u_lit_table``
slew and capacitance repair    three outputs over their capacitance limit            ``repair.tcl``
on the routed database
``scan_en`` buffered after     1.77 ns of slew at split clock-gate SE pins           ``cts.tcl`` (landed after
the gate split                                                                       run 7, first run here)
default rule on the clock      three Rect Only markers at the ``core_clk`` M7 pin    ``grt.tcl`` (same)
port nets
============================== ===================================================== ===========================

The run 7 extraction read the trunk at the delay of a default-width wire.
The net from the west node to the centre node, about 160 um, carried
2,183 ohm and 19.4 fF in the sign-off SPEF at SS, which is 13.6 ohm/um
(M6 at its default width has 11.9), although the net had the wide rule.
The global router also put parts of the lane tap nets on M4 and M5 (178 um
of lane 0's tap net against 46 um on M6 and M7) despite the clock layer range
of M6 to M7, while every trunk net stayed on M6 and M7.

2 Run 8, stopped after global route
===================================

Run 8 took the changes above with the trunk at the core's mid-height, on 8
threads in the build folder of run 7 (synthesis and its database reused).
The tree stage now estimated the registers at 403.0 to 450.2 ps at SS
(skew 47.2 ps), against 330.3 to 368.5 ps in run 7 with the wide wire's
values. After the tree, setup repair met every endpoint but hold repair
stopped short:

::

   [INFO RSZ-0046] Found 3036 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -36.0

The worst hold paths end at ``u_read_arbiter.north_data``, the north port
registers, from ``buf_rsp_data``. The input delay counts from the mean clock
arrival, and at FF these registers were clocked about 100 ps after the
register that stands for the mean: 336.3 ps against 237.2 ps, with placement
parasitics. The north tap of each lane stood about 80 um of wire further
from its trunk node than the south tap, which sat near the trunk at
mid-height. The tree stage balances at SS with delay cells, and at FF cells
speed up far more than wires, so the wire-heavy branches arrive late there.
The run was stopped after global route (setup -76.0 ps, hold -4.8 ps with
global-route parasitics, no overflow), and the trunk was moved to the mean
height of the lane taps.

3 Run 9
=======

Run 9 is run 8 with the trunk at 141.9 um, the mean height of the eight lane
taps (the core's mid-height is 106.1 um), from the clock tree stage on.
