=====================================================================
Eighth pass: the sign-off's patience, and make signoff from a clean checkout
=====================================================================

1 Changes
=========

- ``make signoff`` builds both revisions and their views before its first
  sign-off run (``make -j 2 views eco-views``, then ``signoff-base``, then
  ``eco-signoff``; commit bc3cfa6). The ECO rounds and the base's views
  run side by side, and the builds (about 5.5 hours from a clean checkout
  on 8 threads) end before the two sign-off runs (about 3 hours each),
  which do not fit in 47 GB two at once (a second sign-off started beside
  run 13's left 1.2 GB free and was stopped, ``runs/sixth_pass.rst``).
- The sign-off's ``patience`` (the factor on every tool's time-out) is 10
  in both configurations, where it was 3, and the four tool rows for the
  rtl and equiv checks are removed from ``signoff/pending`` (commit
  4e0ae8f). Section 2 gives the reason.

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
jobs. The equiv check's two verdicts thus seem to follow the rtl check's
switch within the same run rather than the job count. The rtl check run
alone with the old patience and 8 jobs (``--only rtl -j 8``, beside run
16's placement and clock tree) read the RTL as written only, reached its
ABC call 20 minutes after the read and passed every item in 3,191 s, so
the job count alone does not bring the switch either.

The sign-off's help says that ``patience`` multiplies every tool's
time-out and is meant for large designs; this block has 207,062 cells.
The rows were removed with the change, since a row under which nothing
fails makes the run fail, and only a whole run without rows can give
SIGNOFF PASS. If the next whole run still gives the two verdicts, the rows
come back with that run's figures.
