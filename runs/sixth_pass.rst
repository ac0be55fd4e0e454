=====================================================================
Sixth pass: base route with Steiner estimates (run 13), ECO (run 14)
=====================================================================

1 Changes
=========

Run 13 is run 11's build continued from its extraction stage with the
scripts of commit 96a6cb7 on 8 threads: synthesis, floorplan, placement,
clock tree, global and first detailed route are run 11's, kept by the
stages' content hashes (``STAGE_CHECK=1 make finish`` listed every stage up to
``5_3_repair`` as kept). The repair stage, the route after it and the final
stage ran again with the changes of commit 6083bc1 (``fifth_pass.rst``,
section 1): extraction in a session of its own, and nets that the repair
changes estimated from Steiner trees instead of a wire load model.

Run 14 is ``make eco`` on run 13's final database (``ECO_BUILD=build/eco13``,
default settings, three routed rounds at most). It adds one step that
``fifth_pass.rst`` left open: a macro's own clock buffer may take its SLVT
twin when a failing setup path starts at that macro (``eco/clock_vt.tcl``,
specification section 12.1). On run 12's final database that step took
``clock_sram_9`` from LVT to SLVT and setup at SS from -3.7 to +1.5 ps, with
hold unchanged (3.2 ps at FF), in a test session on that database. Run 14
did not need it.

2 Base repair and route (run 13)
================================

The repair stage read the first route's extraction at 1.149 ns:

::

   timing after detailed route, extracted parasitics
     setup slow    -29.1 ps   tns     -790.7 ps
     hold  slow      7.1 ps   tns        0.0 ps
     hold  fast      1.2 ps   tns        0.0 ps
     pins over their slew limit 54, over their capacitance limit 0
   [INFO RSZ-0038] Inserted 30 buffers in 16 nets.
   [INFO RSZ-0040] Inserted 52 buffers.
   [INFO RSZ-0051] Resized 130 instances: 10 up, 0 up match, 0 down, 120 VT
   [INFO RSZ-0032] Inserted 592 hold buffers.
   timing after repair, changed nets estimated
     setup slow     10.2 ps   tns        0.0 ps
     hold  slow     17.6 ps   tns        0.0 ps
     hold  fast     15.0 ps   tns        0.0 ps
     pins over their slew limit 0, over their capacitance limit 0
   eco round 5_3_repair: new 876, removed 0, resized 11, vt swapped 118,
     moved 4, reconnected 1051, touched 2056, nets routed again 1772

Run 11's repair round, with the wire load estimate, inserted 886 hold
buffers. The detailed route of the whole block on the renewed guides took
112.7 minutes and ended with 0 violations and no stop on a pin without an
access point. The final stage's extraction then read:

::

   timing before Vt swaps, extracted parasitics
     setup slow     -6.6 ps   tns      -15.6 ps
     hold  slow     17.9 ps   tns        0.0 ps
     hold  fast     11.0 ps   tns        0.0 ps
     pins over their slew limit 0, over their capacitance limit 0
   timing after 23 Vt swaps, extracted parasitics
     setup slow      6.7 ps   tns        0.0 ps
     hold  slow     17.9 ps   tns        0.0 ps
     hold  fast     11.0 ps   tns        0.0 ps
     pins over their slew limit 0, over their capacitance limit 0
     SLVT 1249 of 207062 cells (0.60 %)

The repair round's estimate missed the routed setup slack by 16.8 ps
(+10.2 against -6.6), where run 11's missed it by 68.7 ps, and no pin is over
its slew limit: the ``scan_out[7]`` port buffer of run 11 is gone. The
layout picture ``layout.png`` is run 13's final database.

3 ECO on run 13 (run 14)
========================

::

   timing base at 1.111 ns, extracted parasitics
     setup slow    -31.3 ps   tns    -4656.5 ps
     hold  slow     17.9 ps   tns        0.0 ps
     hold  fast     11.0 ps   tns        0.0 ps
     pins over their slew limit 0, over their capacitance limit 0
   [INFO RSZ-0051] Resized 824 instances: 0 up, 0 up match, 0 down, 824 VT
   timing after 824 Vt swaps, extracted parasitics
     setup slow      1.9 ps   tns        0.0 ps
     hold  slow     17.9 ps   tns        0.0 ps
     hold  fast     11.0 ps   tns        0.0 ps
     pins over their slew limit 0, over their capacitance limit 0
     SLVT 2073 of 207062 cells (1.00 %)
   eco round 1: vt swapped 824, no other change, no route

