# brotli_verifier

`brotli_verifier` is the compress-verify decoder of one compression engine of a
web-content compression accelerator. It takes 64-bit meta-block descriptors
from the encoder, decodes each RFC 7932 meta-block in one of four lanes,
compares every decoded command and literal with the encoder's command log read
from the job buffer, and returns a 32-bit verdict per meta-block. A register
port on its own clock holds the lane enables, verdict counters and the first
mismatch. The block is hardened flat in ASAP7 with 12 SRAM macros, at 870 MHz
in the base revision and 900 MHz after a timing ECO.

![Layout of run 11, fillers left out](runs/layout.png)

The block is **not signed off**, in either revision, and release 1.0 has not
been made. Run 11 (`runs/fourth_pass.rst`) took the present RTL from
synthesis to a routed, repaired and filled database at 870 MHz with no
routing violation, setup and hold met by the flow's own extraction, views
and a sign-off run. Its sign-off passes timing at every corner and mode, the
rtl check of the layout, routing, DRC and LVS, and misses on one pin over its
slew limit (its cause, a wire load estimate in the repair round, is fixed in
the flow but the base was not rebuilt with it) and on the record of run 7's
figures. Run 12 (`runs/fifth_pass.rst`) is the ECO revision at 900 MHz on
run 11's final database: one routed round and final Vt swaps, 1,112
instances touched (0.54%), setup 3.7 ps short at SS by the flow's
extraction. Each miss stands in `signoff/pending` with its figure.

## Targets and results

The table below compares the specification's targets with the latest
measurements, with a column for each revision. Run 11 is the RTL of commit
13363b1 with the back-end scripts of commit 167b182, on 8 threads; its
detailed route is run 10's, whose inputs were identical. The ECO column is
run 12: the ECO scripts of commit fd5d78f with `ECO_ROUNDS=1` on run 11's
final database of commit d124777, on 8 threads, run session by session
into its own folder.

| target | limit | base revision, 870 MHz | ECO revision, 900 MHz | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | not reached: electrical is open (1 pin) and record differs from run 7's figures; every other check passes, with drc, lvs and routing on the database and GDS rebuilt by commit d124777 | SIGNOFF FAIL, 25 checks passed: slack (-3.7 ps at SS) fails, equiv has 20 undecided registers, record has no ECO row yet; power and IR failed on the workload's period, since fixed in the configuration (power and IR then passed: 112.1 mW, IR drop 0.79%); frozen, drc, lvs, routing, electrical, parasitics, gatesim, rtl and clocks pass | run 11, `make signoff-base`; drc, lvs and routing rerun; run 12, `signoff run` of the ECO configuration |
| setup slack at SS | 0 | met at every corner and mode by the sign-off; +5.9 ps at SS by the flow's extraction after 53 final Vt swaps (-58.5 ps before them) | -3.7 ps at SS in `func` by the sign-off (3 of 70,845 endpoints, 6.7 ps in all) and by the flow's extraction: -32.1 ps on the base, +1.4 ps after 874 Vt swaps, -9.7 ps after round 1's route, -3.7 ps after 65 more Vt swaps | run 11, final stage; run 12, `signoff run` of the ECO configuration |
| hold slack at SS and FF | 0 | met at every corner and mode by the sign-off; +18.9 ps at SS, +10.6 ps at FF by the flow's extraction | +18.8 ps at SS, +3.2 ps at FF by the flow's extraction | run 11, final stage; run 12 |
| insertion delay | 350 ps at every corner | 348.5 / 271.7 / 232.6 ps at SS / TT / FF, extracted | 348.7 / 271.6 / 232.5 ps | run 11 and run 12, `check_clock_tree.py` on the final SPEF |
| skew | 80 ps | 48.0 / 36.9 / 37.6 ps at SS / TT / FF | 47.9 / 36.6 / 36.9 ps | run 11, run 12 |
| SLVT share | at most 32% of cells | 0.59% (1,225 of 207,106 cells) | 1.05% (2,177 of 207,266 cells) | run 11, run 12, `make check-vt` |
| touched instances | at most 3% | | 1,112 (0.54%): 950 Vt swaps, 160 new, 2 resized; macros, pins, outline, tap cells, clock tree and scan chains unchanged | `scripts/count_touched.py`, run 12 |
| throughput per lane, workload | at least 0.375 symbols per cycle | 0.3954; a spilled meta-block 0.0918 | same RTL | sign-off bench, commit 13363b1 |
| cells | ceiling 340,000 | 182,767 after synthesis without ABC's buffers; 207,106 placed after repair | 207,266 | run 11, run 12 |
| outline | frozen, 1.6:1 | core 332.208 x 207.900 um, die 336.528 x 212.220 um (71,418 um2, 1.59:1), starting utilization 56.54% | frozen | run 11 floorplan |
| scan chains | 8, chains 0 to 6 within 10% | shift simulation through all 8 chains of the final netlist (34,447 flops, `core_clk` chains of 4,863 to 4,866) | same, on the ECO's final netlist | run 11 and run 12, `make check-scan` |
| four-state reset | no unknown control output | none in 500 cycles | same RTL | `make check-xstate`, commit 13363b1 |
| routing | no violation | 0 after the first route (114 minutes) and after the repair round's route (110 minutes); the sign-off's routing check passes | 0 after round 1's route of the whole block (108 minutes) | run 11, run 12 |
| electrical | no pin over its slew or capacitance limit | 1 pin: `scan_out[7]`'s port buffer at 326.7 ps against 320 ps at SS, none over capacitance | pass (the round's slew repair mended the port net) | run 11 sign-off; run 12 sign-off |
| DRC, LVS | no error beyond a stock block's | pass on the GDS of commit d124777's final stage (DRC on 150 of 748 windows); the first GDS, streamed from a DEF written after the extraction, lost 26 M2 shapes and broke six via and spacing rules 48,154 times | pass | run 11, `signoff run --only drc,lvs`; run 12 sign-off |
| static IR drop | 3% per rail | pass on VDD and VSS (macro power from the specification's figures, an estimate) | pass: 0.79% (5.5 mV) at 1.111 ns, macro power from the specification's figures (an estimate) | run 11 sign-off; run 12, `--only power,ir` |

## Status

Closed: the interface and specification (`doc/`), the reference model and
the project's own encoder with generated test streams (`model/`,
`tests/cases/`), the RTL of every unit with the spilled-tree path, the
self-checking testbench (`tb/`) with runs for spilled trees, constraints for
the `func` and `shift` modes, every stage of the flow from synthesis to GDS
with a repair round after routing and final Vt swaps, the hand-off views of
each revision (`make views`, `make eco-views`, `make revision-views`), the
ECO scripts (`eco/`) and the project's own checks, each seen to fail on a
bad input (`runs/own_checks.rst`).

