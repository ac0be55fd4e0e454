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
=== ============================ ============ ========== ========== ======== ========= ===== =========

Overflow is the global placer's routing overflow estimate (GPL-0041). Hold
is not judged before the clock tree.

.. _trial_placement.rst: trial_placement.rst
