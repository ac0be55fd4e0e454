=========================================
Fifth pass: ECO rounds on run 11 (run 12)
=========================================

1 Changes
=========

Run 12 is the ECO's rounds at 1.111 ns on run 11's final database (the
database of commit d124777's final stage, whose DRC, LVS and routing passed),
with the scripts of commit 6083bc1 on 8 threads. The changes below came from
reading the ECO's and run 11's repair logs.

==================================== ================================================ ===============================
change                               miss                                             where
==================================== ================================================ ===============================
extraction in a session of its own,  the extractor orders every wire in place, and a  ``flow/scripts/extract.tcl``,
which writes the named database      database written after it holds ordered paths    ``eco/eco_rounds.sh``,
ahead of the extraction; the round   with stacked vias (run 11's GDS broke via        ``repair.tcl``, ``backend.mk``
reads that database and the SPEF     enclosure 42,733 times); the ECO's final wrote
                                     its database after the extraction
changed nets estimated from Steiner  ``EST-0027 no estimated parasitics. Using wire   ``eco/eco.tcl``, ``repair.tcl``
trees (``est::set_parasitics_src``   load models.`` in run 11's repair round: the
``placement``), the others keep      resizer judged every changed net without its
their extracted parasitics           wire
slew and capacitance repair in ECO   ``wire38661/Y`` over its slew limit, which the   ``eco/eco.tcl``
rounds, 10% margin; a round is met   Vt swaps cannot mend
only with no pin over its limits
the router's stop on a pin without   the retry read the pin from the Tcl error, which ``eco_round.tcl``
an access point is read from its     holds only ``DRT-1231``
log
via resistance set before the final  the final stage took it from the repair         ``finish.tcl``
stage's extraction                   session's database
==================================== ================================================ ===============================

2 Cause of the port buffer's slew
=================================

Run 11's repair round read the routed database's SPEF, and nothing told the
resizer how to estimate a net that it changed:

::

   timing after detailed route, extracted parasitics
     setup slow    -29.1 ps   tns     -790.7 ps
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 30 buffers in 16 nets.

With a wire load model a new net has no wire, so ``repair_design`` put a
BUFx2 (``wire38661``) next to the driver of ``scan_out[7]``, a scan register
at x = 52.9 um, and left the 245 um to the port at x = 298.4 um to it. After
the route that pin read 388.6 ps, and 326.7 ps with its SLVT twin, against
320 ps. The same estimate judged setup repair and hold buffers on every net
the round changed, which is one reason why the final extraction read
-58.5 ps where the round expected +10.2 ps (``fourth_pass.rst``, section 4).

The repair and ECO sessions now set the parasitics source to placement
after reading the SPEF: the extracted nets keep their parasitics (the ECO
session read -32.1 ps at SS with and without it) and a changed net gets a
Steiner estimate with the signal wire's RC. The base has not been rebuilt
with this change; its electrical miss stays in ``signoff/pending``.

3 Route of the changed nets alone
=================================

Run 11's repair round wrote its database in the session that had extracted
it, and given those wires the router broke 13,592 untouched nets. The ECO's
first round now writes ``eco_round_1_grt.odb`` from a database without an
extraction, with 307 changed nets unrouted on new guides. Routed with the
other nets' wires kept (``ECO_ROUTE_SCOPE=changed``), on 8 threads:

::

   [INFO DRT-0078]   Complete 3599 pins.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 90% with 731 violations.
       elapsed time = 00:14:56, memory = 30841.23 (MB).
   [ERROR DRT-1231] Pin g_lane\[2\].u_lane.u_context_maps.literal_map\[198\]$_DFF_P_/SE does not have access point

No net broke this time (no ``checkConnectivity`` error), but the router
stopped at the end of its first pass on the scan enable pin of a register
that the round did not touch, with no new cell within 3 um of it in its
row or the rows above and below. A second
try, with the access points of every instance found again first
(``pin_access``, 10 minutes), stopped on the same pin. The route of the
changed nets alone is therefore not used, and the round routes the whole
block again (``ECO_ROUTE_SCOPE=all``, the default).

4 ECO round 1
=============

The round on run 11's final database at 1.111 ns, with the changed nets'
estimate above:

================== ============================== ============================== ==============================
figure             base at 1.111 ns, extracted    after 874 Vt swaps             after the round, estimated
================== ============================== ============================== ==============================
setup at SS        -32.1 ps (TNS -5.52 ns)        +1.4 ps                        +0.1 ps
hold at SS         +18.9 ps                       +18.9 ps                       +18.9 ps
hold at FF         +10.6 ps                       +10.6 ps                       +15.0 ps
slew pins          1 (``wire38661/Y``, 326.7 ps)  1                              0
SLVT share         0.59%                          1.01%                          1.02%
================== ============================== ============================== ==============================

The Vt swaps now met setup (run 11's trial, without the estimate, ended at
-1.8 ps), but the port buffer's slew took the round on. ``repair_design``
found 18 slew violations at its 10% margin and added 34 buffers on 17 nets
and resized one cell; setup repair resized 13 and added one buffer, and
hold repair added 125 buffers to reach the 15 ps margin at FF. The round
added 160 cells, resized 2, swapped 12 more, moved none and reconnected
207; 307 nets lost their wires. The route of the whole block took 108
minutes with no violation (83,475 violations after the first pass, 11,604
after the second, the course of run 11's).

5 Round 2 and the final database
================================

The extraction after round 1's route read:

================== ============================== ==============================
figure             after round 1, extracted       after 65 more Vt swaps
================== ============================== ==============================
setup at SS        -9.7 ps (TNS -34.1 ps)         -3.7 ps (TNS -6.7 ps)
hold at SS         +18.8 ps                       +18.8 ps
hold at FF         +3.2 ps                        +3.2 ps
slew pins          0                              0
SLVT share         1.02%                          1.05%
================== ============================== ==============================

The estimate missed by 9.8 ps at SS and 11.8 ps of hold at FF, against
68.7 ps of setup on run 11's repair round with the wire load model. The
Vt swaps left two endpoints short. A second round with sizing and
buffering reached -3.4 ps by its estimate (81 hold buffers, one cell
resized, one moved, 158 nets to route again), so it would not have met
setup either, and its route (about 110 minutes) and a sign-off after it did
not fit in the time left; it was not routed. The final database of run 12
is therefore round 1's route with the 65 Vt swaps (``ECO_ROUNDS=1``), and
its sign-off judges a database that misses setup at SS by 3.7 ps by the
flow's extraction.

6 Sign-off of run 12
====================

``signoff run signoff/brotli_verifier_eco.toml`` on run 12's final database
and GDS (six jobs, beside other runs), with the results that it printed:

============ =================================================================
check        result
============ =================================================================
lock, size,  pass
design,
bench,
structure,
coverage,
crossings,
placement,
grid, corners
frozen       pass, 10 of 10: ports, logic, clock tree, pins, pin order and
             outline equal the copied base
gatesim      pass, 24 of 24 items
lvs, drc     pass
parasitics   pass
electrical   pass, 13 of 13: ``scan_out[7]``'s port net mended by the round's
             slew repair
slack        fail: setup -3.7 ps at SS in ``func`` (3 of 70,845 endpoints,
             6.7 ps in all); every other corner and mode met
mutants,     pass
rtl, macros
equiv        error: 20 of 34,511 registers' next states undecided by the
             equivalence engine (entry_total[6] and row_lengths[60..63] of
             lane 0 and 15 more); run 11's netlist passed
power, ir    fail: the workload ran ``core_clk`` at 1.149 ns against the
             ECO's 1.111 ns; the configuration now passes ``+period_ns=1.111``
             to the workload, and ``--only power,ir`` then passed both (112.1 mW,
             IR drop 0.79%, 5.5 mV)
routing,     pass
exceptions,
constrained,
clocks, sdc,
goals
record       error: ``signoff.csv`` has no row for the ECO revision yet
============ =================================================================

The run ended ``SIGNOFF FAIL`` with 25 checks passed and equiv, power, IR,
slack and record failed; the pending rows for slack, equiv and record were
written after it.

The project's own checks on the ECO's final database and SPEF
(``make check-own``) pass: four-state reset, scan shift through all 8 chains
(34,447 flops), SLVT 1.05%, and the clock tree at 348.7 / 271.6 / 232.5 ps
insertion and 47.9 / 36.6 / 36.9 ps skew at SS / TT / FF.
``scripts/count_touched.py`` counts 1,112 touched instances (0.54%): 950 Vt
swaps, 160 new cells and 2 resized, with macros, pins, outline, tap cells,
clock tree and scan chains unchanged. The views of the ECO revision were
built (``make revision-views`` with the ECO's database, 1.111 ns): mean
``core_clk`` latency 307.6 / 242.0 / 207.3 ps at SS / TT / FF.

The base's sign-off with ``--record``, started beside the ECO's to renew
``signoff.csv`` with run 11's figures, was ended by the kernel for memory
after 19 minutes (its LVS had passed), so the record stays run 7's.

7 Open after run 12
===================

* The ECO's last three endpoints: the worst path launches from lane 3's
  auxiliary table macro at 351 ps of clock latency, through 20 SLVT cells.
  Its next fixes are a second routed round, or the macro's own clock buffer
  (``clock_sram_9``, one load) in SLVT, which the clock raise allows as a
  resize of a clock buffer and which the frozen check would need to accept.
* The base has not been rebuilt with the repair session's Steiner estimate;
  its repair round alone was rerun on run 11's route (same figures as
  run 11's by its estimate: +10.2 ps setup, 592 hold buffers where run 11
  added 886), and its route was not started.
* The equivalence engine's undecided registers on the ECO netlist.
