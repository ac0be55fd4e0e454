=====================================
Trial placement of the full design
=====================================

1 What was run
==============

The full four-lane RTL was synthesized by ORFS (ASAP7, LVT, WC corner for
mapping) and taken through the project's own stages to electrical repair after
global placement (``make place``, 8 threads). Run 1 used the first complete
RTL (commit e43c2e0). Run 2 is the CI build of commit f8d4ce2
(``make ci-flow``), with the first pipelining of the table builder.

2 Size
======

The first synthesis is four times the plan. The table below gives the cell
counts of the synthesized netlist.

============================ ========= =========
item                         run 1     run 2
============================ ========= =========
cells, 4 lanes               209,986   205,926
flip-flops                   31,840    32,851
BUFx2 inserted by synthesis  21,183    \-
cells, 3 lanes               158,317   155,454
cell and macro area, um2     40,179    40,147
============================ ========= =========

At four lanes the count is more than 25% over 50,000, so by the plan's rule
``LANES`` stays at 4 only with the planned size corrected, and three lanes do
not bring it within the locked ceiling of 100,000 cells either. Each lane is
about 50,000 cells against the planned 11,000. By a generic yosys count, the
table builder and the symbol decoder take about 12,000 cells each, the bit
unpacker 11,000 (ten line buffers of 256 bits) and the small-code tables and
context-map bank 6,000 together. The size is listed as open.

3 Timing
========

The worst placed paths are in the lanes' bit unpacker and log comparator
(``log_select`` to ``command_count``), the table builder's histogram and
canonical-count updates, and the symbol decoder. The table below lists the
worst group of each unit in run 1.

====================================== ========== ==========
start unit to end unit                 worst ps   endpoints
====================================== ========== ==========
bit_unpacker to log_comparator         -595.4     269
bit_unpacker to bit_unpacker           -513.9     101
table_builder to table_builder         -500.3     1,416
symbol_decoder to symbol_decoder       -380.3     1,057
symbol_decoder to bit_unpacker         -301.7     666
====================================== ========== ==========

Run 2, after the first pipelining of the table builder, has WNS -532.9 ps
and TNS -406.7 ns. The target of this stage is -57 ps (5% of the period), so
the RTL needs further pipelining of these paths, and is not yet at that
target.

4 Floorplan
===========

Run 2's floorplan gives a core of 346.0 x 216.5 um (74,930 um2) at 53.96%
starting utilization and an aspect of 1.60. The picture shows the four lane
slices with the two macro stacks of each lane on the south edge.

.. image:: placement.png

5 Not run
=========

Clock tree, routing, GDS and the full sign-off were not run. Hold is not
judged before the clock tree.
