=====================================================================
Ninth pass: the repaired RTL laid out from a clean checkout (run 17)
=====================================================================

1 Changes
=========

Run 17 lays out the RTL of commit d51572b, which repairs the lane choice
during a lane-enable change (the four enables now cross as one word under a
hold level, through one synchronizer), counts a verdict when it leaves the
verdict port, clears ``desc_ready`` from the core reset synchronizer, takes
MISMATCH_POSITION from the decoder's produced length, carries
``window_full`` in bit 85 of the boundary record, decodes a long code of a
placed tree in two added cycles (per-prefix rows of the long-code list) and
limits one table-builder assertion to the header. The back-end scripts,
constraints and sign-off configuration are those of release 1.0 but for the
two crossing entries of the enable word, and the flow settings are
unchanged.

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
d51572b, in a folder of its own with an empty build folder, on 8 threads,
from 17:59. The clone was brought forward to commit c6ee3d8 during the
detailed route. That commit changes the testbench, the test cases and the
proofs, and no input of a build stage.

2 Base revision at 870 MHz
==========================

The stages and what each read:

================== ========= ==================================================
stage              seconds   result
================== ========= ==================================================
1_synth            559.3     201,268 cells, 40,129 um2 (with ABC's buffers)
2_1 to 2_6         157.2     starting utilization 56.61% by the floorplan's
                             count (the floorplan check's count differs)
3_1_place          496.2     29 overflowed tiles (0.01%) at the end
3_2 to 3_4         226.0     setup -90.4 ps at the estimate on ``scan_out[2]``
                             alone, next +35.2 ps; hold +19.5 ps
4_1_cts            1,010.2   registers 316.8 to 356.1 ps at SS (tree stage),
                             taps within 16.6 to 35.2 ps
5_1_grt            170.2     no overflow, setup -37.0 ps (TNS -1.21 ns), hold
                             -6.2 ps, global-route parasitics
5_2_route          7,298.0   0 violations (83,986 after the first iteration)
5_3_extract        123.5
5_3_repair         413.3     see below
================== ========= ==================================================

The ``scan_out[2]`` miss at placement is the one of runs 10 to 16. Chain 2
ends in the north band and its port is on the south edge, and the estimate
of the unbuffered port net is far above its extraction.

The repair stage read the first route's extraction at 1.149 ns:

::

   timing after detailed route, extracted parasitics
     setup slow    -27.7 ps   tns     -514.4 ps
     hold  slow     -4.9 ps   tns       -6.7 ps
     hold  fast     -9.7 ps   tns      -18.1 ps
     pins over their slew limit 25, over their capacitance limit 0
   [INFO RSZ-0038] Inserted 18 buffers in 10 nets.
   [INFO RSZ-0040] Inserted 48 buffers.
   [INFO RSZ-0051] Resized 37 instances: 4 up, 0 up match, 0 down, 33 VT
   [INFO RSZ-0032] Inserted 583 hold buffers.
   timing after repair, changed nets estimated
     setup slow     10.0 ps   tns        0.0 ps
     hold  slow     31.4 ps   tns        0.0 ps
     hold  fast     15.0 ps   tns        0.0 ps
     pins over their slew limit 0, over their capacitance limit 0
   eco round 5_3_repair: new 1108, removed 1, resized 4, vt swapped 30,
     moved 3, reconnected 1323, touched 2466, nets routed again 2193

Run 13's repair round on the earlier RTL read -29.1 ps and added 876
cells. The worst path before repair ends at lane 3's bit unpacker
window.

The repair round's detailed route (``5_4_reroute``, 7,339 s) routed the
whole block again and ended with 0 violations and no stop on a pin without
an access point (2,193 changed nets, 121.0 minutes of route).

3 Final stage
=============

The final stage's extraction read, before and after its Vt swaps:

::

   timing before Vt swaps, extracted parasitics
     setup slow    -27.4 ps   tns     -138.9 ps
     hold  slow     31.1 ps   tns        0.0 ps
     hold  fast      5.4 ps   tns        0.0 ps
     pins over their slew limit 19, over their capacitance limit 0
   [INFO RSZ-0051] Resized 37 instances: 0 up, 0 up match, 0 down, 37 VT
   slew: g_lane[0].u_lane.u_context_maps.literal_map[371]$_DFF_P_/QN driven by SDFHx1_ASAP7_75t_SL ...
   slew: place24723/Y driven by BUFx10_ASAP7_75t_SL ...
   timing after 39 Vt swaps, extracted parasitics
     setup slow      5.4 ps   tns        0.0 ps
     hold  slow     31.1 ps   tns        0.0 ps
     hold  fast      5.4 ps   tns        0.0 ps
     pins over their slew limit 12, over their capacitance limit 0

The stage then stopped twice (once for each revision's target of ``make
signoff``) at ``finish.tcl`` line 91, where ``findInst`` returned no
instance for the swapped register ``literal_map[371]``. The slew pass
recorded the timer's name of the instance, which drops the escapes that
the database keeps in a bracketed name. No earlier run had swapped a
bracketed slew driver. Commit 84a98c4 records the database name, and the
clone was brought forward to it and the final stage run again (section 4).

Two results of this stage need work before sign-off. Twelve input pins on
one net stay 0.1 to 1.4 ps over their 320 ps slew limit after the SLVT
swap of its driver, which the sign-off's electrical check would fail if
its extraction agrees. Hold at FF is +5.4 ps, against +11.0 ps on run 16.
Neither is mended in this pass; both call for a change in the repair round
ahead of the route (a slew margin there, or the driver sized up while it
can still move), which costs a new detailed route of about two hours.

4 Final stage at commit 84a98c4
===============================

Run again alone (``make finish`` in the clone, 686.9 s), the stage gave the
same extraction and swaps as above and applied all 39 swaps to the written
database (``vt_apply: 39 Vt swaps applied``): setup +5.4 ps at SS, hold
+5.4 ps at FF, 12 pins over their slew limit. The ECO rounds, the views,
the GDS and both sign-off runs have not run on it.
