=====================================================
Third pass: wire estimate, clock trunk, spilled trees
=====================================================

1 Changes from run 9
====================

Each change answers a miss of run 9 (``second_full_pass.rst``). Run 10 is
built from synthesis of the RTL of commit 92cafcd, which holds all three
RTL changes below.

================================ ===================================================== ===========================
change                           run 9 miss                                            where
================================ ===================================================== ===========================
spilled long-code trees          legal meta-blocks over the long-code list got the     RTL, model, cases, bench
                                 not-verifiable verdict
``insert_pending`` flag          worst setup path, ``insert_left`` to ``aligned_low``, ``symbol_decoder.sv``
                                 -76.6 ps, of which 456 ps is a 25-bit zero test
verdict counters as registers    rtl check: 64 registers differ on the new synthesis   ``register_file.sv``
signal wire estimate 50 ohm/um   repair after the tree met -1.3 ps, global route read  ``views.tcl``
and 0.182 fF/um                  -82.1 ps
timing-driven global placement   wire-length placement above 80,000 cells              ``place.tcl``
setup margin of 50 ps            scatter of the estimate on near-critical endpoints    ``resize.tcl``
repeated trunk, three taps a     insertion delay 451.1 ps at SS                        ``cts.tcl``
lane channel
frozen outline as constants      outline derived from each synthesis                   ``floorplan.tcl``
================================ ===================================================== ===========================

2 RTL changes after freeze
==========================

The long-code list is now a cache. A tree whose long codes do not fit is
spilled and re-read from the job buffer when one of its long codes is met
(specification, section 2.5). The bench's four new runs pass (``spill``,
``spill_slots``, ``spill_reload``, ``spill_rate``), and the spilled
meta-block of ``spill_rate`` decodes at 0.0918 symbols per cycle against
0.3954 for the workload. One lane grew from 39,347 to 42,056 cells in a
synthesis of the lane alone.

The zero test of the 25-bit ``insert_left`` sat at the head of cycle B in
run 9's worst path (ten gate levels, 456 ps of 1,134 ps). A flag written
with every write of ``insert_left`` stands for it, and an RTL assertion
holds the two equal in every bench run.

The rtl check on the synthesis of the spill RTL (commit 6d582c0) found 64
differing registers, all verdict counters of the register file. Yosys
read ``count [LANES][3]`` as a memory of four 48-bit words, and in the
flow's synthesis ``memory_share`` widened it to two 96-bit words, so the
flip-flops were named by a different word than in the RTL's elaboration.
Each counter is now a register of its own. The rtl check on the
resynthesized netlist (floorplan database, no layout):

====================================== ============ ============
item                                   before       after
====================================== ============ ============
registers whose next state differs     64           0
netlist registers without partner      48           0
RTL registers without partner          16           0
undecided macro inputs                 1            0
points left to random cycles           56           53
====================================== ============ ============

3 Wire estimate before routing
==============================

On run 9's 100 worst setup paths the placement estimate, the global route
and the extraction were compared net by net. The clock terms agreed within
0.4 ps. The data wires did not:

======================================= ========== ============ ===========
mean of 100 paths                       estimate   global route extracted
======================================= ========== ============ ===========
slack                                   +25.1 ps   -45.3 ps     -53.7 ps
wire delay                              63.3 ps    104.4 ps     126.1 ps
cell delay                              876.2 ps   898.7 ps     891.3 ps
======================================= ========== ============ ===========

The routed metal carries 32.0 ohm per routed micrometre, as the platform's
estimate of 32.3 assumes. The router adds 2.08 million vias, about 1.8 per
routed micrometre at about 14 ohm each, which the estimate does not count.
Short nets on M2 and M3 are the worst (49 to 59 ohm per estimated
micrometre below 40 um, for example 213 vias on a 48 um net). Capacitance is
within 3%. The estimate was set to the value whose error on the 2,099
endpoints within 50 ps of failing is zero on average:

