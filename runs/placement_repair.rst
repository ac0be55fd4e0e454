=====================================
Placement with setup repair
=====================================

1 What was run
==============

Runs 3 and 4 take the four-lane RTL through the project's own stages to a
legalized placement (``make place``, 8 threads). Three flow changes came
first, and run 4 adds one RTL change.

- The floorplan stage removes the buffers that ABC inserts for its own load
  model (20,249 of them) before the core is sized, so the outline follows
  the logic alone.
- After ``repair_design``, setup repair (``repair_timing -setup``) may size
  cells, swap them to SLVT, buffer, clone and swap pins. Detailed placement
  then legalizes the result.
- The timing report is taken in a session of its own from the saved
  database, because slacks read in the repairing session were stale.
- Run 4: each lane keeps one reset register for each of its units, and the
  top keeps its own. Synthesis had merged every copy into one flop that
  drove the reset of about 10,000 registers across the die. Before setup
  repair, run 4 starts 221 ps better than run 3, with 4,511 failing endpoints
  against 6,885.

Run 3 is the RTL of commit 4ccf036, run 4 the RTL of this revision.

2 Results
=========

The table below compares the runs. Slack is at SS with 5% derates, 30 ps
setup uncertainty, scan flops and clock gates in, ideal clocks and placement
parasitics.

================================== ============ ============ ============
item                               run 2        run 3        run 4
================================== ============ ============ ============
cells after synthesis              205,926      202,120      202,244
ABC buffers removed                \-           20,249       20,130
cells after placement              205,594      193,142      194,056
core, um                           346.0 x      337.4 x      337.8 x
                                   216.5        211.1        211.1
WNS after ``repair_design``, ps    -532.9       -789.2       -567.9
WNS, ps                            -532.9       -74.0        -46.7
TNS, ns                            -406.7       -45.2        -25.3
SLVT share of cells                0%           \-           2.14%
================================== ============ ============ ============

Run 4 meets the placement target of the trial netlist (-57 ps, 5% of the
period). Its setup repair made these changes (``3_3_resize`` log):

::

   [INFO RSZ-0045] Inserted 1345 buffers, 113 to split loads.
   [INFO RSZ-0051] Resized 5402 instances: 760 up, 0 up match, 0 down, 4642 VT
       final |      24 |    5402 |     1345 |     48 |   286 |    +0.3% |  -38.731 | ...

The repairing session ended at -38.7 ps. Legalization and a fresh timing
session give -46.7 ps. Setup repair took about 12 minutes of the 14 minutes
of the stage.

The worst paths of run 4 (``3_3_resize_timing.rpt``) are inside the lanes:

::

   g_lane[0].u_lane.u_cmd_table.u_macro/rd_out[1]  ->  u_symbol_decoder.entry_need[6]      -46.7
   g_lane[1].u_lane.u_table_builder.code_load_counts[64]  ->  code_load_slot[0]             -45.9
   g_lane[1].u_lane.u_symbol_decoder.postfix[0]  ->  resolve_distance[27]                   -45.9
   g_lane[3].u_lane.u_symbol_decoder.resolve_reach[0]  ->  resolve_bad                      -44.5

3 A fault found on the way
==========================

Run 3's timing report showed ``buf_req_data[29]`` failing from
``u_register_port.csr_ack`` through ``scan_out_buffer_7``. Once the ABC
buffers were removed, every constant output (``scan_out[7:0]`` and
``buf_req_data[33:29]``) hung directly on one tie net. The chain stitcher
replaced the tie cell of that net by the buffer of chain 7, so the csr chain's
last flop drove five bits of the request address and the other chains'
``scan_out`` pins. The stitcher now takes each ``scan_out`` port off the tie
net onto a net of its own and removes the tie cell only when nothing else
reads it. In run 4 every ``scan_out`` port is driven by its own chain.

4 Checks
========

On run 4's database the floorplan check, the flow's constraint, macro and
supply checks, the scan check (7 core_clk chains of 4,557 to 4,561 flops, one
csr_clk chain of 388) and the Vt check (2.14% SLVT) pass, and
``signoff run --early`` passes lock, placement taps, exceptions, constrained
endpoints and SDC.

5 Not run
=========

Clock tree, routing and the full sign-off were not run in these runs. Hold
is not judged before the clock tree.
