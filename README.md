# brotli_verifier

`brotli_verifier` is the compress-verify decoder of one compression engine of a
web-content compression accelerator. It takes 64-bit meta-block descriptors
from the encoder, decodes each RFC 7932 meta-block in one of four lanes,
compares every decoded command and literal with the encoder's command log read
from the job buffer, and returns a 32-bit verdict per meta-block. A register
port on its own clock holds the lane enables, verdict counters and the first
mismatch. The block is hardened flat in ASAP7 with 12 SRAM macros, at 870 MHz
in the base revision and 900 MHz after a timing ECO.

![Layout of the base revision, run 18, fillers left out](runs/layout.png)

**Release 1.1 is commit 59a641a, and it is not signed off.** Run 18
(`runs/tenth_pass.rst`) built both revisions and ran both sign-off runs
at that commit, and both end in SIGNOFF OPEN: every check of the signoff
command passes but one, the rtl check, which is open on a tool row in
`signoff/pending` (28 of 29 judged checks pass on the ECO revision, 27 of
28 on the base). `signoff run --release` needs nothing open and was not
run. The rtl check's verdict on one netlist depends on the checks that
run beside it: alone (`make rtl-alone`) it passes every item on both
revisions of run 18, inside every whole sign-off run it reads the RTL a
second time, optimised, and fails. The stand-ins are its runs alone and
the gate-level simulation (24 of 24 on both revisions). Later commits
change documents, the text of the pending rows and the bench, which gains
two tests with the test cases that they read (`runs/README.rst`, the
section on two faults of the table builder). The RTL is unchanged. The
gate-level simulation, coverage and mutant figures of run 18 are those of
the earlier bench; the new bench has not been run on run 18's netlists.

The release's RTL repairs the lane choice during a lane-enable change,
the counting of a verdict that waits at the verdict port, the entry into
a core reset, MISMATCH_POSITION after a transformed dictionary word and
the largest backward distance past an output position of 2^32 (the
`window_full` flag of the boundary record), decodes a long code in two
cycles more than a short one, and narrows one assertion of the table
builder to the header (commit bb8ece7). Run 18 is `make signoff
SIGNOFF_FLAGS=--record` on 8 threads in the clone of run 17
(`runs/ninth_pass.rst`), which began with an empty build folder at commit
d51572b and was brought forward to commit 59a641a; every stage up to the
extraction of the first route was kept by its content hash, and the
repair round, its route, the final stage, the ECO, the views, both
sign-off runs and the own checks ran at commit 59a641a. The ECO raises
the clock from 870 to 900 MHz with 435 Vt swaps and no route. Setup and
hold are met at every corner and mode in both revisions, no pin is over
its slew or capacitance limit, and the own checks pass on both.

Release 1.0 (commit 49d96d8, run 16, `runs/eighth_pass.rst`) had the RTL
before these repairs and is not signed off either, for the same tool row.

## Targets and results

The table below compares the specification's targets with run 18's
measurements, with a column for each revision. Every figure is run 18's,
from the sign-off runs (`build/signoff/full` and `build/signoff/eco`),
from the own checks that `make signoff` runs after each, or from the
flow's logs, unless the run column names another.