=========================== ================ ============================ ==================
estimate                    WNS / TNS        estimate - extracted         extracted misses
                                             (mean / deviation)           seen
=========================== ================ ============================ ==================
32.3 ohm, 0.173 fF (old)    -1.3 / -0.0 ns   +30.7 / 18.6 ps              6 of 773
45 ohm, 0.173 fF            -104 / -4.9 ns   +15.9 / 18.9 ps              277
50 ohm, 0.182 fF (chosen)   -181 / -17.0 ns  -0.5 / 21.7 ps               583
=========================== ================ ============================ ==================

A deviation of 22 ps remains, so setup repair before the tree aims at
50 ps of slack.

4 Timing-driven placement
=========================

Run 9's netlist was placed by wire length and by timing, each followed by
the resize stage with the new estimate and a global route with ideal
clocks:

=============== ========== ============ ============= ==========================
placement       margin     resize time  failing after global route, WNS / TNS
                                        resize
=============== ========== ============ ============= ==========================
wire length     0          433 s        2,947         -50.1 ps / -7.38 ns
timing driven   0          91 s         10            -45.3 ps / -0.30 ns
timing driven   50 ps      111 s        10            none (worst +7.2 ps)
=============== ========== ============ ============= ==========================

Timing-driven placement took 6 to 7 minutes on four threads. The
remaining failing endpoint at the estimate is ``scan_out[2]``, whose chain
ends in the north band far from its port on the south edge; the extraction
of run 9 passed it by 217 ps.

5 Clock trunk
=============

The tree of the specification's section 9 was built on run 9's placement
in four runs, each judged at the tree stage and at global route:

===== ========================================== ============== ============== ============ ============
run   change                                     tree stage SS  global SS      global TT    global FF
===== ========================================== ============== ============== ============ ============
T1    trunk of BUFx12f, gates of 320 registers   371.5 / 55.0   not run        not run      not run
T2    gates of 96 registers, SRAM buffers        355.8 / 39.1   362.5 / 76.9   289.8 / 68.7 252.7 / 65.8
T3    three taps a channel, feed buffers         352.7 / 41.3   342.4 / 55.0   265.0 / 43.9 223.7 / 38.8
T4    T3 with two taps a channel                 353.6 / 43.3   342.3 / 68.2   275.0 / 63.0 241.0 / 61.5
===== ========================================== ============== ============== ============ ============

Figures are insertion delay / skew in ps. Two taps a channel gave the same
insertion delay and 13 to 23 ps more skew, so three are kept. Run 9
measured 451.1 / 47.5 ps at SS on its extraction.

6 Run 10
========

Run 10 is the RTL of commit 92cafcd with the scripts above, on 8 threads.

