=====================================================================
Tenth pass: slew target of the repair round (run 18)
=====================================================================

1 Cause and change
==================

Run 17's final stage left 12 input pins 0.1 to 1.4 ps over the 320 ps
slew limit (``runs/ninth_pass.rst``, section 3). All 12 are loads of one
net, ``net24723``, which a placement buffer (``place24723``, ``BUFx10``)
drives to 90 pins, 45 ``NAND2x1`` and 45 ``OA211x2`` of one lane's map
select, within an 11 x 11 um box. The net itself was not changed by the
repair round. Its buffer's input net, from an ``XOR2x2`` to eight buffers
over 30 um, was. The repair round judged that input net from its Steiner
estimate with a slew target 5% under the limit and read no pin over the
limit, and the routed wire was longer than the estimate. The final stage's
SLVT swap of the buffer brought the pins from 19 to 12 and could do no
more without a new route.

The repair round's slew target is now 15% under the limit
(``REPAIR_SLEW_MARGIN`` in ``flow/backend.mk``, commit 59a641a). No other
build input changed.

2 Run
=====

The clone of run 17 was brought forward to commit 59a641a and ``make
signoff SIGNOFF_FLAGS=--record`` started in it at 06:33 on 8 threads. Every
stage up to the extraction of the first route was kept by its content hash,
so run 18 is run 17 from the repair round on. Run 17's repair, route and
final files were kept aside for comparison.

================== ========= ==================================================
stage              seconds   result
================== ========= ==================================================
5_3_repair         481.1     71 slew violations found, 134 buffers in 70 nets
                             (run 17: 10, and 18 buffers in 10 nets)
5_4_reroute        6,832.8   0 violations, 2,364 changed nets, 112.9 minutes
                             of route
6_final            588.7     setup +6.7 ps at SS, hold +8.0 ps at FF, no pin
                             over its slew or capacitance limit
6_gds              22.1
================== ========= ==================================================

The repair round, from the same extraction of the first route as run 17's:

::

   [INFO RSZ-0034] Found 71 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 134 buffers in 70 nets.
   [INFO RSZ-0040] Inserted 44 buffers.
   [INFO RSZ-0051] Resized 38 instances: 4 up, 0 up match, 0 down, 34 VT
   [INFO RSZ-0032] Inserted 583 hold buffers.
   timing after repair, changed nets estimated
     setup slow     10.0 ps   tns        0.0 ps
     hold  slow     31.4 ps   tns        0.0 ps
     hold  fast     15.0 ps   tns        0.0 ps
   eco round 5_3_repair: new 1220, removed 1, resized 5, vt swapped 31,
     moved 3, reconnected 1696, touched 2953, nets routed again 2364

The final stage's extraction, before and after its Vt swaps:

::

   timing before Vt swaps, extracted parasitics
     setup slow    -17.1 ps   tns      -71.1 ps
     hold  slow     30.7 ps   tns        0.0 ps
     hold  fast      8.0 ps   tns        0.0 ps
     pins over their slew limit 0, over their capacitance limit 0
   [INFO RSZ-0051] Resized 59 instances: 0 up, 0 up match, 0 down, 59 VT
   timing after 59 Vt swaps, extracted parasitics
     setup slow      6.7 ps   tns        0.0 ps
     hold  fast      8.0 ps   tns        0.0 ps
     pins over their slew limit 0, over their capacitance limit 0
     SLVT 1075 of 207550 cells (0.52 %)

The table below compares the final stage of runs 17 and 18.

================================ =============== ===============
final stage, extracted           run 17          run 18
================================ =============== ===============
setup at SS before Vt swaps      -27.4 ps        -17.1 ps
Vt swaps                         39              59
setup at SS                      +5.4 ps         +6.7 ps
hold at FF                       +5.4 ps         +8.0 ps
pins over the slew limit         12              0
cells                            207,438         207,550
================================ =============== ===============

3 ECO revision at 900 MHz
=========================

The ECO rounds read the base at 1.111 ns with setup -31.3 ps at SS (TNS
-3.70 ns). One round of three Vt swap passes, each followed by a read-back
of the SPEF, swapped 435 cells (402, 31 and 2) and needed no route:

