=================================
Project checks on faulty inputs
=================================

1 What was run
==============

Each of the project's five checks was run on an input that carries one
known fault, and each stopped with a non-zero status. The four faulty
databases are derived from the run-7 build of commit 18b69be by
``tests/cases/make_bad_inputs.py``. The RTL fault is
``tests/cases/xstate_fault.patch``, applied to an exported copy of the tree.
The check scripts, constraints, RTL and testbenches have not changed since
commit 18b69be.

The table below gives the fault in each input.

==================== ======================= ===================================================== =======================
check                taken from              fault                                                 faulty input
==================== ======================= ===================================================== =======================
``check_scan.py``    ``3_3_resize.odb``      SI of flop 2258 of chain 3 moved to the QN net of     ``scan_broken.odb``
                                             flop 2255, so that net feeds two scan inputs
``check_vt.py``      ``3_3_resize.odb``      62,341 LVT cells swapped to their SLVT twins          ``vt_slvt.odb``
``check_clock_tree`` ``4_1_cts.odb``         24 ``BUFx2_ASAP7_75t_L`` in series before the CLK     ``clock_late.odb``
                                             pin of one clock gate of lane 0
``check_floorplan``  ``3_2_scan_chains.odb`` lane 0 ``u_aux_table`` turned from MY to R90          ``floorplan_macro.odb``
``check_xstate.sh``  RTL                     ``verdict_valid`` left out of the dispatcher reset    ``xstate_fault.patch``
==================== ======================= ===================================================== =======================

The flops of the scan fault are ``literal_map[477]`` and ``literal_map[285]``
of lane 1's context maps. The clock gate is
``g_lane[0].u_lane.u_bit_unpacker.g_line[0].u_line_gate.u_icg``, and the
delay buffers are placed on its location, so they add almost no wire.

2 Results
=========

The commands below were run from the project root. The faulty databases are
in ``build/own_check_faults``, and ``CHECK_DIR`` pointed at a scratch folder
outside the build so that the checks' working files stayed apart from the
flow's. A check script returns 1 on a failure, which make reports as 2. The
table gives the command, the exit status and the first FAIL lines of each
check.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 48

   * - check
     - command
     - status
     - FAIL lines
   * - scan
     - ``make check-scan CHECK_ODB=build/own_check_faults/scan_broken.odb``
     - 1 (make 2)
     - ``FAIL chain 3 ends at fork, not at scan_out[3]``

       ``FAIL chain 3 shifts through 4513 flops, traced 2255``
   * - SLVT share
     - ``make check-vt CHECK_ODB=build/own_check_faults/vt_slvt.odb``
     - 1 (make 2)
     - ``check_vt: FAIL SLVT share 35.00 % is over 32 %``
   * - clock tree
     - ``make check-clock-tree CHECK_ODB=build/own_check_faults/clock_late.odb CHECK_CORNERS=slow``
     - 1 (make 2)
     - ``FAIL core_clk insertion delay 1316.0 ps at slow is over 350 ps (at g_lane[0].u_lane.u_bit_unpacker.g_line[0].data[74]$_DFF_P_/CLK)``

       ``FAIL core_clk skew 770.1 ps at slow is over 80 ps``
   * - floorplan
     - ``openroad -python -no_splash -exit scripts/check_floorplan.py --odb build/own_check_faults/floorplan_macro.odb --config flow/config.mk``
     - 1
     - ``FAIL g_lane\[0\].u_lane.u_aux_table.u_macro has orientation R90``

       ``FAIL g_lane\[0\].u_lane.u_aux_table.u_macro lies outside the core``
   * - four-state reset
     - ``patch -p1 < tests/cases/xstate_fault.patch`` in the copy, then ``scripts/check_xstate.sh``
     - 1
     - ``reset_xcheck: verdict_valid is 0000000x at 294.400 ns``

       ``check_xstate: FAIL the simulation stopped with status 1``

The scan check also reports 2260 flops in no chain and core chains 100.2 %
apart. The traced chain stops at flop 2255, while the shift simulation
passes the pattern through 4513 flops, because the two flops between the
fork and flop 2258 are left out. The floorplan check also flags a row inside
the halo of the turned macro and ``u_lit_table`` no longer standing on it.
The clock check gives the same two failures at the typical corner (1135.3 ps,
651.0 ps) and at the fast corner (1051.1 ps, 594.9 ps).

The table below gives the same checks on the unchanged inputs.

