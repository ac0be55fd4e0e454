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
It ran on 8 threads with the scripts of commit 486fa2b up to detailed route
and of commit 8ecdcf5 for the finish stage.

================= ============ ==========================================
stage             time         result
================= ============ ==========================================
setup repair      5.7 min      351 input buffers, 12 hold strips released,
                               WNS -10.8 ps, TNS -0.3 ns (ideal clocks)
clock tree        28.8 min     see below
global route      2.7 min      no overflow, setup -82.1 ps, hold -4.9 ps
detailed route    98 min       0 violations after the 4th iteration,
                               29 GB at its peak
repair            stopped      see below
================= ============ ==========================================

After legalization the hold strips held 4,219 cells (603 um2 of their
3,629 um2), and after the tree 4,954 cells (687 um2). In run 7 they held
none.

Clock tree
----------

The stage split the clock gates into 175 copies, put the trunk at 141.9 um
and two taps in each lane channel, and balanced in three rounds (257 delay
buffers added, 48 removed). With clock wires at M6's default width, it
estimated the registers at 424.6 to 472.5 ps at SS (skew 47.9 ps). Setup
repair after the tree took the worst slack from -142.1 ps to -1.3 ps. Hold
repair stopped again on the north port registers, with 289 buffers:

::

   [INFO RSZ-0046] Found 3304 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -26.1

Moving the trunk took the first hold miss there from -109.2 ps (run 8) to
-95.3 ps only, so the tap asymmetry was not the whole cause. The north port
registers that the west tap feeds hang on a branch that runs back along the
trunk from the centre, and their clock paths are long wires more than
cells. Their SS arrival is balanced, their FF arrival still comes late.

The project's clock check on the routed database, with the repair stage's
first SPEF, gives the figures below (``make check-clock-tree``, late
arrivals without derates, over every register and macro clock pin).

======== ======== ================ ========== ================================
corner   clock    insertion delay  skew       result
======== ======== ================ ========== ================================
SS       core_clk 451.1 ps         47.5 ps    insertion over 350 ps
TT       core_clk 376.1 ps         43.6 ps    insertion over 350 ps
FF       core_clk 340.5 ps         43.9 ps    pass
SS       csr_clk  160.2 ps         16.0 ps    pass
======== ======== ================ ========== ================================

By tap at SS the registers span 403.6 to 451.1 ps, and no tap has more than
40.6 ps of skew of its own (run 7: lane 0 alone 93.2 ps). Skew now meets the
specification's 80 ps at every corner. The insertion delay does not: the
trunk to the tap inputs takes about 220 ps at SS, the taps, branches and
gates about 110 ps, and the three levels that the tree builder puts below
each gate about 100 ps.

Detailed route and repair
-------------------------

Detailed routing ended with no violation, so the stack gap and the default
rule on the clock port nets removed run 7's seven markers. The repair stage
extracted the routed database and read:

::

   timing after detailed route, extracted parasitics
   worst slack max -76.6
   worst slack min -21.8
   tns max -16009.7

Setup is 12.5 ps better and hold 51.6 ps better than run 7's final figures.
Its SPEF lacked the nets of about 350 input buffers (STA-1650), which
insert_buffer had named like their buffers, so those input paths read
without wire. The stage then repaired slew, setup and hold (158 buffers for
slew and capacitance, 783 hold buffers, 5,889 cells new or changed, 10,184
nets to route again), but its detailed route did not stay incremental:

::

   [INFO DRT-0157] Number of guides:     2000565
       Completing 30% with 2764016 violations.
       elapsed time = 00:05:27, memory = 39924.44 (MB).

It read guides for every net and reported 2.76 million violations in its
first iteration at 40 GB, against 29 GB for the full route. The stage was
stopped there, and the finish stage took the detailed route's database
unrepaired (copied to the repair stage's name), so the timing figures above
are run 9's final ones.
