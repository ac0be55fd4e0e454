=====================
Run record
=====================

Each row below is one run of the flow that decided something. Slack is at the
SS corner with 5% derates and 30 ps setup uncertainty, ideal clocks and
placement parasitics, so it is an estimate until the clock tree and routing
exist. Area is the core area. Stages not reached are marked with a dash.

=== ============================ ============ ========== ========== ======== ========= ===== =========
run record                       stage        WNS (ps)   TNS (ns)   hold     overflow  DRC   core um2
=== ============================ ============ ========== ========== ======== ========= ===== =========
1   `trial_placement.rst`_       placement    -595.4     -840.9     \-       0.53      \-    75,023
2   `trial_placement.rst`_       placement    -532.9     -406.7     \-       0.53      \-    74,930
3   `placement_repair.rst`_      placement    -74.0      -45.2      \-       0.10      \-    71,237
4   `placement_repair.rst`_      placement    -46.7      -25.3      \-       0.87      \-    71,328
5   `placement_repair.rst`_      placement    -17.8      -0.7       \-       1.42      \-    69,066
6   `first_clock_tree.rst`_      global route -54.5      -2.6       -94.1    not met   \-    71,237
7   `first_full_pass.rst`_       GDS          -89.1      -15.4      -73.4    0         7     69,066
8   `second_full_pass.rst`_      global route -76.0      -23.2      -4.8     0         \-    69,066
9   `second_full_pass.rst`_      GDS          -76.6      -16.0      -21.8    0         0     69,066
=== ============================ ============ ========== ========== ======== ========= ===== =========

Overflow is the global placer's last routing overflow estimate (GPL-0041;
in run 4, 33 tiles or 0.01%, in run 5, 23 tiles), and for runs 6 and 7 the
global router's. Hold is not judged before the clock tree. Run 6's slacks
are after the clock tree with placement parasitics, on run 3's database.
Run 7's are after detailed routing with extracted parasitics, setup at SS
and hold at FF, and equal the sign-off's. Its DRC column counts the
detailed router's markers; the sign-off's DRC deck passed. Run 8 was
stopped after global route, with global-route parasitics. Run 9's are the
flow's own after detailed routing, extracted, without the repair stage
(stopped); its SPEF lacked about 350 input-buffer nets.

``signoff.csv`` holds the main figures of run 7's sign-off, written by the
signoff command with ``make signoff SIGNOFF_FLAGS=--record``. The next full
run's record check compares its figures with it.

.. _trial_placement.rst: trial_placement.rst
.. _placement_repair.rst: placement_repair.rst
.. _first_clock_tree.rst: first_clock_tree.rst
.. _first_full_pass.rst: first_full_pass.rst
.. _second_full_pass.rst: second_full_pass.rst

Function checks
===============

The table below gives the sign-off's mutant check on the RTL of commit
cfb35ad with the bench and cases of the commit that adds the long-code and
reach-edge streams (``signoff run --only mutants``, 15 minutes on 4 cores).

================= ========== ========== ========
draw              caught     bar        result
================= ========== ========== ========
all modules       28 of 30   26         pass
control logic     16 of 20   14         pass
================= ========== ========== ========

The survivors are listed below with the reason each was left.

======== =================================================== ==================================================
mutant   change                                              why it survived
======== =================================================== ==================================================
0        bit 9 of ``next_left`` stuck at 0 at the table      changes no output: 512 codes at 9 bits or less
         builder's length-9 step                             make 9 the first and only length, whose count
                                                             comes from ``first_left``; the proof timed out
3        constant bit in the ``end_pending`` compare of      extra end events fill the decoder's event queue,
         ``symbol_decoder``                                  but nothing reads them and the final state is
                                                             unchanged (an RTL assertion catches it, which the
                                                             mutant runs leave out)
93       ``!lengths_stage`` stuck at 1 in ``shift_go``       the stage lasts one cycle after a command shift,
                                                             and no shift follows a shift directly
97       end-record state term in ``log_comparator``         the comparator leaves for the verdict on
                                                             ``log_valid`` alone
102      ``fault_taken`` stuck at 1 in ``log_comparator``    only extra line reads after a mismatch follow,
                                                             which the interface does not limit
105      ``decode_phase`` stuck at 0 in ``command_write``    command-table writes happen only during a fill,
                                                             which ends before the decode phase
======== =================================================== ==================================================

The RTL change of commit 560f0ce (``second_full_pass.rst``, section 5) left
the same survivors in CI's mutant check on that commit. The reasons come from
reading the logic and simulating each mutant against every run, not from a
proof. The same streams catch a hand-made variant of
mutant 0 at the length-10 step, and mutant 32 (``resolve_value[7]`` stuck at
1 in the compare with the dictionary's reach base).
