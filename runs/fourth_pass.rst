=========================================
Fourth pass: repair round, run 11
=========================================

1 Changes from run 10
=====================

Run 10 was routed with no violation, and its repair round was ended by the
kernel in its detailed route (``third_pass.rst``, section 7). The changes
below answer that, and one error found on the way.

==================================== ================================================ ===============================
change                               run 10 miss                                      where
==================================== ================================================ ===============================
the round's detailed route in a      8.0 million obstruction shapes and the router    ``eco_round.tcl``,
session of its own, every net        beside the repair session's 8 GB: killed at      ``eco_route.tcl``, reroute
routed again on its guides           28 GB                                            stage, ``eco/eco_rounds.sh``
a reconnected instance reroutes      every net of a register that got a hold buffer   ``eco_round.tcl``
only its changed pins' nets          on D was rerouted, its clock net too (4,444
                                     nets, now 1,808)
``repair_timing`` sees the design    RSZ-0074 on a routed design (ECO trial on run 9) ``eco_round.tcl``
as unrouted
setup repaired to a 10 ps margin     +0.4 ps on Steiner estimates of the new nets     ``repair.tcl``
ECO margins in ps                    divided by 1000, so the trial repaired to        ``eco/eco.tcl``
                                     +0.1 ps
==================================== ================================================ ===============================

2 Detailed route of a round
===========================

The round's detailed route now runs in a session of its own
(``eco_route.tcl``), which reads only the round's database. Given that
database as the round leaves it (the changed nets unrouted on new guides,
every other net with its wires), the router went through its first pass at
the pace of a first route, at 36 to 38 GB on eight threads, and then:

::

   Error: _184545_ 3 pin not visited #guides = 15
   Error: checkConnectivity break, net _000001_
   ...
   stage 5_4_reroute: failed with exit -11 after 1899 s

13,592 nets broke, nearly all of them untouched by the round, and the
session crashed. The route session therefore removes every regular net's
wires first and routes the whole block again on its guides, which the
round's incremental global route renewed for the changed nets. That is a
first route's time and memory for each round, and every wire of the block
changes.

A route of the changed nets alone was tried outside the flow on run 10's
round (1,766 nets): the other nets written to a DEF as special wiring within
a window around the changed nets' guides, the changed nets routed in a
scratch session from that DEF, and their wires copied back. Routed in eight
stripes of the die to keep the scratch session under 12 GB, the first three
stripes (886 nets) routed with no violation, no open and no change to any
other net's wires, apart from 26 held nets that blocked a new pin and were
routed again with the round. Each stripe took 7 to 11 minutes, mostly pin
access, so a round would take about 70 to 80 minutes against 114. The
fourth stripe outgrew the memory cap, and the route was not finished. It is
not part of the flow.

3 Clock tree of run 10, extracted
=================================

Run 10's clock figures were at global route (``third_pass.rst``, section 6).
The clock check on its routed database with the repair stage's extraction
(``check_clock_tree.py --spef``, before repair) passes at SS and FF.

======== ================ ========== ==================================
corner   insertion delay  skew       stages to the latest pin
======== ================ ========== ==================================
SS       348.0 ps         47.8 ps    trunk 65.5, tap 122.0, branch 71.9,
                                     gate 20.7, below 67.9 ps
FF       232.2 ps         36.2 ps
======== ================ ========== ==================================

The taps' latest pins lie between 326.4 ps (``lane3_2``) and 348.0 ps
(``lane0_0``) at SS. The west tap, latest at global route with 353.5 ps,
reads 343.7 ps extracted, because the global route reads the wide trunk
faster than the extraction does and the tree stage's estimate lies between
them. The tree was left as it is.

4 Run 11
========

Run 11 is the RTL of commit 13363b1 with the scripts of commit 247aa9d, on
8 threads. Its synthesis, placement, clock tree and global route gave the
same databases as run 10 (``cmp`` of ``5_1_grt.odb``: identical), because
13363b1 changes only how the register file's counters are indexed, which
synthesizes to the same netlist. The detailed router repeats exactly at a
fixed thread count, so the route stage of run 11 took run 10's
``5_2_route.odb`` (0 violations, 114 minutes) instead of routing again. A
clean build routes it again and gets the same database.

The repair round on the extracted route:

================== ============================== ==============================
figure             before, extracted              after, changed nets estimated
================== ============================== ==============================
setup at SS        -29.1 ps (TNS -0.79 ns)        +10.2 ps
hold at SS         +7.1 ps                        +17.6 ps
hold at FF         +1.2 ps                        +15.0 ps
slew pins          54                             0
SLVT share         0.54%                          0.57%
================== ============================== ==============================

It added 920 cells (886 hold buffers, 30 slew buffers and 4 buffers that
split loads), swapped pins on 11, resized 16, swapped 64 to another Vt and
moved 8. 1,808 nets lost their wires and got new guides.

The round's route (``5_4_reroute``) routed the whole block again on its
guides with no violation in 110 minutes, on the same course as the first
route (83,898 violations after the first pass, 12,225 after the second).
The final stage's extraction then read setup -58.5 ps at SS (TNS -0.54 ns,
34 endpoints), worse than before the round. The worst path runs through a
buffer of 67 loads whose wire to one load added 151.8 ps, a net that the
new route drew longer than the round's estimate assumed. Hold stayed met
(+18.9 ps at SS, +10.6 ps at FF).