| target | limit | base revision, 870 MHz | ECO revision, 900 MHz | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed; open: rtl, a tool row | SIGNOFF OPEN: 28 checks passed (frozen too); open: rtl, a tool row | run 18, `make signoff SIGNOFF_FLAGS=--record` |
| rtl check alone | (stand-in for the open rtl check) | pass, 7 of 7 items: 34,578 of 34,638 registers proved, 60 of 104,970 compare points on 64 random runs of 20,000 cycles without a difference (2,084 s) | pass, 7 of 7 items, the same counts (2,306 s) | run 18's databases, `signoff run --only rtl -j 4`, each with its own `--out` |
| setup slack | 0 at every corner and mode | +6.7 / +229.3 / +288.6 ps at SS / TT / FF in `func`; `shift` +4.53 ns at SS | +10.0 / +210.3 / +269.6 ps at SS / TT / FF in `func` (-31.3 ps on the base at 1.111 ns, by the flow); `shift` as the base | run 18 sign-off |
| hold slack | 0 at every corner and mode | +30.8 / +18.9 / +8.0 ps at SS / TT / FF, both modes | the same | run 18 sign-off |
| insertion delay | 350 ps at every corner | 349.2 / 273.0 / 233.3 ps at SS / TT / FF, on the final SPEF | 349.2 / 273.0 / 233.3 ps | run 18, `make check-own` |
| skew | 80 ps | 49.6 / 38.3 / 37.9 ps at SS / TT / FF | 49.6 / 38.3 / 37.9 ps | run 18, `make check-own` |
| SLVT share | at most 32% of cells | 0.52% (1,075 of 207,550 cells) | 0.73% (1,510 of 207,550 cells) | run 18, `make check-vt` |
| static IR drop | 3% per rail | 0.78% on VDD, 0.76% on VSS | 0.79% on VDD, 0.78% on VSS | run 18 sign-off (macro power from the specification's figures, an estimate) |
| power | (figure) | 109.6 mW at 1.149 ns | 112.2 mW at 1.111 ns | run 18 sign-off, workload activity |
| touched instances | at most 3% | | 435 (0.21% of 207,562), all Vt swaps; macros, pins, outline, tap cells, clock tree and scan chains unchanged; the sign-off's frozen check finds 0 changes | run 18, `scripts/count_touched.py` |
| throughput per lane, workload | at least 0.375 symbols per cycle | 0.4041; a spilled meta-block 0.0947 | 0.4041 (same RTL) | run 18 sign-off bench |
| cells | ceiling 340,000 | 201,256 after synthesis (the sign-off's count); 207,550 placed after repair | 207,550 | run 18 |
| outline | 71,000 to 71,420 um2, 1.55 to 1.65 | core 332.208 x 207.900 um, die 336.528 x 212.220 um (71,418 um2, 1.59:1); starting utilization 57.82% | frozen (0 changes) | run 18 sign-off goals, `make check-floorplan` |
| scan chains | 8, chains 0 to 6 within 10% | shift simulation through all 8 chains (34,389 flops, `core_clk` chains of 4,851 to 4,857) | the same | run 18, `make check-scan` |
| four-state reset | no unknown control output | none in 500 `core_clk` cycles | the same RTL | run 18, `make check-xstate` |
| routing | no violation | the sign-off's routing check passes; 0 violations after the repair round's route | base wires unchanged (no route); routing check passes | run 18 |
| electrical | no pin over its slew or capacitance limit | pass | pass | run 18 sign-off |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 150 of 748 windows) | pass (DRC on 150 of 748 windows) | run 18 sign-off |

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
now sets as constants (`doc/specification.rst`, section 7.1). Four changes
came after the freeze: register matching for the sign-off's RTL comparison
(commit 560f0ce), spilled long-code trees, which the requirements need for
legal meta-blocks beyond the long-code list (commit 6d582c0), the
`insert_pending` flag and the register file's counters (commit 92cafcd),
and the repairs of release 1.1 (commit bb8ece7). No ECO script became
obsolete with run 18's layout: its ECO needed one round without a route
and an empty clock Vt list, and the route session (`flow/scripts/eco_route.tcl`)
and the clock-cell Vt step (`eco/clock_vt.tcl`) stay in each round of
`make eco` for a round that adds cells or swaps a clock cell.

Open (details in `runs/eighth_pass.rst` and `runs/tenth_pass.rst`):
- The rtl check, on both revisions, the only open check (a tool row). It
  fails inside every whole sign-off run (runs 13 to 16 and 18): after a
  second, optimised read of the RTL (44 and 52 minutes after the first in
  run 18), its register matching leaves 39 registers of the RTL and 35 of
  the netlist without a partner, though the names agree, and it then
  reports about 2,506 registers as differing and 20 macro inputs. Run
  alone on the same databases it passes every item (run 18: 34,578 of
  34,638 registers proved, the other 60 compare points on 20,000 random
  cycles without a difference, on both revisions). On run 15's netlist it
  passed beside the mutant check alone and failed as in the whole runs
  with the gate-level simulation check as its only companion (`--only
  gatesim,rtl`). `make rtl-alone` runs it alone on both revisions and
  reads its status from the report.
- Insertion delay of `core_clk` at SS is 349.2 ps against the
  specification's 350 ps, and hold at FF +8.0 ps, both with little margin
  (run 18).
- The repair round's detailed route routes the whole block again (113
  minutes in run 18) and changes every wire. A route of the changed nets
  alone broke no net but stopped twice on an untouched pin without an
  access point (`DRT-1231`, `runs/fifth_pass.rst`, section 3).
