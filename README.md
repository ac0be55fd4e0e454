# brotli_verifier

`brotli_verifier` is the compress-verify decoder of one compression engine of a
web-content compression accelerator. It takes 64-bit meta-block descriptors
from the encoder, decodes each RFC 7932 meta-block in one of four lanes,
compares every decoded command and literal with the encoder's command log read
from the job buffer, and returns a 32-bit verdict per meta-block. A register
port on its own clock holds the lane enables, verdict counters and the first
mismatch. The block is hardened flat in ASAP7 with 12 SRAM macros, at 870 MHz
in the base revision and 900 MHz after a timing ECO.

![Layout of run 13, fillers left out](runs/layout.png)

The block is **not signed off**, in either revision, and release 1.0 has not
been made. Run 16 (`runs/eighth_pass.rst`) is `make signoff` from a clean
checkout: it rebuilt the base at 870 MHz (run 13, `runs/sixth_pass.rst`)
and the ECO revision at 900 MHz (run 15, `runs/seventh_pass.rst`: 888 Vt
swaps, 0.43% of instances, no route) byte for byte but for dates. Its
base sign-off gave SIGNOFF OPEN: 27 checks passed, setup and hold met at
every corner and mode (+6.7 ps at SS, +11.0 ps at FF), and the only open
check is rtl, a tool row in `signoff/pending`. The rtl check's verdict on
one netlist depends on the checks that run beside it: alone it passes
every item, inside every whole sign-off run it reads the RTL again
optimised and fails, and on run 15's netlist the gate-level simulation
check as its only companion brings the same failure. The ECO revision's
sign-off run from the same clone is described below as far as it went.

## Targets and results

The table below compares the specification's targets with the latest
measurements, with a column for each revision. Run 16 is `make signoff
SIGNOFF_FLAGS=--record` in a clean clone: every stage was built from
commit 4e0ae8f on 8 threads, and the sign-off runs ran after the clone was
brought forward to commit 49c1b63, whose changes are the sign-off
configuration's patience and pending rows and no stage's input
(`runs/eighth_pass.rst`, sections 3 and 4). Its base equals run 13's
and its ECO revision run 15's byte for byte but for dates. Run 15 is
`make eco` with its default settings on run 13's final database, on 8
threads.

