====================================================================================
Eighth pass: the rtl and equiv checks under load, make signoff from a clean checkout
====================================================================================

1 Changes
=========

- ``make signoff`` builds both revisions and their views before its first
  sign-off run (``make -j 2 views eco-views``, then ``signoff-base``, then
  ``eco-signoff``; commit bc3cfa6). The ECO rounds and the base's views
  run side by side, and the builds (about 5.5 hours from a clean checkout
  on 8 threads) end before the two sign-off runs (about 3 hours each),
  which do not fit in 47 GB two at once (a second sign-off started beside
  run 13's left 1.2 GB free and was stopped, ``runs/sixth_pass.rst``).
- The sign-off's ``patience`` (the factor on every tool's time-out) was
  raised from 3 to 10 in both configurations and the four tool rows for
  the rtl and equiv checks were removed (commit 4e0ae8f), on the guess of
  a time-out under load. A run at patience 10 repeated the failure
  (section 2), so patience is 3 again and the rows are back, with the new
  evidence. Run 16 (section 3) started from commit 4e0ae8f; neither
  setting is an input of any build stage.

2 The rtl and equiv checks, whole runs against runs alone
==========================================================

The rtl check writes a folder for each read of the RTL. Its folders in
the sign-off runs kept on this machine, with the times of their command
lines (``read.log.cmd``) and of the proof's ABC call (``abc.log``):

====================== ======== =========== ============ ========= ========== ========
sign-off run           kind     RTL read    optimised    ABC call  registers  verdict
                                (written)   read
====================== ======== =========== ============ ========= ========== ========
run 12 (ECO)           whole    17:45       18:42        19:13     34,492     pass
run 13 (base)          whole    00:23       01:12        01:33     34,650     fail
run 15 (ECO)           whole    08:58       10:01        10:27     34,650     fail
run 13, rtl alone      alone    02:37       none         02:53     34,694     pass
run 15, rtl alone      alone    10:01       none         10:26     34,694     pass
====================== ======== =========== ============ ========= ========== ========

In every whole run the check read the RTL as written, wrote nothing for 49
to 64 minutes, and then read it again optimised (a ``synth -run
coarse:fine`` and ``opt -full`` pass in its ``read.ys``); on run 12 the
optimised read paired every register and passed with 20 compare points on
random cycles, on runs 13 and 15 it left 40 RTL and 36 netlist registers
without a partner and failed. Run alone, beside another sign-off run, the
check made no optimised read and reached its ABC call 16 and 25 minutes
after its first read. The 20 points that run 12's optimised read left to random
cycles are the 20 registers that the equiv check left undecided in the
same whole runs, and which it proved when run alone. A time-out under the
load of the other checks is the likeliest cause of both: a whole run
runs up to 8 checks at once, a run with ``--only rtl`` runs one.

