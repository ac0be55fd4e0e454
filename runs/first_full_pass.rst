=====================================
First full pass to GDS
=====================================

1 What was run
==============

Run 7 takes the RTL of commit cfb35ad (unchanged since) through every stage
of the flow in one build folder, with the scripts of commit 18b69be for the
clock tree, global route and detailed route and of commit 91e2b50 for the
finish stage, on 8 threads (``make views``
and then ``make signoff``). Synthesis was run again, and the placed
database is the one of run 5 to within the synthesis run (WNS -17.8 ps,
TNS -0.7 ns at the placement timing report).

Two changes to the clock tree stage came before it:

- ``scan_en`` is buffered before the tree. Both modes hold it by case
  analysis, so placement repair had left it one net of about 32,000 pins,
  which made each repair pass of the global router take minutes.
- Once the tree is built, each scan chain keeps its flops and its ends, and
  the flops between are regrouped by clock leaf (``scan_order.tcl``).

The table below gives the time of each stage.

================= ============ ==========================================
stage             time         result
================= ============ ==========================================
synthesis         6.6 min      169,749 cells without ABC's buffers
floorplan to scan 2.0 min
placement         1.1 min
scan chains       0.4 min      7 x 4,513 to 4,515 and 388 flops
setup repair      4.2 min      WNS -17.8 ps, TNS -0.7 ns (ideal clocks)
clock tree        15.8 min     see section 2
global route      2.6 min      no overflow
detailed route    114 min      7 violations left, 29.1 GB at its peak
================= ============ ==========================================

2 Clock tree
============

The stage placed the trunk, split the clock gates into 161 copies of at
most 320 registers, and grouped the free registers behind buffers in 35
parts. Four rounds of balancing added 209 delay buffers and removed 51. The
table below gives the stage's own figures at SS, with placement parasitics
and the wide wire's values for the clock nets.

==================== ===================== ==========
tap                  register arrival, ps  skew, ps
==================== ===================== ==========
west strip           334.4 to 358.3        23.9
lane 0               332.3 to 367.7        35.4
lane 1               330.4 to 368.5        38.1
lane 2               330.3 to 362.1        31.8
lane 3               332.1 to 360.7        28.6
``csr_clk``          143.3 to 154.0        10.8
==================== ===================== ==========

Over every ``core_clk`` register the arrivals span 330.3 to 368.5 ps (run
6: 331.8 to 386.3), so the skew of 38.2 ps meets 80 ps and the insertion
delay misses 350 ps by up to 18.5 ps.

Regrouping the scan chains by clock leaf left 2,491 changes of leaf along
the chains, against 19,405 in the order stitched after placement. The hold
misses before repair, counted by endpoint, fell accordingly:

::

   hold misses fast  SDFHx1/D                    435
   hold misses fast  fakeram_256x64/wd_in        245
   hold misses fast  SDFHx1/SI                   193
   hold misses fast  fakeram_256x64/addr_in        8
   [INFO RSZ-0046] Found 3373 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7012 hold buffers.

The repair counts endpoints within its margin of 15 ps, hence 3,373. Run 6
had 18,627 endpoints and 17,375 hold buffers. Setup repair met every
endpoint before hold repair (WNS +0.04 ps), and the hold buffers then cost
4.5 ps:

::

   wns max -4.5
   tns max -22.5
   worst slack min 14.3

3 Global route
==============

Global routing with a quarter of each layer's tracks reserved and the wide
rule given to the clock nets afterwards ended without overflow after one
extra iteration:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1394080        628092           45.05%             0 /  0 /  0
   M3             1978439        872901           44.12%             0 /  0 /  0
   M4             1521682        423371           27.82%             0 /  0 /  0
   M5             1614609        248844           15.41%             0 /  0 /  0
   M6             1161243        108189            9.32%             0 /  0 /  0
   M7             1239784         20867            1.68%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1717126 um
   wide rule on 799 clock nets

With global-route parasitics, setup read -121.0 ps at SS (TNS -28.4 ns) and
hold -76.4 ps at FF. The worst paths of both kinds run through one branch
inverter, ``clock_branch_lane0_6``, which took 131.6 ps at SS against about
55 ps in the clock tree stage. The global router's estimate reads the clock
nets at the default width of their layers, while the tree stage and the
detailed router use the wide rule, so the two estimates of the tree differ
by up to 150 ps of skew on one path. The extracted figures below settle it.

4 Detailed route
================

Detailed routing took 104 minutes of routing after 10 of pin access, with
8 threads and 29.1 GB at its peak. The violations fell from 76,065 after the
first pass to 11,165, 8,214, 222 and 11 in the next four, and to 7 soon
after. The remaining iterations up to the 64th left the same 7:

::

   violation type: Metal Spacing
     srcs: inst:g_lane\[0\].u_lane.u_aux_table.u_macro net:g_lane\[0\].u_lane.literal_read_data\[0\]
     bbox = (39.1600, 44.1600) - (39.1840, 44.2080) on Layer M4
   violation type: Rect Only
     srcs: net:core_clk
     bbox = (2.6240, 0.0360) - (2.6560, 0.1000) on Layer M7

Four are the same M4 spacing fault in every lane. ``u_lit_table`` stands
directly on ``u_aux_table``, and the wire to the lower ``u_lit_table`` read
pin (``rd_out[0]``) runs within the spacing of the ``u_aux_table``
obstruction below it. A gap of a few rows between the two macros of the
stack removes it. The other three are on the ``core_clk`` port at the
southwest corner, where the wide rule of the trunk meets the M7 pin and
leaves a shape that is not a rectangle. The net from the port to the first
trunk inverter should keep the default rule.