================================= ==================================================
stage                             result
================================= ==================================================
synthesis                         200,893 cells, 40,085 um2 (with ABC's buffers)
floorplan                         182,767 cells, 56.54% starting utilization
resize                            WNS -95.2 ps at the estimate (``scan_out[2]``),
                                  next +35.6 ps
clock tree                        registers 316.4 to 357.7 ps at SS (tree stage),
                                  taps within 17.3 to 36.4 ps
global route                      no overflow, setup -36.7 ps (TNS -2.05 ns), hold
                                  -10.6 ps, global-route parasitics
detailed route                    0 violations in 114 minutes (run 9: 98 minutes)
extraction after routing          setup -29.1 ps at SS (TNS -0.79 ns), hold +7.1 ps
                                  at SS and +1.2 ps at FF, 54 pins over their slew
                                  limit, none over capacitance, SLVT 0.54%
================================= ==================================================

The extraction is the repair stage's own (``eco_extract``), before its
round. Run 9 read -76.6 ps (TNS -16.0 ns) and hold -21.8 ps at the same
point, and 1,101 slew pins at its sign-off. The database of run 10 is of the
RTL of commit 92cafcd; the later commit 13363b1 changes how the register
file's counters are indexed, so ``make`` on a later checkout synthesizes
again and rebuilds every stage.

The clock check on run 10's global-route database gives the figures below
(``scripts/check_clock_tree.py``, global-route parasitics). The latest pins
at SS sit on the west tap, whose balancing delay, set from the tree stage's
estimate, overshoots by about 7 ps, because the estimate reads the trunk
slower than the global route does (section 5).

======== ================ ========== ==================================
corner   insertion delay  skew       stages to the latest pin
======== ================ ========== ==================================
SS       353.5 ps         62.3 ps    trunk 57.6, tap 142.6, branch 84.6,
                                     gate 19.3, below 49.4 ps
TT       270.7 ps         47.0 ps
FF       225.8 ps         39.7 ps
======== ================ ========== ==================================

``csr_clk`` reaches its registers in 171.6 ps with 25.0 ps of skew at SS.

7 Repair after routing as a round
=================================

Run 9's repair stage re-read the guides of every net and reported 2.76
million violations in its first detailed-route iteration. The stage is now
an incremental round (``flow/scripts/eco_round.tcl``): fillers out, an
incremental global route around the repair, a detailed placement with every
unchanged cell locked, wires destroyed only on nets whose pins changed or
moved, and a detailed route of those nets. A small round on run 9's routed
database (5 hold buffers, 3 resizes, 3 Vt swaps) counted 16 touched
instances and 33 rerouted nets, and the detailed route ended with no
violation in 11.7 minutes (10.3 of them in pin access) at 14 GB. The full
repair on run 9 was stopped to free memory for run 10's detailed route.

On run 10's routed database the round's repair, by its own estimate for
the changed nets, met setup (+0.4 ps at SS) and hold (+17.6 ps at SS,
+15.0 ps at FF) with no slew or capacitance miss, through 886 hold buffers,
29 slew buffers and 33 resized cells (26 of them Vt swaps). The round then
held the other nets out of the route as obstructions:

::

   nets held out of the route: 204228, their shapes near the round's nets as obstructions: 8043337
   [INFO DRT-0195] Start 0th optimization iteration.
   Out of memory: Killed process 2703 (openroad.bin) ... anon-rss:27935560kB

The kernel ended the session at 28 GB, in the router's first iteration,
while a second repair session of 8 GB ran beside it. Its guides were those
of the round's nets alone (25,477 on M2), so the route itself was
incremental, but holding 8.0 million shapes as obstructions takes most of
the memory. The round was not repeated, and no routed database has had its
full repair round yet.

8 ECO trial at 1.111 ns
=======================

The ECO script (``eco/eco.tcl``) ran as a trial on a copy of run 9's final
database, which misses setup at 1.149 ns already. Its round was not routed:
on a routed design ``repair_timing`` stopped with RSZ-0074 on one net, so
the trial took the round's own parasitics (extracted for untouched nets,
estimated for changed ones).

================== ============================== ==================
figure             before, extracted              after round 1
================== ============================== ==================
setup at SS        -114.6 ps (TNS -61.9 ns)       +0.1 ps
hold at SS         -13.9 ps                       +14.4 ps
hold at FF         -21.8 ps (TNS -1.62 ns)        +0.1 ps
SLVT share         0.68%                          0.98%
================== ============================== ==================

``scripts/count_touched.py`` counted 1,591 touched instances (0.83% of
192,089): 739 new, 250 resized, 602 Vt-swapped and 115 moved, none removed,
and every frozen object unchanged. The sign-off's ``frozen`` check on the
round's database passed its 10 items. This is a first trial: the base is
not the final one and its round was not routed.

9 Not run
=========

Run 10's repair round did not finish (section 7), and its fill, GDS,
views, own checks and sign-off were not run. The routed ECO round, the ECO database and
its sign-off, and the gate-level simulation, equivalence, DRC and LVS of the
present RTL were not run either.
