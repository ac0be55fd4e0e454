=====================================
First clock tree and global route
=====================================

1 What was run
==============

Run 6 takes run 3's placed database (RTL of commit 4ccf036, before the
reworked lane units and before the ``scan_out`` fix) through the clock tree
stage and into global routing, to try the back-end scripts on the full
design before the current RTL reached them. Its figures are therefore a
trial of the scripts, not of the current netlist. The stages ran with 8
threads under ``/usr/bin/time -v``.

The clock tree follows the specification's section 9. A trunk of clock
inverters runs from the ``core_clk`` pin at the southwest corner to a tap in
the west strip and to one tap in each lane channel, found from the placed
macro columns. Clock gates with more than 320 registers or a spread of more
than 60 um are split into copies on the same enable. Registers without a
gate are grouped behind buffers in the gates' place, so that free and gated
branches have the same stages. The tree builder builds only below the
gates. The SRAM clock pins are taken off before the tree and hung on the
register tree of their gated clock afterwards. Delay buffers then balance
the registers' arrivals around one target.

2 Results
=========

The table below gives the clock tree stage's own figures at SS, with
placement parasitics and the trunk's wide-wire resistance. They are
estimates until routing and extraction.

==================== ===================== ==========
tap                  register arrival, ps  skew, ps
==================== ===================== ==========
west strip           338.7 to 372.4        33.7
lane 0               331.8 to 375.2        43.3
lane 1               333.6 to 386.3        52.7
lane 2               342.4 to 376.0        33.6
lane 3               346.3 to 377.2        30.9
``csr_clk``          145.6 to 159.2        13.6
==================== ===================== ==========

Over all ``core_clk`` registers the arrivals span 331.8 to 386.3 ps, which
meets the specification's skew of 80 ps and misses its insertion delay of
350 ps by up to 36 ps at the far registers. Four rounds of balancing added
495 delay buffers and removed 83:

::

   balance round 1: registers 204.2 to 388.1 ps, target centre 360.2 ps, step 15.0 ps
   balance round 4: registers 331.8 to 386.3 ps, target centre 360.2 ps, step 23.4 ps

After the tree the constraints were read again with the tree built, so the
port budgets count from the tree's mean arrival. Setup repair at SS and hold
repair at SS and FF followed:

::

   [INFO RSZ-0094] Found 2490 endpoints with setup violations.
   [INFO RSZ-0046] Found 18627 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 17375 hold buffers.
   worst slack max -54.5
   worst slack min -94.1

The stage took 42.7 minutes and 4.7 GB at its peak.

Global routing on M2 to M7, with adjustments of 0.5 on M2 falling to 0.2 on
M6 and M7, did not remove its overflow. After more than 50 extra iterations
and the non-default rule taken off two clock nets, it was stopped at 45.7
minutes (5.4 GB at its peak). Detailed routing was not started.

3 Diagnosis
===========

The hold repair inserted 17,375 buffers, about one for each failing
endpoint, and still left -94 ps. The worst hold endpoint during the repair
was a response port register (``u_read_arbiter.north_data``), whose input
arrives at the mean clock arrival. Which share of the other endpoints are
scan inputs was not measured in this run; a scan input fed straight from the
previous flop's output is the usual cause of that many. The buffers add about
9% to the cell count of a core that was already at 54% starting utilization,
and M2 and M3 are derated by 52% and 38% for the rails and the macros before
any signal is routed.

The next runs, on the current RTL, should:

- count the hold failures by kind (scan input, port register, other) before
  repair, and answer the scan inputs in the chain stitching rather than by
  one buffer each;
- give the response port registers a clock that meets their input window;
- judge global routing on run 5's database, which has 14,000 fewer cells and
  the ``scan_out`` fix, and read the congestion map before changing the
  adjustments.

4 Not run
=========

Detailed routing, fill, GDS, the hand-off views and the full sign-off were
not run. The FF-corner figures of the tree were not recorded.