================== ======================= ====== =============================================
check              input                   status result
================== ======================= ====== =============================================
scan               ``3_3_resize.odb``      0      8 chains, 4513 to 4515 core flops, 0 unchained
SLVT share         ``3_3_resize.odb``      0      571 of 179,750 cells, 0.32 %
clock tree         ``4_1_cts.odb``         1      fails at every corner, see section 3
floorplan          ``3_2_scan_chains.odb`` 0      pass
four-state reset   RTL                     0      500 cycles, no unknown output
================== ======================= ====== =============================================

3 Clock tree check on the clock tree database
=============================================

The clock check fails on the unchanged ``4_1_cts.odb`` as well, so the
fault shows as a change of figures rather than as a new failure. The table
below gives the check's ``core_clk`` figures before and after the delay
buffers.

======== ================== ================== ============== ==============
corner   insertion, before  insertion, after   skew, before   skew, after
======== ================== ================== ============== ==============
slow     922.5 ps           1316.0 ps          376.6 ps       770.1 ps
typical  865.8 ps           1135.3 ps          381.5 ps       651.0 ps
fast     855.2 ps           1051.1 ps          399.0 ps       594.9 ps
======== ================== ================== ============== ==============

At the slow corner the late arrival of ``g_line[0].data[74]`` rises from
887.2 to 1316.0 ps, about 18 ps for each buffer, and that flop becomes the
latest sink of the tree.

The clock tree stage reported its registers at 330.3 to 368.5 ps for the
same database. The stage estimates every clock net at the values of the
wide clock wire that routing will give. The check reads a database without
wires with the platform's own wire values, so the trunk and branch
inverters carry most of the delay. On the path to ``data[74]``, for
example, ``clock_branch_lane0_4`` alone takes 190.9 ps early and 240.2 ps
late. Without derates the early and late arrival at one pin still differ
(725.9 and 887.2 ps at ``data[74]``). The two analyses see different
load capacitances (23.8 and 27.7 fF at the trunk root), and the
check's skew counted that spread. The check now takes insertion and skew
from the late arrivals only, and the skew figures above are from the
earlier form. The figures of this section are estimates of placement
parasitics and say nothing about the routed tree.

4 Regenerating the inputs
=========================

The faulty databases are rebuilt from a build folder that holds
``3_2_scan_chains.odb``, ``3_3_resize.odb`` and ``4_1_cts.odb``, in about
8 s and 1 GB:

::

   openroad -python -no_splash -exit tests/cases/make_bad_inputs.py \
       --build build/exp3 --out build/own_check_faults

The RTL fault is applied to an exported copy, never to the checkout:

::

   mkdir -p /tmp/xstate_tree
   git archive HEAD | tar -x -C /tmp/xstate_tree
   patch -d /tmp/xstate_tree -p1 < tests/cases/xstate_fault.patch
   cd /tmp/xstate_tree && scripts/check_xstate.sh

5 What was not run
==================

The clock check was run later on run 7's final database with its SPEF,
and failed there too (475.7 ps insertion and 106.3 ps skew at SS, run
record *First full pass to GDS*), so no pass of that check has been seen
yet and its fault shows only as a change of figures. The constraints set no clock-path transition
limit, so the check ran in functional mode only and checked no slew.
``make check-own`` and ``make check-floorplan`` were not run as wholes.
The floorplan script was called directly, since the make target rebuilds
placement first. The faulty databases and logs are not kept in the
repository.

6 Status of a check in a signoff report
=======================================

``scripts/check_status.py`` reads the ``report.json`` that a ``signoff
run --only`` wrote and passes only if each named check's status is
``pass``; ``make rtl-alone`` uses it, since such a run ends in SIGNOFF
PARTIAL with exit 0 whatever its checks gave. It judges nothing itself.
It was run on these inputs:

================================================ ======== ====== ==========================================
report                                           check    status printed
================================================ ======== ====== ==========================================
``tests/cases/check_status_open.json``           rtl      1      ``rtl open, 1 of 3 items passed``, ``FAIL``
the same                                         equiv    0      ``equiv pass, 1 of 1 items passed``
the same                                         equiv,   1      ``FAIL gatesim: not in ...``
                                                 gatesim
``--only gatesim,rtl`` on run 15                 rtl      1      ``rtl open, 4 of 6 items passed``, ``FAIL``
``--only rtl`` on run 15                         rtl      0      ``rtl pass, 7 of 7 items passed``
a missing file; a truncated JSON file            rtl      1      ``FAIL ... cannot be read``
================================================ ======== ====== ==========================================

``tests/cases/check_status_open.json`` is written here: a report whose rtl
check is open and whose equiv check passes. The two run 15 reports are those of ``runs/eighth_pass.rst``, section 4,
and are not kept in the repository.