The Vt swaps met setup and hold at both corners with no pin over its limits,
so the first round ended without a route and wrote the final database from
the base's wires and extraction; the clock buffer step found nothing to do
(``eco_round_1_clock_vt.txt`` is empty). The stage took 14.4 minutes. The
worst setup path at SS is again lane 3's auxiliary table macro
(``rd_out``) to its symbol decoder's ``entry_need[5]``, at +1.9 ps.

The count script (``make eco-count``) found 824 instances touched, all Vt
swaps (0.40% of 207,074), with macros, pins, outline, tap cells, clock tree
and scan chains unchanged. The own checks on run 14's final database
(``make check-own`` with its SPEF) pass: reset simulation without unknowns,
shift through all 8 chains (34,447 flops, ``core_clk`` chains of 4,863 to
4,866), SLVT 1.00% (2,073 of 207,062 cells), insertion 348.3 / 271.7 /
232.6 ps and skew 48.2 / 37.3 / 37.1 ps of ``core_clk`` at SS / TT / FF.

4 Sign-off of run 13
====================

``make signoff-base BUILD=build/run11 SIGNOFF_FLAGS=--record`` on run 13
ended ``SIGNOFF FAIL`` with 25 checks passed and equiv, rtl, electrical and
record failed. It ran alone on the machine apart from the ECO's own checks and count. An earlier
start of the same run beside the ECO's sign-off took the machine to 1.2 GB
of free memory within 25 minutes (the two signoff processes held 13 and
19 GB), so the ECO's sign-off was stopped and run 14 has no sign-off yet.

========================= ===============================================================
checks                    result
========================= ===============================================================
lock, size, design,       pass
bench, structure,
coverage, placement,
crossings, mutants
lvs, drc, grid            pass (DRC on 150 of 748 windows)
gatesim                   pass, 24 of 24
power, ir                 pass (macro power from the specification's figures)
slack, corners, clocks,   pass: setup and hold met at every corner and mode
exceptions, constrained,
sdc, parasitics, macros
electrical                every pin within its limits; the check fails only because the
                          pending row of run 11's port buffer still stood (row removed)
record                    19 figures written to ``runs/signoff.csv`` (setup +6.7 ps, hold
                          +11.0 ps, 109.46 mW, wire length 1.54 m); fails only because the
                          pending row of run 7's record still stood (row removed)
rtl                       fail, see below
equiv                     20 of 34,511 registers undecided, none differing
========================= ===============================================================

The project's own checks that ``make signoff-base`` runs after the command
passed on run 13: reset simulation, scan shift through all 8 chains, SLVT
0.60%, insertion 348.3 / 271.7 / 232.6 ps and skew 48.2 / 37.3 / 37.1 ps of
``core_clk`` at SS / TT / FF, and the floorplan check.

The rtl check's register matching left 40 registers of the RTL and 36 of
the final netlist without a partner, among them each lane's symbol decoder
``current_kind``, ``next_kind`` and ``entry_need`` bits and lane 1's
``chunk_select``, although both lists give the same names. With those
registers free, 2,578 registers and 29 macro inputs were reported as
differing (``points.txt`` of the check: 2,576 unmatched, 2 differing, 460
undecided registers). On the same netlist the equivalence check against the
synthesized netlist found no differing register, only the 20 undecided ones
(each lane's ``entry_total[6]`` and ``row_lengths[60..63]``, the same as on
run 12), and the residue that it wrote for ABC has no gate left; the
gate-level simulation passed its 24 runs. Run 11's layout of the same
synthesized netlist passed the rtl check. Run alone on the same database
(``signoff run --only rtl``, its own output folder), the rtl check passed
every item, with 56 of 105,146 compare points resting on 20,000 random
cycles; only the stale pending row failed it. The check thus gave two
verdicts on one netlist, so its row in ``signoff/pending`` is a tool row;
the equiv row stands as measured.

5 Open after runs 13 and 14
===========================

- The rtl item of run 13, which passed when run alone (section 4), and the
  equiv item.
- Run 14's sign-off; its setup slack is +1.9 ps at SS by the flow's own
  extraction (on run 12 the flow and the sign-off both read -3.7 ps).
- No ``make signoff`` from a clean checkout.
