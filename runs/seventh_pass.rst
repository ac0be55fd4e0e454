=====================================================================
Seventh pass: run 14's sign-off, ECO with the SPEF read back (run 15)
=====================================================================

1 Changes
=========

- The proofs behind the mutant survivor table run abc pdr without sby's
  anytime schedule (``abc pdr -l -r``; sby adds ``-l`` itself, and ABC's
  flags toggle). With the schedule, each output has a time slice, so the
  proof's course depended on the machine's load: the proof of mutant 104
  (``proof-lane_command_write``) took 148 s and 2,098 s in two CI runs and
  ran out of its 5,400 s in a third, on one AIG, which failed that CI run.
  Without it, pdr is deterministic for a given AIG: 51 s by hand, 69 s in a
  CI run on a clean clone of commit ca331b8 beside a sign-off run (all
  proofs 5.7 minutes by hand). With its check weakened to "no builder
  table write at all", the same engine fails with a trace at step 33.
- The ECO's Vt swap passes read the SPEF back after each pass
  (``eco/eco.tcl``, section 3 below).

2 Sign-off of run 14
====================

``make eco-signoff BUILD=build/run11 ECO_BUILD=build/eco13 NUM_CORES=8
SIGNOFF_FLAGS=--record`` on run 14 (the ECO on run 13: 824 Vt swaps, no
route) ran alone on the machine. It was stopped after 23 of its checks had
reported, during the routing check, since the slack item had failed and its
cause was found (below):

========================= ===============================================================
checks                    result
========================= ===============================================================
lock, size, bench,        pass
design, structure,
coverage, frozen,
placement, mutants,
crossings, grid, power,
macros, ir, electrical,
parasitics, corners
lvs, drc                  pass
gatesim                   pass, 24 of 24
slack                     setup -5.1 ps at SS in ``func``, 8 of 70,845 endpoints, 17.1 ps
                          in all: lane 1's symbol decoder ``entry_length[0]`` to
                          ``command_copy[20]``
equiv                     20 of 34,511 registers undecided, the same 20 as on run 13
rtl                       fail, the same register matching as on run 13 (40 RTL and 36
                          netlist registers without a partner, 2,576 registers and 29
                          macro inputs reported differing)
routing, clocks, sdc,     not reached
others
========================= ===============================================================

The flow had read +1.9 ps at SS after the swaps. The same final database
read with its SPEF in an openroad session of its own gave -5.1441 ps on the
same path, as the sign-off did (-0.005144 ns), with the same capacitances
on every stage. The ECO round runs ``repair_timing`` with changed nets
estimated from Steiner trees (``est::set_parasitics_src placement``), so
that buffers it adds get a wire; a Vt swap moves no wire, but the nets at a
swapped cell were estimated too, and read 7 ps better than their
extraction. The base's final stage swaps with the SPEF read and no such
estimate, and its +6.7 ps equalled the sign-off's.

The rtl check's failure repeats run 13's inside a whole run (section 4 of
``sixth_pass.rst``), where run alone it passed: it stays a tool row.

3 ECO with the SPEF read back (run 15)
======================================

Run 15 is ``make eco BUILD=build/run11 ECO_BUILD=build/eco15 NUM_CORES=8``
on run 13's final database with commit 2409efc: each pass of Vt swaps is
followed by reading the round's SPEF back for both corners, and the passes
go on (four at most) while setup at SS is below the 10 ps margin and the
last pass gained::

   timing base at 1.111 ns, extracted parasitics
     setup slow    -31.3 ps   tns    -4656.5 ps
   timing after 824 Vt swaps, extracted parasitics
     setup slow      1.9 ps   tns        0.0 ps
   timing after Vt swap pass 1 (824 cells), SPEF read back
     setup slow     -5.1 ps   tns      -17.1 ps
   timing after Vt swap pass 2 (60 cells), SPEF read back
     setup slow      1.6 ps   tns        0.0 ps
   timing after Vt swap pass 3 (2 cells), SPEF read back
     setup slow      2.9 ps   tns        0.0 ps
   timing after Vt swap pass 4 (2 cells), SPEF read back
     setup slow      2.9 ps   tns        0.0 ps
     hold  slow     17.9 ps   tns        0.0 ps
     hold  fast     11.0 ps   tns        0.0 ps
     SLVT 2137 of 207062 cells (1.03 %)
   eco round 1: vt swapped 888, no other change, no route

("timing after N Vt swaps, extracted parasitics" is the resizer's own view
inside a pass; only the lines after "SPEF read back" are extracted.) Pass 1
read back -5.1 ps, the sign-off's figure for run 14. The stage took 31.1
minutes on 8 threads, no pin is over its slew or capacitance limit, and the
clock buffer step was not needed. The worst setup path at SS is lane 3's
auxiliary table macro (``rd_out``) to its symbol decoder's
``entry_need[5]``, at +2.9 ps; it starts at a macro with a typical view
only, like every macro path. Setup stays short of the 10 ps margin: passes
3 and 4 found two cells each to swap, and the rest of that path is SLVT or
the macro.

