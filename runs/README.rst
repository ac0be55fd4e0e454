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
10  `third_pass.rst`_            route        -29.1      -0.8       +1.2     0         0     69,066
11  `fourth_pass.rst`_           GDS          +5.9       0.0        +10.6    0         0     69,066
12  `fifth_pass.rst`_            GDS (ECO)    -3.7       -0.007     +3.2     0         0     69,066
13  `sixth_pass.rst`_            GDS          +6.7       0.0        +11.0    0         0     69,066
14  `sixth_pass.rst`_            GDS (ECO)    -5.1       -0.017     +11.0    0         \-    69,066
15  `seventh_pass.rst`_          GDS (ECO)    +2.9       0.0        +11.0    0         \-    69,066
16  `eighth_pass.rst`_           GDS (ECO)    +2.9       0.0        +11.0    0         0     69,066
17  `ninth_pass.rst`_            final        +5.4       0.0        +5.4     0         0     69,066
18  `tenth_pass.rst`_            GDS          +6.7       0.0        +8.0     0         0     69,066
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
(stopped); its SPEF lacked about 350 input-buffer nets. Run 10's are after
detailed routing with the repair stage's extraction, before its repair,
from a new synthesis of the RTL with spilled trees. Run 11's are the final
stage's extraction after its Vt swaps, setup at SS and hold at FF; its
sign-off met setup and hold at every corner and mode. Its DRC column counts
the detailed router's markers, and the sign-off's deck failed on a GDS
streamed from the extraction's reordered wires (``fourth_pass.rst``).
Run 12 is the ECO revision at 1.111 ns on run 11's final database: one
routed round and 65 final Vt swaps, its slacks by the flow's extraction of
the final database, setup at SS and hold at FF. Run 13 is run 11's build with the
repair round, its route and the final stage run again; its slacks are the
sign-off's, setup at SS and hold at FF. Run 14 is ``make eco`` on run 13:
824 Vt swaps and no route; its setup slack is the sign-off's (the flow had
read +1.9 ps, with the nets at swapped cells estimated), hold at FF by the
flow's extraction. Run 15 is the same ECO with the SPEF read back after
each pass of Vt swaps: 888 swaps and no route, its slacks by the flow's
extraction of the base, setup at SS and hold at FF. Run 16 is ``make
signoff`` from a clean checkout: both revisions rebuilt, equal to runs 13
and 15 byte for byte but for dates; its slacks are the ECO's, as run
15's, and its DRC column the base route's markers. Both of its sign-off
runs gave SIGNOFF OPEN with rtl, a tool row, as the only open check, and
its own checks passed on both revisions. Run 17 is ``make signoff`` on the
repaired RTL from a clean clone, stopped after the final stage; its slacks
are the final stage's extraction after its Vt swaps, setup at SS and hold
at FF, with 12 pins over their slew limit. Run 18 is run 17 from the
repair round on, with the repair round's slew target 15% under the limit;
its slacks are the base sign-off's, setup at SS and hold at FF, and its DRC
column the repair route's markers.

``signoff.csv`` holds the main figures of run 13's sign-off, written by the
signoff command with ``make signoff-base SIGNOFF_FLAGS=--record``, and those
of run 15's (rows ``brotli_verifier_eco``), written with ``make eco-signoff
SIGNOFF_FLAGS=--record``. Run 16's two sign-off runs wrote the same figures
again with ``make signoff SIGNOFF_FLAGS=--record``; the file did not change.
Run 18's two sign-off runs, on the repaired RTL, rewrote it with their own
figures (``tenth_pass.rst``, sections 4 and 5). The next full run's record
check compares its figures with it.

.. _trial_placement.rst: trial_placement.rst
.. _placement_repair.rst: placement_repair.rst
.. _first_clock_tree.rst: first_clock_tree.rst
.. _first_full_pass.rst: first_full_pass.rst
.. _second_full_pass.rst: second_full_pass.rst
.. _third_pass.rst: third_pass.rst
.. _fourth_pass.rst: fourth_pass.rst
.. _fifth_pass.rst: fifth_pass.rst
.. _sixth_pass.rst: sixth_pass.rst
.. _seventh_pass.rst: seventh_pass.rst
.. _eighth_pass.rst: eighth_pass.rst
.. _ninth_pass.rst: ninth_pass.rst
.. _tenth_pass.rst: tenth_pass.rst

Function checks
===============

The testbench has twelve runs, the most that the sign-off's bench check
accepts. Four runs cover spilled trees. To make room, the smoke case's single
pass was dropped, since ``stress`` runs the same case twice under random
back-pressure, and the former ``stalls`` and ``csr_reset`` runs became the
second parts of ``stress`` (long ready holds on the fault case) and
``registers`` (register-port resets in mid-traffic). The table below gives
the spilled-tree runs on the RTL of commit 92cafcd, under
``signoff run --only lock,design,bench`` (16 of 16 bench items pass, the
slowest run takes 2.0 s).

