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

**The RTL of this commit is laid out in run 17, which is not signed off
yet.** The RTL repairs the lane choice during a lane-enable change, the
counting of a verdict that waits at the verdict port, the entry into a core
reset, MISMATCH_POSITION after a transformed dictionary word and the
largest backward distance past an output position of 2^32 (the
`window_full` flag of the boundary record), decodes a long code in two
cycles more than a short one, and narrows one assertion of the table
builder to the header. Run 17 (`runs/ninth_pass.rst`, `make signoff` in a
clean clone) built the base revision through its detailed route and repair
round with 0 route violations. Its final stage read setup +5.4 ps at SS and
hold +5.4 ps at FF after 39 Vt swaps, with 12 pins of one net 0.1 to 1.4 ps
over their slew limit, and its ECO revision and both sign-off runs have not
run. Every layout figure below is run 16's, made from the RTL of release
1.0, and holds for that release only. The function checks (`make ci`) run
on this commit's RTL.

**Release 1.0 is commit 49d96d8, and it is not signed off.** Both revisions
end in SIGNOFF OPEN: every
check of the signoff command passes but one, the rtl check, which is open
on a tool row in `signoff/pending` (28 of 29 judged checks pass on the ECO
revision, 27 of 28 on the base). `signoff run --release` needs nothing
open and was not run. The rtl check's verdict on one netlist depends on
the checks that run beside it: alone (`make rtl-alone`) it passes every
item, inside every whole sign-off run it reads the RTL a second time,
optimised, and fails, and with the gate-level simulation check as its
only companion it fails the same way. The stand-ins are its runs alone
and the gate-level simulation (24 of 24 on both revisions).

Run 16 (`runs/eighth_pass.rst`) is the release run: `make signoff
SIGNOFF_FLAGS=--record` in a clean clone, with an empty build folder, on 8
threads. It built every stage at commit 4e0ae8f, and ran the two
sign-off runs and the project's own checks after the clone was brought
forward to commit 49c1b63, which changed the sign-off configuration's
patience and pending rows and no stage's input. It rebuilt run 13's base
(`runs/sixth_pass.rst`) and run 15's ECO revision (`runs/seventh_pass.rst`)
byte for byte but for dates. Commit 49d96d8 keeps every build input of
commit 4e0ae8f (`make rtl-alone` at commit d52bc63 kept every stage by its
content hash, and later commits change documents only), adds `make
rtl-alone` and its status script, and differs from commit 49c1b63's
sign-off configuration only in `signoff/pending`: the equiv rows, which
covered no miss in run 16, are gone, and the rtl rows name run 16's
evidence. The ECO raises the clock from 870 to 900
MHz with 888 Vt swaps (0.43% of instances) and no route. Setup and hold
are met at every corner and mode in both revisions, and the own checks
pass on both.

## Targets and results

The table below compares the specification's targets with run 16's
measurements, with a column for each revision. Every figure is run 16's,
from the sign-off runs (`build/signoff/full` and `build/signoff/eco`),
from the own checks that `make signoff` runs after each, or from the
flow's logs, unless the run column names another. Run 16's stages were
built from commit 4e0ae8f and its sign-off runs ran at commit 49c1b63.

