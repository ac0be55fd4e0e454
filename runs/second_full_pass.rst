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
specification's 80 ps at every corner. The insertion delay does not. On the
clock path of a lane 1 builder register (final SPEF, SS, no derates) the
port to the tap outputs takes 279.9 ps in five inverters that each drive a
long wire, the branch inverter, a balancing delay cell and the clock gate
another 94.6 ps, and the two levels below the gate 52.1 ps.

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

5 RTL change after run 9
========================

Run 7's sign-off reported 4,285 of 32,124 registers whose next states
differed from the RTL, while the equivalence check from the synthesized
netlist to the layout and the gate-level simulations passed. The same check
on the synthesized netlist alone (the floorplan database as layout, 20
minutes) failed the same way, with 3,181 of 32,175 registers, so the cause
lay between the RTL and synthesis. Module-level yosys runs of the ORFS
synthesis steps found three causes:

- synthesis recoded ``table_builder.purpose`` and ``symbol_decoder.resolve``
  one-hot, and the check paired the recoded bits with the RTL's binary bits
  by name;
- five register bits that are constant once written and have no reset
  (``nibble_count`` bit 2, bit 0 of ``extra_base`` and ``switch_base``, bit 1
  of ``fault_outcome`` and its copy in the decoder) were tied by synthesis,
  so the RTL's flops had no partner and started at any value;
- two constant case tables of ``symbol_decoder`` (index bits of a dictionary
  word, short distance delta) became ROMs, whose read register took the
  copy length's and entry symbol's place under an automatic name.

The RTL of commit 560f0ce keeps both states binary (``fsm_encoding`` none),
stores no constant bit, resets ``fault_outcome`` and writes both tables as
select chains. Module equivalence proofs (yosys ``equiv_induct``) pass for
both modules against the frozen RTL. On the resynthesized netlist of that
change the check left no differing register. Its only unpaired registers
are the four low bits of ``resolve_word`` in each lane, which nothing reads
and synthesis drops, and 56 points rest on the random runs. The select chains were then rewritten
without ``inside``, which Icarus cannot compile, and proved equal to the
checked version. CI passed on that commit (bench 15 of 15, coverage,
mutants 28 of 30 and 16 of 20 with the same survivors, flow through
placement). Run 9's layout is of the frozen RTL, so the rtl check waits for
the next run.

4 Sign-off of run 9
===================

The checks that run 9's changes touch were run on its final database with
the scripts of its commit (``signoff run --only placement,routing,slack,
clocks,electrical,structure,crossings,size,parasitics,corners``, 7 jobs).
The other checks keep run 7's results.

=========== ======== ==========================================================
check       result   figures
=========== ======== ==========================================================
placement   pass     the end caps are in the rows; the pending row is removed
structure   pass
crossings   pass
corners     pass
size        open     169,740 cells (bar 150,000), as in run 7
slack       open     setup -76.6 ps at SS (774 endpoints, TNS -16.0 ns); hold
                     -36.0 ps at FF (284 endpoints, TNS -5.4 ns), -24.1 ps at
                     TT, -22.5 ps at SS
electrical  open     slew at SS: 1,101 pins over 320 ps (worst 368 ps);
                     capacitance at FF: one pin 23.7 fF against 23.0
parasitics  fail     686 of 193,711 loaded nets without parasitics
clocks      open     clock-pin slew 68.1 ps at TT (28 pins over 60 ps; run 7:
                     76.6 ps, 43 pins); port registers within the limit at
                     every corner (run 7 missed it at FF)
routing     pass     no violation (run 7: 7 markers); the pending row is
                     removed. The check took 86 minutes, most of it
                     re-checking two tiles in finer parts
=========== ======== ==========================================================

Sign-off's setup equals the flow's. Its hold at FF is 14 ps worse than the
finish stage's report, and the worst paths are the ones that the tree stage
could not mend: ``buf_rsp_data`` into ``u_read_arbiter.north_data``. Run 7's
hold at FF was -73.4 ps over 3,875 endpoints. The ``scan_en`` slew at the
split gates is gone; the slew and capacitance misses left are those that
the repair stage would have taken.

The parasitics check fails on the input-buffer nets: insert_buffer named
them with brackets (``input_buf_rsp_data[135]41``), and the reader does not
find those names in the SPEF again (STA-1650, also in the flow). Their
paths were timed without wire. The buffers are named without brackets from
commit 8ecdcf5 on.

6 Open and next
===============

- The next run starts from synthesis, with the RTL of commit 560f0ce, so
  that the rtl check can judge a layout of it.
- The repair stage's detailed route must stay incremental. In run 9 it read
  guides for all 2.0 million net segments after the incremental global
  route and treated every net as new. Repair at global route, before the
  detailed route, is the other way, and is slow at this size.
- Clock insertion delay: five inverters from the port to the tap outputs
  each drive a long wire (279.9 ps at SS). In the tree stage, the same tree
  in SLVT clock cells read 46 ps less (353.8 to 404.2 ps against 403.0 to
  450.2 ps, run 8's database); the specification keeps SLVT to timing
  repair, so it was not taken. Repeaters on the long trunk wires and fewer
  trunk stages are the other ways.
- The north port registers arrive late at FF: their branch hangs back from
  the centre node on long wires, which speed up less than cells at FF, while
  the tree stage balances at SS with delay cells.
- The global router put parts of the lane tap nets on M4 and M5 despite
  their clock layer range, and the wide rule did not lower the extracted
  resistance of the trunk.