The RTL was frozen at commit cfb35ad with the outline above, which the flow
now sets as constants (`doc/specification.rst`, section 7.1). Three changes
came after the freeze: register matching for the sign-off's RTL comparison
(commit 560f0ce), spilled long-code trees, which the requirements need for
legal meta-blocks beyond the long-code list (commit 6d582c0), and the
`insert_pending` flag and the register file's counters (commit 92cafcd).

Open (details in `signoff/pending`, `runs/fourth_pass.rst`, `runs/fifth_pass.rst`):
- Run 11's sign-off misses the slew of `scan_out[7]`'s port buffer
  (326.7 ps against 320 ps at SS). The repair round took every net that it
  changed for a wire load model (`EST-0027`), so it left a BUFx2 245 um
  from the port; the repair and ECO sessions now estimate changed nets from
  Steiner trees (commit 6083bc1), but the base has not been rebuilt with
  that change. Run 11's figures differ from run 7's record
  (`runs/signoff.csv`), which only a whole run with `--record` renews.
- The repair round's detailed route routes the whole block again (110
  minutes a round) and changes every wire. A route of the changed nets
  alone, from a database that no extraction had ordered, broke no net but
  stopped twice on an untouched pin without an access point (`DRT-1231`,
  `runs/fifth_pass.rst`, section 3).
- The ECO revision (run 12) misses setup at SS by 3.7 ps on three endpoints
  after one routed round, on a path from lane 3's auxiliary table macro
  whose data cells are all SLVT already. A second routed round reached
  -3.4 ps by its estimate and was not routed. No `make eco` has run the
  rounds in one go; run 12 ran the same scripts session by session.
- No `make signoff` has run from a clean checkout; run 11 was built stage by
  stage in one build folder, and its route stage took run 10's route.
- Mutant survivors 3 and 102 remain, since they change only behaviour that
  the interface leaves free; 0, 91, 95 and 104 are proved equivalent
  (`make proofs`).
- The clock tree uses three taps a lane channel where the plan has two
  (13 to 23 ps less skew, `doc/specification.rst`, section 9).

## Tools

The flow needs OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`, default `/opt/orfs/flow`), yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3 and the `signoff` command, which
is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.
Python packages for the model tests are in `model/requirements.txt`.

## Test command

`.ci/run` installs what it needs and runs

    make ci

which runs the model tests, `signoff run signoff/brotli_verifier.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through
placement and setup repair with its floorplan, constraint, macro and supply
checks, `signoff run --early` on the placed database, the four-state reset
simulation and the proofs behind the mutant survivor table (`make proofs`,
which needs `sby`). The function checks and the flow run side by side.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench, its macro models, scan and reset benches |
| `model/` | reference model of a lane and the project's encoder |
| `tests/cases/` | generated streams and logs, with their generator |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the project's Tcl stages |
| `scripts/` | the project's own checks |
| `eco/` | ECO rounds of the 900 MHz revision and their make targets |
| `signoff/` | sign-off configuration of both revisions, locked limits and pending rows |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