The equiv check follows the same course. In each whole run its ABC call
came after the rtl check's optimised read and its ABC call (19:15, 01:45
and 10:40 on runs 12, 13 and 15), it counted 34,511 registers and left the
20 undecided. Run alone on run 15's final database with the old patience
of 3 and 8 jobs (``--only equiv -j 8``, beside run 16's synthesis), it
counted 34,467 registers and proved every one in 263 s, as it had with 4
jobs, so the job count does not bring its whole-run verdict. The rtl check run
alone with the old patience and 8 jobs (``--only rtl -j 8``, beside run
16's placement and clock tree) read the RTL as written only, reached its
ABC call 20 minutes after the read and passed every item in 3,191 s, so
the job count alone does not bring the switch either.

The switch does come back without the layout checks. With the old
patience, ``--only design,bench,coverage,mutants,gatesim,equiv,rtl -j 8``
on run 15 (at ``nice -n 10`` beside run 16's detailed route) read the RTL as
written at 15:08, read it again optimised at 15:48 and failed as the whole
runs did: 2,577 of 34,650 registers differing, 40 RTL and 36 netlist
registers without a partner, 29 macro inputs differing, in 3,421 s. So the
rtl check's verdict depends on what runs beside it. In that run the equiv
check passed (34,467 registers, 2,248 s), so its 20 undecided registers
in the whole runs need more than this load.

With patience 10 (the configuration of commit 4e0ae8f, the same
subset, ``nice -n 10`` beside run 16's route, repair round and second
route) the rtl check read
the RTL as written at 16:09, made ABC calls at 16:37 and 16:48 (the
second left a residue of 460,000 bytes, against 92,120 alone), read the
RTL again optimised at 16:55 and failed the same way: 2,579 of 34,650
registers differing, 40 and 36 registers without a partner, 3,511 s. The
equiv check passed again (3,066 s). Patience does not change the rtl
check's course, and the configuration has no other setting for it. In
both subset runs the rtl check switched and the equiv check still passed,
so the rtl check's switch alone does not explain the equiv check's
whole-run verdict either.

So the rtl check gives two verdicts on one netlist, depending on the
checks that run beside it, and the equiv check gives two verdicts
between whole runs and runs alone. Both stay tool rows in
``signoff/pending``, for both revisions, with these runs as evidence. The
stand-ins are the same checks run alone (``signoff run CONFIG --only rtl``
and ``--only equiv``, each with its own ``--out``) and the gate-level
simulation (24 of 24 on both revisions). Not run: subsets with fewer
companions (such as ``--only mutants,rtl`` or ``--only gatesim,rtl``),
which would narrow down the companion that brings the switch.

3 Run 16: make signoff from a clean checkout
============================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 4e0ae8f
in a folder of its own (no ``build/`` before the run), on 8 threads,
started at 13:36. The build stages' inputs equal those of runs 13 and 15
(``STAGE_CHECK=1`` on run 13's and run 15's folders at that commit listed
no stage to run). The sign-off configuration of that commit has patience
10 and no rtl or equiv row (section 1); the rows are back in later
commits and are no build stage's input.

Each stage's output so far, by md5 against run 11's folder (run 13's
stages up to the repair round):

================== ========= ==================================
stage              seconds   output equal to run 11's
================== ========= ==================================
1_synth            671.0     ``1_synth.v``: yes
2_1 to 2_6         208.1     ``2_1_floorplan.odb``, ``2_6_scan.odb``: yes
3_1_place          643.0     ``3_1_place.odb``: yes
3_2 to 3_4         379.9     ``3_3_resize.odb``: yes
4_1_cts            1,167.1   ``4_1_cts.odb``: yes
5_1_grt            198.1     ``5_1_grt.odb``: yes
5_2_route          7,237.7   ``5_2_route.odb``: yes (0 violations)
5_3_extract        133.4
5_3_repair         434.8     the same counts: 876 new, 11 resized,
                             118 Vt swaps, 4 moved, 2,056 touched,
                             1,772 nets routed again
5_4_reroute        6,228.3   0 violations, 102.8 minutes of route
6_final            548.3     ``6_final.odb``, ``.def``, ``.v``: yes;
                             ``6_final.spef`` but its ``*DATE`` line;
                             ``6_final.gds`` but the dates of its 151
                             library and structure headers
================== ========= ==================================

The final stage reads setup +6.7 ps and hold +11.0 ps, as run 13's. Stages
took longer than run 11's (synthesis 671 s against 495 s) since the checks
of section 2 ran beside them. The flow is thus deterministic at 8 threads
from a clean checkout to the base's final database: run 16's base is run
13's, and run 13's sign-off figures hold for it as far as the sign-off
reads only these files. The SPEF was compared without its ``*DATE``
line, the GDS with the dates of its BGNLIB and BGNSTR records set to zero
(a short Python reading of the GDS records, run by hand and not
committed).

The ECO revision followed (``eco_rounds``, 1,264.7 s, beside the base's
views): setup at SS -31.3 ps on the base at 1.111 ns, -5.1, +1.6 and +2.9
ps after the SPEF read-backs of its Vt swap passes, as run 15. Its
``0_base.odb``, ``6_final.odb``, ``.def`` and ``.v`` equal run 15's byte
for byte, and its SPEF and GDS do but for their dates. The views of both
revisions were built by 19:08 (mean ``core_clk`` latency 307.5 / 241.9 /
207.1 ps at SS / TT / FF, as in the integration notes), and the base's
sign-off run started; it and the ECO's sign-off run (about 3 hours each)
were cut off by the end of the session's runs. The builds stay in run 16's
folder, where the stage hashes (which hold the folder's paths) keep them,
so the same command there goes on with the two sign-off runs.

4 Run 16's sign-off runs
========================

The clone was brought forward to commit 49c1b63 (the sign-off
configuration at patience 3 with the four rtl and equiv rows; no build
stage's input differs from commit 4e0ae8f's), and ``make signoff
SIGNOFF_FLAGS=--record`` was started again in it at 19:45, with the
locked limits beside the clone so that the lock check compares them.
Every build stage and both revisions' views were kept by their content
hashes (``stage ...: inputs unchanged, kept`` for every stage), and the
base's sign-off run began at once.

The base at 870 MHz (``build/signoff/full`` of the clone, 6,473 s to its
last check):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 3619 s
           note: nothing fails under the pending row brotli_verifier:equiv:* in signoff 1.6d: remove the row if its fault is mended
   PASS  slack        42 of 42 items passed, 3808 s
   OPEN  rtl          4 of 6 items passed, 3897 s
           fail registers: 2575 of 34650 registers' next states differ from the RTL: ...
           fail macros: 29 of 1412 macro inputs differ from the RTL: ...
           note: 40 registers of the RTL have no partner: ...
           note: 36 registers of the final netlist have no partner: ...
   PASS  ir           2 of 2 items passed, 4858 s
   PASS  routing      6 of 6 items passed, 6473 s
   SIGNOFF OPEN brotli_verifier (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but rtl passed, and the rtl check's two failing items are
the tool row's. The figures it wrote to ``runs/signoff.csv`` equal those
of run 13 in every row (setup +6.747 ps at SS, hold +10.969 ps at FF,
109.458 mW; the file is unchanged). Slack by corner in ``func``: setup
+6.7 / +224.9 / +295.2 ps and hold +16.9 / +16.2 / +11.0 ps at SS / TT /
FF. Static IR drop 0.78% on VDD and 0.76% on VSS. The own checks that
``make signoff-base`` runs after it passed: the four-state reset
simulation (500 ``core_clk`` cycles, no unknown output), the scan shift
through all 8 chains (34,447 flops), the SLVT share (0.60%), the clock
tree (insertion 348.3 / 271.7 / 232.6 ps and skew 48.2 / 37.3 / 37.1 ps
at SS / TT / FF on the final SPEF) and the floorplan (starting
utilization 57.79%).

The equiv check passed inside this whole run: 34,467 registers, none
undecided. Its ABC call came at 20:45, one minute before the rtl check's
(20:46) and after the rtl check's optimised read (20:33); in runs 12, 13
and 15 it came after the rtl check's ABC call and left 20 registers
undecided. Its base row was removed from ``signoff/pending``, as the
command's note asks: the row covered no miss in this run.

The rtl check read the RTL as written at 19:45, read it again optimised
at 20:33 (48 minutes later) and failed as in runs 13 to 15. Two runs on
run 15's ECO database during this sign-off run narrow down the cause:

========================================= ======= ============= ==========================
run (``--out``, 4 jobs, ``nice -n 10``)   rtl     optimised     result
                                          seconds read
========================================= ======= ============= ==========================
``--only gatesim,rtl`` (19:50)            4,232   after 38 min  rtl fails: 2,578 registers
                                                                differing, 40 and 36 without
                                                                a partner; gatesim 24 of 24
``--only rtl`` (21:12)                    2,159   none          rtl passes 7 of 7
``--only mutants,rtl`` (21:57)            2,526   none          rtl passes 7 of 7; mutants
                                                                2 of 2
========================================= ======= ============= ==========================

All three ran beside run 16's sign-off runs (the base's, then the ECO's),
so the load was alike. The gate-level simulation check as the only
companion brings the rtl check's switch and its failure; alone, or with
the mutant check beside it, the rtl check passes on the same database.
The rtl rows in ``signoff/pending`` now name these runs.

The ECO revision at 900 MHz followed in the same ``make signoff``
(``build/signoff/eco`` of the clone, 7,308 s to its last check):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 585 s
   PASS  equiv        6 of 6 items passed, 3769 s
           note: nothing fails under the pending row brotli_verifier_eco:equiv:* in signoff 1.6d: remove the row if its fault is mended
   OPEN  rtl          4 of 6 items passed, 4109 s
   PASS  slack        42 of 42 items passed, 4688 s
   PASS  ir           2 of 2 items passed, 6589 s
   PASS  routing      6 of 6 items passed, 7308 s
   SIGNOFF OPEN brotli_verifier_eco (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

Slack by corner in ``func`` at 1.111 ns: setup +2.9 / +205.9 / +276.2 ps
and hold +16.9 / +16.2 / +11.0 ps at SS / TT / FF; the worst setup path
starts at ``g_lane[3].u_lane.u_aux_table.u_macro/rd_out[14]``, a macro
whose timing view is typical only. Static IR drop 0.79% on VDD and 0.77%
on VSS. The frozen check found 0 changes in ports, logic, clock tree,
pins, pin order, outline and V7 to M9 against the copied base. The figures
it wrote equal run 15's, so ``runs/signoff.csv`` did not change. The own
checks passed on the ECO database as on the base (four-state reset, scan
shift through all 8 chains, SLVT share 1.03%, insertion 348.3 / 271.7 /
232.6 ps and skew 48.2 / 37.3 / 37.1 ps at SS / TT / FF), and
``scripts/count_touched.py`` counted 888 touched instances, all Vt swaps,
0.43% of 207,074. ``make signoff`` ended with status 0 at 23:54, since an
open verdict exits 0; the whole run took about 5.3 hours of builds and
4.2 hours of sign-off runs and own checks.

The equiv check passed inside this whole run too, and its ABC call again
came before the rtl check's (22:45 and 22:47; the rtl check read the RTL
as written at 21:44 and optimised at 22:40). The ECO's equiv row was removed as well,
so the rtl rows are the only ones left in ``signoff/pending``.

5 The rtl check alone on run 16's databases
===========================================

After the sign-off runs the clone was brought forward to commit d52bc63,
and ``make rtl-alone`` ran there (every stage and view kept by its content
hash, so commit d52bc63's build inputs equal commit 4e0ae8f's). It runs
``signoff run --only rtl`` on each revision in its own folder, one after
the other on 8 jobs, and reads the check's status from each report with
``scripts/check_status.py``:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2160 s
   check_status: rtl pass, 7 of 7 items passed, 2160 s (build/signoff/rtl_alone/report.json)
   PASS  rtl          7 of 7 items passed, 2121 s
   check_status: rtl pass, 7 of 7 items passed, 2121 s (build/signoff/rtl_alone_eco/report.json)

On both revisions it read the RTL as written only, proved 34,638 of
34,694 registers' next states, 108 of 108 outputs, the clocks and resets
of 34,466 registers and 1,412 of 1,412 macro inputs, and found no
difference in 64 random runs of 20,000 cycles on the 56 compare points
that it left to simulation. The whole make took 4,328 s and ended with
status 0. On the same netlists the whole sign-off runs failed the check
(section 4), so its rows stay.

6 Open after run 16
===================

- The rtl check, on both revisions: the only open check of both sign-off
  runs, a tool row. ``make rtl-alone`` (commit c0f74ca) runs it alone on
  each revision, each in its own folder, and reads its status from the
  report; that is the stand-in, with the gate-level simulation, and it
  passed on both revisions (section 5).
- Release 1.0 is therefore not signed off: ``signoff run --release``
  needs nothing open, and was not run.
- Not run: the rtl check beside each of the other checks one at a time
  (only gatesim and mutants were tried), and a whole sign-off run with
  fewer jobs.
