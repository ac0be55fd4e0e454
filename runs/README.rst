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
=== ============================ ============ ========== ========== ======== ========= ===== =========

Overflow is the global placer's last routing overflow estimate (GPL-0041;
in run 4, 33 tiles or 0.01%). Hold is not judged before the clock tree.

.. _trial_placement.rst: trial_placement.rst
.. _placement_repair.rst: placement_repair.rst