- Run 18 is no single-commit run from an empty build folder: its stages
  up to the first route's extraction were built at commit d51572b (run 17)
  and kept by their content hashes at commit 59a641a. A `make signoff`
  from a clean checkout takes about 9.5 hours on 8 threads (run 16).
- The stand-ins for the rtl check are the same check run alone on each
  revision (`make rtl-alone`, each with its own `--out`) and the sign-off's
  gate-level simulation; the project writes no equivalence check of its
  own, since the sign-off's checks are not duplicated.
- The mutant check on release 1.1's RTL and bench (both sign-off runs of
  run 18) catches 28 of 30 mutants over all
  modules and 16 of 20 in control logic, and coverage reaches 98.6% of
  lines and 96.3% of branches. The draw changed with the RTL. Of its six
  survivors, 0, 28, 92, 96 and 108 are proved equivalent by `make proofs`
  (28 by `proof-builder_emit_count`, the others as the earlier draw's 0, 91,
  95 and 104), and 105 is the earlier 102, which changes only behaviour
  that the interface leaves free. Mutant 91 (the sort pass count of a
  simple code not cleared) is caught only from the power-up state, not
  after a reset or a stop inside the sort (`runs/README.rst`, the section
  on the repaired RTL).
- CI at commit 92eccaf, with the bench's two added tests, drew other
  mutants on the same RTL and caught 27 of 30 and 15 of 20. Two of its
  survivors, 8 and 94, have no test or proof yet (`runs/README.rst`, the
  section on two faults of the table builder).
- The twelve bench runs take 47 s together, over the 40 s that the
  sign-off's bench check advises, and CI took 70 minutes at commit 92eccaf.
- Release 1.0's RTL (run 16) had the earlier draw, where survivors 3 and
  102 remained and 0, 91, 95 and 104 are proved equivalent.
- The clock tree uses three taps a lane channel where the plan has two
  (13 to 23 ps less skew, `doc/specification.rst`, section 9).

## Tools

The flow needs OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`, default `/opt/orfs/flow`), yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3 and the `signoff` command, which
is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.
Where the command cannot serve the design, the item stays open in a row of
`signoff/pending` whose reason starts with `tool:`; today that is the rtl
check on both revisions, with `make rtl-alone` and the gate-level
simulation as its stand-ins.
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

## Building and signing off

| command | what it does |
|---|---|
| `make signoff SIGNOFF_FLAGS=--record` | builds every stage whose inputs changed (all from a clean checkout), the base and the ECO revision and both revisions' views, then runs the signoff command and the own checks on the base, then on the ECO revision with the touched count; about 9.5 hours on 8 threads |
| `make views`, `make eco-views` | hand-off views of each revision under `build/views/base` and `build/views/eco` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode, pin order) |
| `make rtl-alone` | the rtl check alone on each revision, each in its own folder, and its status read from the report |
| `make ci` | what `.ci/run` runs (below) |

A stage is rebuilt when its inputs' content changes, not their dates; the
stage hashes hold the build folder's path, so a build folder is resumed
only at the path that made it.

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