::

   timing after Vt swap pass 3 (2 cells), SPEF read back
     setup slow     10.0 ps   tns        0.0 ps
     hold  slow     30.7 ps   tns        0.0 ps
     hold  fast      8.0 ps   tns        0.0 ps
     pins over their slew limit 0, over their capacitance limit 0
     SLVT 1510 of 207550 cells (0.73 %)
   eco round 1: vt swapped 435, no other change, no route

The ECO revision's views give the same mean clock latencies as the base's
(``core_clk`` 305.8 / 240.3 / 205.6 ps and ``csr_clk`` 111.9 / 90.1 / 78.1
ps at SS / TT / FF), since the swaps leave every clock cell as it was.
Each corner's timing model was written in an OpenROAD session of its own.

4 Base sign-off at 870 MHz
==========================

``make signoff`` ran the signoff command on the base after both revisions'
views, at 09:16, with the locked limits beside the clone so that the lock
check compares them (``build/signoff/full`` of the clone, 7,610 s to its
last check):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 2009 s
   PASS  lvs          7 of 7 items passed, 2215 s
   PASS  gatesim      24 of 24 items passed, 3872 s
   PASS  drc          3 of 3 items passed, 4059 s
           note: the deck ran on 150 of the die's 748 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 4213 s
   OPEN  rtl          4 of 6 items passed, 4326 s
           fail registers: 2506 of 34592 registers' next states differ from the RTL: ...
           fail macros: 20 of 1412 macro inputs differ from the RTL: ...
           note: 39 registers of the RTL have no partner: ...
           note: 35 registers of the final netlist have no partner: ...
   PASS  power        4 of 4 items passed, 4464 s
   PASS  electrical   13 of 13 items passed, 4986 s
   PASS  slack        42 of 42 items passed, 4998 s
   PASS  ir           2 of 2 items passed, 6973 s
   PASS  routing      6 of 6 items passed, 7610 s
   SIGNOFF OPEN brotli_verifier (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but rtl passed, and the rtl check's two failing items are the
tool row's: it read the RTL as written at 09:17 and again optimised at
10:09, 52 minutes later, and then left 39 RTL and 35 netlist registers
without a partner. The figures, from the report:

========================== =========================================================
figure                     run 18 base, 870 MHz
========================== =========================================================
setup, ``func``            +6.7 / +229.3 / +288.6 ps at SS / TT / FF; worst path from
                           ``g_lane[2].u_lane.u_aux_table.u_macro/rd_out[0]`` (a macro
                           whose timing view is typical only)
hold, both modes           +30.8 / +18.9 / +8.0 ps at SS / TT / FF
setup, ``shift``           +4.53 ns at SS
slew, capacitance          0 pins over; worst slew 303.5 ps of 320 at SS
static IR drop             0.78% on VDD, 0.76% on VSS
power                      109.6 mW at 1.149 ns, workload activity, TT
routing, DRC, LVS          0 violations, 0 shorts, 0 opens; DRC on 150 of 748 windows
equiv                      34,409 registers proved against the synthesised netlist
gate-level simulation      24 of 24
bench                      16 of 16; workload 0.4041 symbols per cycle a lane, a
                           spilled meta-block 0.0947
coverage                   98.6% of lines, 96.3% of branches
mutants                    28 of 30 over all modules, 16 of 20 in control logic
cells                      201,256 after synthesis, 207,550 placed
========================== =========================================================

Against run 16's base: setup at SS is equal within 0.1 ps (+6.7), hold at
FF is 3.0 ps lower (+8.0 for +11.0) and hold at SS 13.9 ps higher, and
power 0.2 mW higher. The mutant survivors are those of the table in
``runs/README.rst`` (section on the repaired RTL).

The own checks that ``make signoff-base`` runs after it passed:

- four-state reset simulation: 500 ``core_clk`` and 166 ``csr_clk``
  cycles, no unknown output;
- scan shift through all 8 chains: 34,389 scan flops, ``core_clk`` chains
  of 4,851 to 4,857 flops (0.1% apart), ``csr_clk`` chain of 396;
- SLVT share 0.52% (1,075 of 207,550 cells);
- clock tree on the final SPEF: ``core_clk`` insertion 349.2 / 273.0 /
  233.3 ps and skew 49.6 / 38.3 / 37.9 ps at SS / TT / FF, ``csr_clk``
  153.3 / 116.9 / 97.8 ps and 23.3 / 20.9 / 20.2 ps;
- floorplan: starting utilization 57.82%, aspect 1.598.

The rtl check alone on the same database (``signoff run
signoff/brotli_verifier.toml --only rtl -j 4``, started beside the whole
run at 09:17, 2,084 s) passed 7 of 7 items: 34,578 of 34,638 registers
proved, 1,412 of 1,412 macro inputs, and 60 of 104,970 compare points on
64 random runs of 20,000 cycles without a difference.

5 ECO sign-off at 900 MHz
=========================

The session that ran ``make signoff`` ended during the ECO revision's
sign-off run, after its frozen check, and that run was lost. ``make
eco-signoff SIGNOFF_FLAGS=--record`` ran it again in the same clone from
14:36, on the views and databases that ``make signoff`` had built
(``build/signoff/eco`` of the clone, 9,093 s to its last check):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 624 s
   PASS  power        4 of 4 items passed, 2894 s
   PASS  equiv        6 of 6 items passed, 3673 s
   PASS  gatesim      24 of 24 items passed, 3777 s
   PASS  mutants      2 of 2 items passed, 3779 s
   OPEN  rtl          4 of 6 items passed, 4071 s
           fail registers: 2507 of 34592 registers' next states differ from the RTL: ...
           fail macros: 20 of 1412 macro inputs differ from the RTL: ...
           note: 39 registers of the RTL have no partner: ...
           note: 35 registers of the final netlist have no partner: ...
   PASS  slack        42 of 42 items passed, 4709 s
   PASS  ir           2 of 2 items passed, 4869 s
   PASS  lvs          7 of 7 items passed, 5072 s
   PASS  drc          3 of 3 items passed, 5329 s
   PASS  routing      6 of 6 items passed, 9093 s
   SIGNOFF OPEN brotli_verifier_eco (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

The rtl check read the RTL as written at 14:38 and optimised at 15:22, 44
minutes later, and failed as on the base.

========================== =========================================================
figure                     run 18 ECO revision, 900 MHz
========================== =========================================================
setup, ``func``            +10.0 / +210.3 / +269.6 ps at SS / TT / FF; worst path
                           from ``g_lane[2].u_lane.u_symbol_decoder.scan_mask[0]`` to
                           ``scan_mask[15]``, register to register
hold, both modes           +30.8 / +18.9 / +8.0 ps at SS / TT / FF, as the base
setup, ``shift``           +4.53 ns at SS
frozen                     0 changes in ports, logic, clock tree, pins, pin order,
                           outline and V7 to M9 against the copied base
static IR drop             0.79% on VDD, 0.78% on VSS
power                      112.2 mW at 1.111 ns, workload activity, TT
touched instances          435 Vt swaps, 0.21% of 207,562 (``scripts/count_touched.py``);
                           macros, pins, outline, tap cells, clock tree and scan
                           chains unchanged
========================== =========================================================

The own checks passed on the ECO database as on the base: four-state reset
(no unknown output), scan shift through all 8 chains (34,389 flops), SLVT
share 0.73% (1,510 of 207,550 cells), and the clock tree with the base's
figures (``core_clk`` insertion 349.2 / 273.0 / 233.3 ps and skew 49.6 /
38.3 / 37.9 ps at SS / TT / FF). ``make eco-signoff`` ended with status 0 at
17:23, since an open verdict exits 0.

The rtl check alone on the ECO database (``signoff run
signoff/brotli_verifier_eco.toml --only rtl -j 4``, beside the ECO
sign-off run from 14:36, 2,306 s) passed 7 of 7 items with the base's
counts: 34,578 of 34,638 registers proved, 1,412 of 1,412 macro inputs,
and 60 of 104,970 compare points on 64 random runs of 20,000 cycles
without a difference.

Against run 16's ECO revision, setup at SS rose from +2.9 to +10.0 ps (the
ECO's own margin is 10 ps), with 435 Vt swaps where run 16 needed 888, and
the worst path no longer starts at a macro.

6 Outcome
=========

- Release 1.1 is commit 59a641a. Both revisions end in SIGNOFF OPEN with
  the rtl check, a tool row, as the only open check; ``signoff run
  --release`` was not run. The rtl rows of ``signoff/pending`` now name
  run 18's evidence.
- Setup, hold, slew and capacitance are met at every corner and mode of
  both revisions; ``core_clk`` insertion at SS is 0.8 ps under the
  specification's 350 ps, and hold at FF +8.0 ps.
- ``runs/signoff.csv`` holds run 18's figures of both revisions.