============= ========================================================== ===========================
run           stimulus and checks                                        result
============= ========================================================== ===========================
spill         the four meta-blocks of the spill case, in each lane       pass, 10,000 to 19,300
              alone and then in all lanes at once, with the verdict      cycles a meta-block
              watchdog and the re-read checks below
spill_slots   the 16 KiB spilled meta-block in lane 3 alone, every       pass, 142,241 cycles
              response at 200 cycles; some re-read must be requested     against a bound of
              while the lane's eight other slots are in flight           1,018,240; 8 others
                                                                         in flight at a re-read
spill_reload  two meta-blocks of one stream that spill literal tree 5    pass, one reload and two
              with other code lengths, back to back in each lane         re-reads each
spill_rate    the 16 KiB spilled meta-block in lane 0 alone, responses   0.0918 symbols per cycle
              at 8 to 64 cycles, measured as the workload run            (workload: 0.3954)
============= ========================================================== ===========================

The re-read checks apply wherever one lane alone is enabled. A stream line
requested at or below the highest one so far, and not following the request
before it, counts as a re-read. A meta-block with r reloads (the reference
model's count, written beside its descriptor) must have between one and 2r
re-reads, or none when r is 0, and at most 24r stream requests beyond its
forward read. Its verdict must come within 50,000 cycles plus 8 per symbol,
64 per long code of a spilled tree and 6,000 per reload. Every request must
use one of the nine slots. On the RTL before the spilled-tree change, the
spill runs fail with the not-verifiable verdict (outcome 2, reason 5) and no
re-read.

The table below gives the sign-off's mutant check on the same RTL and bench
(``signoff run --only lock,design,bench,mutants -j 2``, 27 minutes).

================= ========== ========== ========
draw              caught     bar        result
================= ========== ========== ========
all modules       28 of 30   26         pass
control logic     16 of 20   14         pass
================= ========== ========== ========

Mutant 33 (the arm of ``STATE_SPILL_SCAN`` never taken in the logic of
``pick_step``) survived the first draw on the spilled-tree RTL. The pick step
then carries over from the lane's start state, or from a search cut off by a
reset or by the end of a meta-block, and a long code deep in its code-length
row decodes to another symbol. The ``spill`` run now starts with each lane
alone, so the first spilled long code of every lane is entry 4 of its row,
and it catches the mutant from the all-ones start that the mutant check
uses. From a start of zeros the mutant is not seen, and no run places a core
reset in the four cycles of a search.

The six survivors are listed below. Four are proved equivalent by the
project's own proofs (``make proofs``). The proofs of mutants 0, 91 and 104
assert that the state in which the mutated term would differ from the
original is never reached, so the mutant changes no register and no output.
Those of mutants 91 and 104 run abc pdr with sby's anytime schedule
turned off: with it, the time slices made the course of a proof depend on
the machine's load, and the proof of mutant 104 ran out of 5,400 s in one
CI run on an AIG that it had proved in 148 s in another. Without it, pdr is
deterministic for a given AIG (times below from one run by hand). The proof of mutant 0 needs
invariants on the code space. abc pdr on the builder alone gave no result
within 25 minutes, and a 1-induction over the sum of the whole histogram
none within 30 minutes. Its check module therefore states one invariant for
each pair of lengths that the target needs, each is proved by 1-induction in
a task of its own (smtbmc with Yices), and the last task assumes them and
proves the target. The term of mutant 95 differs at the end of every
meta-block, so its proof runs two copies of the decoder, with and without
the end record's ready, and shows that they differ only in what the
comparator no longer reads. The window in which the comparator reads none of
it is proved on the lane and assumed by the two-copy proof. Inputs are free
and every register starts at zero. The sign-off's check does not read these
proofs, so it still counts six survivors. Its rerun on the same RTL and
bench gives 28 of 30 and 16 of 20 (1,648 s with two jobs). Mutants 3 and 102
stay. They change only the verdict's timing and the stream requests after a
fault, which the interface leaves free, and the unmutated design shows the
same freedom, so no bound that it meets can catch them.

======== =================================================== ==================================================
mutant   change                                              outcome
======== =================================================== ==================================================
0        bit 9 of ``next_left`` stuck at 0 after the         proved, ``proof-builder_next_left``, 22 s for its
         table builder's length-9 step                       nine tasks: any length of up to 8 bits and length
                                                             9 fit the code space together with the space
                                                             left, and the scan moves on only to a length
                                                             above the lowest one present. So a length of 9
                                                             bits or fewer that the scan moves on to never
                                                             holds 512 codes, and bit 9 of its count is 0.
3        constant bit in the ``end_pending`` compare of      stays, unspecified behaviour. The compare names a
         ``symbol_decoder``                                  state code that is never used, so ``end_pending``
                                                             never sets and the decoder queues an end event in
                                                             every cycle of its end state until the comparator
                                                             takes one. The comparator reads only the first,
                                                             and its end steps do not wait for the others. Only
                                                             if the 4-bit event count wrapped to 0 while the
                                                             comparator still looked for the end would the
                                                             verdict come one cycle later. The interface gives
                                                             no verdict latency, so no bound that the design
                                                             meets can catch one cycle. An RTL assertion (no
                                                             push into a full queue) catches it, but the
                                                             mutant runs leave assertions out.
91       ``!lengths_stage`` stuck at 1 in ``shift_go``       proved, ``proof-decoder_lengths_stage``, 9 s:
                                                             ``shift_command`` and ``lengths_stage`` are never
                                                             high together
95       end-record state term of ``decoded_end_ready`` in   proved, ``proof-lane_end_taken`` (15 s) and
         ``log_comparator``                                  ``proof-comparator_end_ready`` (156 s). The
                                                             comparator leaves for the verdict on ``log_valid``
                                                             alone, and the mutant's decoder then waits in its
                                                             end state with the end event queued. The first
                                                             proof shows that from the end event to the
                                                             decoder's next cancel the comparator asserts no
                                                             event ready and the lane starts no decode. The
                                                             second runs two copies of the decoder, one
                                                             without the ready, and proves under that window
                                                             that every register and output but the state,
                                                             the event queue and the event valids agrees. The
                                                             comparator reads a valid only in states that
                                                             assert a ready, so it never sees the difference.
102      ``fault_taken`` stuck at 1 in the ``mismatch``      stays, unspecified behaviour. A mismatch found
         logic of ``log_comparator``                         between commands leaves ``mismatch`` low, so the
                                                             decoder goes on until two literals wait in its
                                                             queue or its next insert-and-copy code waits for
                                                             the lengths event that the comparator no longer
                                                             takes. The verdict and the registers are
                                                             unchanged. Only stream requests for those few
                                                             symbols can follow. The unmutated decoder runs as
                                                             far ahead of the comparison whenever the log
                                                             arrives late, so a bound on the requests after a
                                                             fault that the design meets also admits the
                                                             mutant.
104      ``decode_phase`` stuck at 0 in ``command_write``    proved, ``proof-lane_command_write``, 51 s: the
                                                             builder never writes a table in the decode phase
                                                             (clock gates modelled, other units cut out)
======== =================================================== ==================================================

Coverage (``signoff run --only coverage``) reaches 98.6% of the RTL's lines
(2,556 of 2,591) and 96.3% of its branches (1,172 of 1,217), against 90%
for both. Two of the unreached branches concern spilled trees: a long-code
prefix of a spilled tree met while the decoder cannot yet start the search
(``!spill_go`` in ``symbol_decoder``), and the table builder's done state
in a cycle without a reload start, because the builder's clock gate opens
there only for a reload or a change of meta-block.

Mutant check on the repaired RTL
================================

The RTL of commit d51572b (lane choice from the enable word, verdicts
counted as they leave, window_full, long codes in two added cycles) changed
the mutant draw. The table below gives the check on that RTL with the
bench of the commit that adds the ``simple_order`` case and the per-lane
positions (``signoff run --only design,bench,coverage,mutants -j 4``, 874 s
for the mutants beside a layout run).

================= ========== ========== ========
draw              caught     bar        result
================= ========== ========== ========
all modules       28 of 30   26         pass
control logic     16 of 20   14         pass
================= ========== ========== ========

Before the two bench changes the same draw gave 27 of 30 and 15 of 20, with
mutants 11 and 91 among the survivors. Coverage is 98.6% of lines (2,622
of 2,659) and 96.3% of branches (1,210 of 1,257). The table below gives
the six survivors and the two mutants that the new bench catches. Five
survivors are proved equivalent by ``make proofs``. Mutants 0, 92, 96 and
108 are the earlier draw's 0, 91, 95 and 104 on the same terms, and their
proofs are those of the table above.

======== =================================================== ==================================================
mutant   change                                              outcome
======== =================================================== ==================================================
0        bit 9 of ``next_left`` stuck at 0 after the         proved, ``proof-builder_next_left``, as the
         table builder's length-9 step                       earlier mutant 0
11       bit 0 of lane 1's ``held_position`` stuck at 1 on   caught by ``review``. The positions case runs its
         the event load (``event_bridge``)                   five mismatch descriptors in each lane alone and
                                                             reads MISMATCH_POSITION back. Positions 22, 19,
                                                             234, 0 and 0xFFFFFFFF set every bit of every
                                                             lane to 0 and to 1.
28       bit 0 of the length-6 term of ``emit_count``        proved, ``proof-builder_emit_count`` (105 to
         stuck at 1 (``table_builder``)                      144 s in three runs). Two copies of the builder,
                                                             one with the term set, agree in every named
                                                             register and output but ``emit_left``, which
                                                             agrees whenever ``fill_length`` is neither 0 nor
                                                             6. The fill reloads ``emit_left`` at each new
                                                             length and reads it only for codes of more than
                                                             8 bits.
91       ``STATE_CODE_KIND`` match stuck at 0 in the logic   caught by ``review`` from the all-ones start.
         of ``simple_pass`` (``table_builder``)              Each lane first decodes ``simple_order``, whose
                                                             first code is a simple literal code of four
                                                             2-bit symbols in reverse order, which only all
                                                             four sort passes put right. From a start of
                                                             zeros the mutant is not seen.
92       ``!lengths_stage`` stuck at 1 in ``shift_go``       proved, ``proof-decoder_lengths_stage``, as the
                                                             earlier mutant 91
96       end-record state term of ``decoded_end_ready`` in   proved, ``proof-lane_end_taken`` and
         ``log_comparator``                                  ``proof-comparator_end_ready``, as the earlier
                                                             mutant 95
105      ``fault_taken`` stuck at 1 in the ``mismatch``      stays, unspecified behaviour, as the earlier
         logic of ``log_comparator``                         mutant 102
108      ``decode_phase`` stuck at 0 in ``command_write``    proved, ``proof-lane_command_write``, as the
                                                             earlier mutant 104
======== =================================================== ==================================================

The sign-off's check does not read the proofs, so it counts six survivors.
``simple_pass`` is also left non-zero by a core reset or a verdict that
stops the builder inside the four cycles of its sort. No run aims at that
window, so mutant 91 is caught only from the power-up state.

Two faults of the table builder
===============================

Two one-line faults of ``table_builder`` passed every run of the bench at
commit 3459dd8. The bench now has a test for each, and the table below
gives the run that fails on each fault. Each was built as the sign-off's
bench is built (Verilator with ``+verilator+seed+1``) with the fault in a
copy of the RTL, and run with ``+test=faults +seed=4``. The RTL is
unchanged.

=================================================== ====================================================
fault                                               test and result
=================================================== ====================================================
the top MSKIPLEN byte read one bit higher, with     the fault case's 300-byte metadata block, whose two
``{skip_bytes, 3'b001}`` in ``STATE_META_LENGTH``   MSKIPLEN bytes end in 0x01, must pass, and two blocks
                                                    of two and three bytes whose top byte is 0 must be
                                                    malformed (reason 4). The run fails with 5 errors,
                                                    a malformed verdict in each pass of the first.
``mixed_ready`` not cleared in ``STATE_FILL_SETUP`` ``check_fill_stop`` in the faults run (fill_stop
                                                    case). A start record of the wrong type stops its
                                                    meta-block at a released verdict, in 16 steps of 8
                                                    cycles over the last 128 before the verdict time of
                                                    the same header. Two stops fall between the walk of
                                                    the last tree's mixed prefix and its first code.
                                                    The next meta-block, whose first long code opens a
                                                    mixed prefix in another list row, then fails with a
                                                    literal mismatch (2 errors).
=================================================== ====================================================

Without a fault, every bench item passes (``signoff run --only
design,bench``). The faults run's simulated time grows from 316 to 394 us,
and the twelve runs take 47 s together on this machine (40 s before), over
the 40 s that the sign-off's bench check advises, which slows its gate-level
and mutant checks.

CI at commit 92eccaf (``.ci/run`` on a clean clone with an empty HOME, 70
minutes) passed with this bench. Its mutant check caught 27 of 30 over all
modules (bar 26) and 15 of 20 in control logic (bar 14), and coverage was
98.9% of lines (2,629 of 2,659) and 96.4% of branches (1,212 of 1,257).
That run drew other mutants than the section above, on the same RTL. Its
survivors are 0, 28, 92, 96, 105 and 108 as above, and two new ones that
have neither a test nor a proof yet: mutant 8 (address bit 1 of lane 2's
second-level table inverted at the macro's pin, at every access) and
mutant 94 (``reset || cancel`` stuck at 0 in the logic of
``move_to_front`` in ``table_builder``). Mutant 16 (a clock gate's test
enable stuck at 0) was set aside by the check.