| target | limit | base revision, 870 MHz | ECO revision, 900 MHz | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed; open: rtl, a tool row (alone the check passes every item on the same netlist) | SIGNOFF FAIL, 26 checks passed: rtl fails and equiv leaves 20 registers undecided inside the whole run, and each passed every item alone on the same database; slack and record failed only on stale pending rows, since removed | run 16, `make signoff SIGNOFF_FLAGS=--record` (base); run 15, `make eco-signoff SIGNOFF_FLAGS=--record` |
| setup slack | 0 at every corner and mode | +6.7 / +224.9 / +295.2 ps at SS / TT / FF in `func`, met in `shift` | met at every corner and mode by the sign-off, +2.9 ps at SS in `func` (-31.3 ps on the base at 1.111 ns, 888 Vt swaps) | run 16 sign-off; run 15 sign-off |
| hold slack | 0 at every corner and mode | +16.9 / +16.2 / +11.0 ps at SS / TT / FF in both modes | met at every corner and mode by the sign-off, +11.0 ps at FF | run 16 sign-off; run 15 sign-off |
| insertion delay | 350 ps at every corner | 348.3 / 271.7 / 232.6 ps at SS / TT / FF, extracted | 348.3 / 271.7 / 232.6 ps at SS / TT / FF, extracted | run 13 (`make signoff-base`, own checks pass) and run 15 (`make eco-signoff`), `make check-own` on each final SPEF |
| skew | 80 ps | 48.2 / 37.3 / 37.1 ps at SS / TT / FF | 48.2 / 37.3 / 37.1 ps at SS / TT / FF | run 13 and run 15, `make check-own` |
| SLVT share | at most 32% of cells | 0.60% (1,249 of 207,062 cells) | 1.03% (2,137 of 207,062 cells) | run 13 final stage; run 15, `make check-vt` |
| touched instances | at most 3% | | 888 (0.43% of 207,074), all Vt swaps; macros, pins, outline, tap cells, clock tree and scan chains unchanged | run 15, `make eco-count` |
| throughput per lane, workload | at least 0.375 symbols per cycle | 0.3954; a spilled meta-block 0.0918 | same RTL | run 13 sign-off bench |
| cells | ceiling 340,000 | 200,881 after synthesis (sign-off count); 207,062 placed after repair | 207,062 | run 13 |
| outline | frozen, 1.6:1 | core 332.208 x 207.900 um, die 336.528 x 212.220 um (71,418 um2, 1.59:1) | frozen (the sign-off's frozen check passes) | run 13 sign-off goals; run 15 sign-off |
| scan chains | 8, chains 0 to 6 within 10% | shift simulation through all 8 chains (34,447 flops, `core_clk` chains of 4,863 to 4,866) | same chains and counts, on run 15's database | run 13 and run 15, `make check-scan` |
| four-state reset | no unknown control output | none in 500 cycles | same RTL | `make check-xstate` |
| routing | no violation | 0 after the repair round's route (112.7 minutes); the sign-off's routing check passes | base wires unchanged (no route); the sign-off's routing check passes | run 13; run 15 sign-off |
| electrical | no pin over its slew or capacitance limit | pass (no pin over its limits) | pass | run 13 sign-off; run 15 sign-off |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 150 of 748 windows) | pass (DRC on 150 of 748 windows) | run 13 sign-off; run 15 sign-off |
| static IR drop, power | 3% per rail | pass on VDD and VSS, 109.46 mW (macro power from the specification's figures, an estimate) | pass, 0.79% on VDD and 0.77% on VSS, 112.1 mW at 1.111 ns (macro power an estimate) | run 13 sign-off; run 15 sign-off |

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

Open (details in `runs/sixth_pass.rst`, `runs/seventh_pass.rst`, `runs/eighth_pass.rst`):
- The rtl check fails inside every whole sign-off run (runs 13 to 16, run
  16 from a clean checkout): its register matching, after a second,
  optimised read of the RTL, leaves 40 registers of the RTL and 36 of the
  netlist without a partner, though the names agree, and then reports
  about 2,578 registers as differing. Run alone on the same databases
  (`signoff run --only rtl`) it passed every item (runs 13 and 15, and on
  run 15 again in 2,159 s beside run 16's sign-off: 34,638 of 34,694
  registers proved, the other 56 compare points on 20,000 random cycles
  without a difference). With the gate-level simulation check as its only
  companion (`--only gatesim,rtl`, run 15's netlist) it fails as in the
  whole runs. Gate-level simulation passes 24 of 24 on both revisions.
  The check stays a tool row in `signoff/pending` for both revisions.
- The equivalence check left 20 registers undecided inside the whole runs
  of runs 12 to 15 (each lane's `entry_total[6]` and `row_lengths[60..63]`)
  and proved every register alone; inside run 16's base sign-off it proved
  all 34,467 registers, so the base's row was removed. The ECO's row stays
  until its whole run is judged.
- Setup at 900 MHz is +2.9 ps at SS, under the ECO's own 10 ps margin;
  the worst path starts at a macro whose timing view is typical only.
- The repair round's detailed route routes the whole block again (113
  minutes) and changes every wire. A route of the changed nets alone broke
  no net but stopped twice on an untouched pin without an access point
  (`DRT-1231`, `runs/fifth_pass.rst`, section 3).
- Run 16 is the first `make signoff` from a clean checkout: it rebuilt
  both revisions byte for byte but for dates in about 5.3 hours, and its
  base sign-off took 108 minutes; its stages were built at commit 4e0ae8f
  and its sign-off runs ran at commit 49c1b63 in the same clone
  (`runs/eighth_pass.rst`, sections 3 and 4).
- The stand-ins for the rtl and equiv checks are the same checks run alone
  (`signoff run CONFIG --only rtl` and `--only equiv`, each with its own
  `--out`) and the gate-level simulation; the project writes no
  equivalence check of its own, since the sign-off's checks are not
  duplicated.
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