The signal wires total 1,351,183 um (M2 279,754, M3 523,224, M4 328,104,
M5 148,083, M6 61,148, M7 10,868) with 2,279,728 vias, and nothing runs
above M7.

5 Sign-off
==========

The finish stage placed 740,955 fillers and wrote the netlist, DEF and
SPEF. Before the SPEF could be read back, 241 clock nets that the tree stage
had named after their own buffers had to be renamed, since ``read_spef``
took their inner nodes for pins of those buffers (STA-1652). With extracted
parasitics the flow's own timing read:

::

   wns max -89.1
   tns max -15370.0
   worst slack min -73.4

``make signoff`` then ran the signoff command and the project's own checks
on the final database. The signoff command's timing equals the flow's to
the tenth of a picosecond (setup -89.1 ps at SS, hold -73.4 ps at FF). The
table below gives the outcome of each check.

=============== ======== =========================================================
check           result   figure or cause
=============== ======== =========================================================
lock, design    pass
bench           pass     15 of 15, lane rate 0.3954 symbols per cycle
coverage        pass     3 of 3
mutants         pass     2 of 2, survivors as in the run table
gatesim         pass     22 of 22, synthesized and final netlists
equiv           pass     6 of 6, functional mode
size            fail     169,740 cells, bar 150,000
structure       fail     7 constant outputs and 32 unread inputs not listed
crossings       fail     260 crossings with no entry
rtl             fail     4,285 of 32,124 registers and 28 of 1,412 macro inputs
placement       fail     3,116 end caps counted outside the rows (DPL-0004)
grid, macros    pass
ir, power       pass     static drop and workload power (estimates for the macros)
lvs             pass     traced to the cells' pins, the kit has no LVS deck
drc             pass     150 of 748 windows, 86,888 markers in rules that stock
                         blocks break too
corners         pass
parasitics      pass
electrical      fail     ``scan_en`` slew 1.77 ns at clock-gate SE pins, 3 outputs
                         over their capacitance limit
slack           fail     setup -89.1 ps at SS, hold -73.4 ps at FF, both modes
clocks          fail     clock-pin slew 76.6 ps at TT (43 pins over 60 ps), one
                         port register 59.8 ps from the mean at FF (limit 57.45)
sdc             pass
constrained     pass     the two resets are bounded by set_max_delay alone
exceptions      pass
routing         fail     the router's 7 markers (4 M4 spacing, 3 Rect Only on M7);
                         opens, shorts and layers pass
goals           pass     lane rate 0.3954 against 0.375
=============== ======== =========================================================

The run took 2.5 hours on 8 cores and ended in ``SIGNOFF FAIL`` with 19
checks passed. It wrote its main figures to ``runs/signoff.csv``: among them
102.3 mW of workload power, 28,986 um2 of cell area and 1,351,200 um of
signal wire.

After the run, the crossings (synchronizers, the held event data and the
two resets) and the constant outputs and unread inputs (each with its
reason) were listed in the configuration, and ``--only crossings`` and
``--only structure`` then passed on the same database.

The setup misses (679 endpoints at SS) and most hold misses run through the
lane branches of the trunk. The far branch inverters of each lane tap see an
input slew of about 220 ps at SS, because the tap drives eight of them over
the lane's whole height, and ``clock_branch_lane0_6`` alone then takes
114 ps. The branches are balanced by their placement estimate, so registers
below a slow branch arrive late against registers in the west strip. The
worst hold path runs from a north response register on the west tap to the
lane 0 response line on the lane 0 tap.

The slew misses are on ``scan_en``. The tree stage buffers it before it
splits the clock gates, and the copies of a gate join the test-enable net of
the original. In lane 3 one ``BUFx24`` then drives 21 gate copies and 30
flops spread over the lane, and the far SE pins see 1.77 ns. Buffering
``scan_en`` after the split answers it.

The project's own checks ran on the final database with its SPEF. The scan
shift simulation passes through every chain, the SLVT share is 0.46% (873
of 191,217 cells) and the four-state reset simulation shows no unknown
output. The clock check fails. The table below gives its ``core_clk``
figures from the late arrivals at every register and macro clock pin.

======== ================ ========== ==========================
corner   insertion delay  skew       latest register
======== ================ ========== ==========================
SS       475.7 ps         106.3 ps   lane 0 response line 4
TT       411.8 ps         106.6 ps   same
FF       383.6 ps         112.5 ps   same
======== ================ ========== ==========================

The tree stage estimated 330.3 to 368.5 ps for the same tree. The routed
tree is over 100 ps slower at the far branches of the lane taps, which the
stage's wire model of the wide rule does not show. ``csr_clk`` reads
160.5 ps and 27.0 ps at SS.

6 Not run and next
==================

The repair stage on the routed database (``repair.tcl``) was written after
this run and has run only up to its incremental global route, on this run's
global-route database. The sign-off run itself ran to
its end. The following are open, each with a fix that has not
run yet:

- the lane taps: split the tap net so that no branch inverter sees a slow
  input, and estimate the clock nets in the tree stage from the layers that
  the router gives them;
- the seven router markers: a gap of a few rows between ``u_aux_table``
  and ``u_lit_table`` (the floorplan check holds the stack to under 0.1 um
  today), and the default rule on the clock port nets (in the scripts);
- ``scan_en`` buffered after the clock gates are split (in the scripts);
- the end caps that the placement check counts outside the rows;
- the registers that the RTL match reports.