4 Equivalence check of run 13, run alone
========================================

In the whole sign-off runs of run 13 (base) and run 14 (ECO), the equiv
check counted 34,511 registers and left 20 of them undecided (each lane's
symbol decoder ``entry_total[6]`` and table builder
``row_lengths[60..63]``); the residue it wrote for ABC has no gate left and
all of its 34,218 outputs are constant 0. Run alone on run 13's database
(``signoff run signoff/brotli_verifier.toml -D build=build/run11 --only
equiv``, its own output folder, 4 jobs, beside run 15's sign-off), the same
check counted 34,467 registers and proved every one equal to the
synthesized netlist, with every port, output, clock, reset and macro input,
in 287 s; only its stale pending row failed it. Run alone on run 15's
final database with the ECO configuration, it gave the same: 34,467
registers proved, in 355 s. The rtl check behaves the
same way (section 4 of ``sixth_pass.rst``: 34,650 registers and 40 without a
partner in the whole run, 34,694 and none differing alone). Run alone on
run 15's final database (``--only rtl`` with the ECO configuration, 4
jobs, 61.8 minutes beside the sign-off), the rtl check passed every item:
34,638 of 34,694 registers proved equal to the RTL, the other 56 compare
points on 20,000 random cycles without a difference, and every port,
output, clock, reset and macro input. Both checks thus give two verdicts on
one netlist, with different register counts, so their pending rows are
tool rows, for both revisions.

5 Sign-off of run 15
====================

``make eco-signoff BUILD=build/run11 ECO_BUILD=build/eco15 NUM_CORES=8
SIGNOFF_FLAGS=--record`` ran for 3 h 6 min (11,167 s for the routing
check, the last), with the equiv and rtl runs of section 4 and one CI run
beside it. It ended ``SIGNOFF FAIL`` with 26 checks passed:

========================= ===============================================================
checks                    result
========================= ===============================================================
lock, size, bench,        pass
design, structure,
coverage, placement,
crossings, grid, frozen,
mutants, macros, goals
gatesim                   pass, 24 of 24
lvs, drc                  pass (DRC on 150 of 748 windows)
power, ir                 pass: 112.1 mW at 1.111 ns, drop 0.79% on VDD and 0.77% on VSS
                          (macro power from the specification's figures, an estimate)
corners, parasitics,      pass
electrical, clocks, sdc,
constrained, exceptions,
routing
slack                     every timing item passes: setup +2.9 ps at SS in ``func``
                          (+205.9 / +276.2 ps at TT / FF), hold +11.0 ps at FF (+16.9 /
                          +16.2 ps at SS / TT); shift mode met with 4.5 ns of setup slack.
                          The check fails only on its pending row from run 12 (row removed)
record                    19 figures written to ``runs/signoff.csv``; fails only on its
                          pending row (row removed)
equiv                     open: 20 of 34,511 registers undecided, as in every whole run;
                          every register proved alone (section 4)
rtl                       fail: the same register matching as on run 13 and run 14;
                          passed alone (section 4)
========================= ===============================================================

The flow's timing of run 15 (+2.9 ps at SS, +11.0 ps at FF) equals the
sign-off's. The frozen check found ports, logic, clock tree, pins, pin order
and outline unchanged against the base; the count script found 888
instances touched, all Vt swaps (0.43% of 207,074), with macros, pins,
outline, tap cells, clock tree and scan chains unchanged. The own checks on
run 15's final database (``make check-own`` with its SPEF, run beside the
sign-off in ``build/checks/eco15``) pass: reset simulation without unknowns
(500 ``core_clk`` and 166 ``csr_clk`` cycles), shift through all 8 chains
(34,447 flops, ``core_clk`` chains of 4,863 to 4,866), SLVT 1.03% (2,137 of
207,062 cells), insertion 348.3 / 271.7 / 232.6 ps and skew 48.2 / 37.3 /
37.1 ps of ``core_clk`` at SS / TT / FF, the same as the base's, since no
clock cell changed.

6 Open after run 15
===================

- The rtl and equiv checks give other verdicts inside a whole sign-off run
  than alone on the same database, on both revisions (section 4). They are
  tool rows in ``signoff/pending``; the stand-ins are the same checks run
  alone, with the commands above, and the gate-level simulation (24 of 24
  on both revisions). No equivalence check of the project's own is
  written, since the sign-off's checks are not duplicated.
- Setup at 900 MHz is +2.9 ps at SS, below the ECO's 10 ps margin, on a
  path from a macro whose timing view is typical only (an estimate).
- No ``make signoff`` has run from a clean checkout: runs 13 and 15 continued
  run 11's build folder, kept by content hashes. Release 1.0 is not made.