5 Vt swaps on the routed database
=================================

A Vt swap keeps a cell's outline and pins, so it needs no place and no
route, and the extraction stays valid. The final stage therefore ends with
a setup repair that may only swap Vt (``repair_timing -sequence vt_swap``,
``flow/scripts/vt_swap.tcl``), and it fails on any other change of a master.
A driver over its slew limit takes its SLVT twin as well.

================== ============================== ==============================
figure             before the swaps, extracted    after 53 swaps
================== ============================== ==============================
setup at SS        -58.5 ps (TNS -0.54 ns)        +5.9 ps
hold at SS         +18.9 ps                       +18.9 ps
hold at FF         +10.6 ps                       +10.6 ps
slew pins          1 (388.6 ps against 320)       1 (326.7 ps)
SLVT share         0.57%                          0.59%
================== ============================== ==============================

The pin over its slew limit is the output of ``wire38661``, a BUFx2 that the
repair round placed ahead of the ``scan_out[7]`` port. Its SLVT twin is not
strong enough, and a larger buffer needs a place and a route.

6 ECO round at 1.111 ns on run 11
=================================

``make eco`` copied run 11's final database and ran its first round at
1.111 ns. The round first swaps Vt alone, and repairs with sizing and
buffering only if that does not meet timing.

================== ============================== ============================== ==============================
figure             base at 1.111 ns, extracted    after 791 Vt swaps             after the round, estimated
================== ============================== ============================== ==============================
setup at SS        -32.1 ps (TNS -5.52 ns)        -1.8 ps (one endpoint)         -1.2 ps
hold at SS         +18.9 ps                       +18.9 ps                       +18.9 ps
hold at FF         +10.6 ps                       +10.6 ps                       +15.0 ps
SLVT share         0.59%                          0.97%                          0.98%
================== ============================== ============================== ==============================

The Vt swaps left one endpoint (``entry_need[5]`` of lane 3's symbol
decoder) at -1.8 ps, so the round went on. Its setup repair resized 2 cells
and swapped 20 more, and its hold repair added 137 buffers to reach the
15 ps margin at FF. ``scripts/count_touched.py`` counts 948 touched
instances against the base (0.46%): 809 Vt swaps, 137 new cells, 2 resized
and 1 moved, with macros, pins, outline, tap cells, clock tree and scan
chains unchanged.

The round's route, a route of the whole block like the base's, was stopped
after 8 minutes at 24 GB, because it ran beside the base's sign-off with 3
GB of memory left. The ECO revision has no routed database yet.

7 Sign-off of run 11
====================

``make signoff-base`` on run 11 (``signoff run`` with eight jobs, then the
project's own checks) gave the results below. The clock and scan checks
were also run by hand on the same database.

============ =================================================================
check        result
============ =================================================================
lock, size,  pass
design,
bench,
structure,
placement,
coverage,
crossings
slack        pass at SS, TT and FF in ``func`` and ``shift``
parasitics   pass (the bracket-named nets of run 9 now have parasitics)
equiv, rtl   pass: the layout's netlist equals the synthesized netlist and
             the post-freeze RTL
gatesim      pass, 24 of 24 items
mutants      pass
power, ir,   pass
grid
electrical   open: ``wire38661/Y`` at 326.7 ps against 320 ps at SS
drc          fail: V1.M2.EN.2 42,733, M3.S.6 4,605, M2.S.6 774, V1.S.3 38,
             M2.S.2 2, M4.S.2 2 (150 of 748 windows); pass on the GDS of
             the fixed final stage
lvs          fail: 26 shapes of the database on M2 missing from the GDS;
             pass on the GDS of the fixed final stage
clocks,      pass
sdc,
constrained,
exceptions,
macros,
goals
routing      fail on the first database: corner spacing on M2 to M6
             (19,046 on M3) and end-of-line rules, on the export of the
             extraction's reordered wires; pass on the fixed database
record       fail: seven figures moved beyond the tolerance of run 7's
             record (``runs/signoff.csv``), two are new
check-own    xstate, scan, Vt (SLVT 0.59%) pass
clock check  pass: insertion 348.5 / 271.7 / 232.6 ps and skew 48.0 / 36.9 /
             37.6 ps at SS / TT / FF (``check_clock_tree.py`` on the final
             SPEF)
scan check   pass: 8 chains, 34,447 flops shifted, ``core_clk`` chains of
             4,863 to 4,866 flops
============ =================================================================

The final stage of run 11 wrote its database and DEF after the extraction.
That DEF held every wire as an ordered path with stacked vias (``VIA12
VIA23`` with no point between), 192 MB against 326 MB for the same wires
written before the extraction, and the GDS streamed from it lost 26 shapes
and broke the via rules above, which the sign-off of run 7 had passed. The
final stage now writes its database, DEF and netlist ahead of the
extraction and applies the Vt swaps in a session of its own
(``vt_apply.tcl``), which reads the wires as the router left them. Its new
DEF holds the router's segments again (326.7 MB, 373,573 patches), and
``signoff run --only drc,lvs`` on the GDS streamed from it passed both
checks, with no marker beyond the rules that stock blocks break, and
``signoff run --only routing`` on the new database passed in 1,361 s. The
other checks were not run again, since the cells, wires and netlist are the
same.