| target | limit | base revision, 870 MHz | ECO revision, 900 MHz | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 checks passed; open: rtl, a tool row | SIGNOFF OPEN: 28 checks passed (frozen too); open: rtl, a tool row | run 16, `make signoff SIGNOFF_FLAGS=--record` |
| rtl check alone | (stand-in for the open rtl check) | pass, 7 of 7 items: 34,638 of 34,694 registers proved, 56 compare points on 64 random runs of 20,000 cycles without a difference (2,160 s) | pass, 7 of 7 items, the same counts (2,121 s) | run 16's clone at commit d52bc63, `make rtl-alone` |
| setup slack | 0 at every corner and mode | +6.7 / +224.9 / +295.2 ps at SS / TT / FF in `func`; `shift` +4.52 ns at SS | +2.9 / +205.9 / +276.2 ps at SS / TT / FF in `func` (-31.3 ps on the base at 1.111 ns); `shift` as the base | run 16 sign-off |
| hold slack | 0 at every corner and mode | +16.9 / +16.2 / +11.0 ps at SS / TT / FF, both modes | +16.9 / +16.2 / +11.0 ps at SS / TT / FF, both modes | run 16 sign-off |
| insertion delay | 350 ps at every corner | 348.3 / 271.7 / 232.6 ps at SS / TT / FF, on the final SPEF | 348.3 / 271.7 / 232.6 ps | run 16, `make check-own` |
| skew | 80 ps | 48.2 / 37.3 / 37.1 ps at SS / TT / FF | 48.2 / 37.3 / 37.1 ps | run 16, `make check-own` |
| SLVT share | at most 32% of cells | 0.60% (1,249 of 207,062 cells) | 1.03% (2,137 of 207,062 cells) | run 16, `make check-vt` |
| static IR drop | 3% per rail | 0.78% on VDD, 0.76% on VSS | 0.79% on VDD, 0.77% on VSS | run 16 sign-off (macro power from the specification's figures, an estimate) |
| power | (figure) | 109.46 mW at 1.149 ns | 112.06 mW at 1.111 ns | run 16 sign-off, workload activity |
| touched instances | at most 3% | | 888 (0.43% of 207,074), all Vt swaps; macros, pins, outline, tap cells, clock tree and scan chains unchanged; the sign-off's frozen check finds 0 changes | run 16, `scripts/count_touched.py` |
| throughput per lane, workload | at least 0.375 symbols per cycle | 0.3954; a spilled meta-block 0.0918 (this commit's RTL: 0.4041 and 0.0947, bench only) | 0.3954 (same RTL) | run 16 sign-off bench; this commit's figures from `signoff run --only design,bench` |
| cells | ceiling 340,000 | 200,881 after synthesis (the sign-off's count); 207,062 placed after repair | 207,062 | run 16 |
| outline | 71,000 to 71,420 um2, 1.55 to 1.65 | core 332.208 x 207.900 um, die 336.528 x 212.220 um (71,418 um2, 1.59:1); starting utilization 57.79% | frozen (0 changes) | run 16 sign-off goals, `make check-floorplan` |
| scan chains | 8, chains 0 to 6 within 10% | shift simulation through all 8 chains (34,447 flops, `core_clk` chains of 4,863 to 4,866) | the same | run 16, `make check-scan` |
| four-state reset | no unknown control output | none in 500 `core_clk` cycles | the same RTL | run 16, `make check-xstate` |
| routing | no violation | the sign-off's routing check passes; 0 violations after the repair round's route | base wires unchanged (no route); routing check passes | run 16 |
| electrical | no pin over its slew or capacitance limit | pass | pass | run 16 sign-off |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 150 of 748 windows) | pass (DRC on 150 of 748 windows) | run 16 sign-off |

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

Open (details in `runs/sixth_pass.rst`, `runs/seventh_pass.rst`, `runs/eighth_pass.rst`, `runs/ninth_pass.rst`):
- Run 17, the layout of this commit's RTL (`runs/ninth_pass.rst`): the
  ECO revision at 900 MHz, both sign-off runs, the views and the own checks
  have not run. Its base has 12 pins of one net 0.1 to 1.4 ps over their
  slew limit after the final Vt swaps and hold +5.4 ps at FF (run 16: no
  pin over and +11.0 ps), both by the flow's extraction. Mending them needs
  a change in the repair round and a new detailed route.
- The rtl check, on both revisions, the only open check (a tool row). It
  fails inside every whole sign-off run (runs 13 to 16): after a second,
  optimised read of the RTL, its register matching leaves 40 registers of
  the RTL and 36 of the netlist without a partner, though the names agree,
  and it then reports about 2,578 registers as differing. Run alone on the
  same databases it passed every item (runs 13 and 15, and on run 15 again
  in 2,159 s beside run 16's sign-off: 34,638 of 34,694 registers proved,
  the other 56 compare points on 20,000 random cycles without a
  difference), and beside the mutant check alone it passed too; with the
  gate-level simulation check as its only companion (`--only
  gatesim,rtl`) it fails as in the whole runs. `make rtl-alone` runs it
  alone on both revisions and reads its status from the report.
- The equivalence check left 20 registers undecided inside the whole runs
  of runs 12 to 15 and proved every register alone; inside both of run
  16's whole runs it proved all 34,467 registers, so its rows were
  removed from `signoff/pending`.
- Setup at 900 MHz is +2.9 ps at SS, under the ECO's own 10 ps margin;
  the worst path starts at a macro whose timing view is typical only.
- The repair round's detailed route routes the whole block again (113
  minutes) and changes every wire. A route of the changed nets alone broke
  no net but stopped twice on an untouched pin without an access point
  (`DRT-1231`, `runs/fifth_pass.rst`, section 3).
- Run 16 is the first `make signoff` from a clean checkout that reached
  its end: about 5.3 hours of builds and 4.2 hours of sign-off runs and own
  checks on 8 threads. Its stages were built at commit 4e0ae8f and its
  sign-off runs ran at commit 49c1b63, in the same clone, since the build
  folder's stage hashes hold its path (`runs/eighth_pass.rst`, sections 3
  and 4).
- The stand-ins for the rtl check are the same check run alone on each
  revision (`make rtl-alone`, each with its own `--out`) and the sign-off's
  gate-level simulation; the project writes no equivalence check of its
  own, since the sign-off's checks are not duplicated.
- The mutant check on this commit's RTL and bench (`signoff run --only
  design,bench,coverage,mutants -j 4`) catches 28 of 30 mutants over all
  modules and 16 of 20 in control logic, and coverage reaches 98.6% of
  lines and 96.3% of branches. The draw changed with the RTL. Of its six
  survivors, 0, 28, 92, 96 and 108 are proved equivalent by `make proofs`
  (28 by `proof-builder_emit_count`, the others as the earlier draw's 0, 91,
  95 and 104), and 105 is the earlier 102, which changes only behaviour
  that the interface leaves free. Mutant 91 (the sort pass count of a
  simple code not cleared) is caught only from the power-up state, not
  after a reset or a stop inside the sort (`runs/README.rst`, the section
  on the repaired RTL).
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
