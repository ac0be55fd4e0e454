# brotli_verifier

`brotli_verifier` is the compress-verify decoder of one compression engine of a
web-content compression accelerator. It takes 64-bit meta-block descriptors
from the encoder, decodes each RFC 7932 meta-block in one of four lanes,
compares every decoded command and literal with the encoder's command log read
from the job buffer, and returns a 32-bit verdict per meta-block. A register
port on its own clock holds the lane enables, verdict counters and the first
mismatch. The block is hardened flat in ASAP7 with 12 SRAM macros, at 870 MHz
in the base revision and 900 MHz after a timing ECO.

![Layout of run 9, fillers left out](runs/layout.png)

The block is **not signed off**, in either revision, and release 1.0 has not
been made. Run 7 took the four-lane design from RTL to GDS, views and a whole
sign-off run at 870 MHz (`runs/first_full_pass.rst`), run 9 rebuilt its
clock tree and repair (`runs/second_full_pass.rst`), and run 10 rebuilds the
RTL with spilled long-code trees from synthesis with a repeated clock trunk,
a calibrated wire estimate and timing-driven placement
(`runs/third_pass.rst`). Run 10 was routed with no violation; its repair
round ran out of memory in its detailed route, and its sign-off has not
been run. Each
miss stands in `signoff/pending` with its figure.

## Targets and results

The table below compares the specification's targets with the latest
measurements, with a column for each revision. Each figure names the run
that gave it. Run 9 is the RTL of commit cfb35ad with the back-end scripts
of commit 486fa2b and the finish stage of commit 8ecdcf5. Run 10 is the RTL
of commit 92cafcd with the scripts of this commit (its netlist differs from
the present RTL only in how the register file's counters are indexed).

| target | limit | base revision, 870 MHz | ECO revision, 900 MHz | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | not run on run 10; run 7's `make signoff` ended in SIGNOFF FAIL with 19 checks passed | not run | run 7 |
| setup slack at SS | 0 | -29.1 ps (TNS -0.79 ns) after detailed routing, extracted, before repair (run 9: -76.6 ps) | trial on run 9: -114.6 ps before the round, +0.1 ps by the round's estimate, not routed | run 10, repair stage's extraction |
| hold slack at SS and FF | 0 | +7.1 ps at SS, +1.2 ps at FF after detailed routing, extracted (run 9 sign-off: -36.0 ps at FF) | trial on run 9: -21.8 ps at FF before, +0.1 ps by estimate | run 10, repair stage's extraction |
| insertion delay | 350 ps at every corner | 353.5 / 270.7 / 225.8 ps at SS / TT / FF, global-route parasitics (run 9 extracted: 451.1 ps at SS) | not built | run 10, `check_clock_tree.py` |
| skew | 80 ps | 62.3 / 47.0 / 39.7 ps at SS / TT / FF, global route | not built | run 10 |
| SLVT share | at most 32% of cells | 703 clock cells and setup repair, about 1% (run 9: 0.68%) | 0.98% after the trial round | tree stage on run 9's placement; trial |
| touched instances | at most 3% | | 1,591 (0.83%) in the trial on run 9, unrouted | eco trial |
| throughput per lane, workload | at least 0.375 symbols per cycle | 0.3954; a spilled meta-block 0.0918 | same RTL | sign-off bench, commit 13363b1 |
| cells | ceiling 340,000 | 182,767 after synthesis without ABC's buffers | | run 10 floorplan |
| outline | frozen, 1.6:1 | core 332.208 x 207.900 um, die 336.528 x 212.220 um (71,418 um2, 1.59:1), starting utilization 56.54% | frozen | run 10 floorplan |
| scan chains | 8, chains 0 to 6 within 10% | shift simulation through every chain of run 7's final netlist | frozen | run 7, `make check-scan` |
| four-state reset | no unknown control output | none in 500 cycles | same RTL | `make check-xstate`, commit 13363b1 |
| routing | no violation | 0 after detailed routing (114 minutes) | | run 10 detailed route |
| clock-pin slew | 60 ps at TT | every `core_clk` pin at or under 60 ps at TT and SS on global-route parasitics of the new tree; run 9: 68.1 ps | | tree runs on run 9's placement |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 150 of 748 windows) | not run | run 7 sign-off |
| static IR drop | 3% per rail | 0.83% on VDD and VSS (macro power from the specification's figures, an estimate) | not run | run 7 sign-off |

## Status

Closed: the interface and specification (`doc/`), the reference model and
the project's own encoder with generated test streams (`model/`,
`tests/cases/`), the RTL of every unit with the spilled-tree path, the
self-checking testbench (`tb/`) with runs for spilled trees, constraints for
the `func` and `shift` modes, every stage of the flow from synthesis to GDS,
the hand-off views of each revision (`make views`, `make revision-views`),
the ECO scripts (`eco/`) and the project's own checks, each seen to fail on
a bad input (`runs/own_checks.rst`).

The RTL was frozen at commit cfb35ad with the outline above, which the flow
now sets as constants (`doc/specification.rst`, section 7.1). Three changes
came after the freeze: register matching for the sign-off's RTL comparison
(commit 560f0ce), spilled long-code trees, which the requirements need for
legal meta-blocks beyond the long-code list (commit 6d582c0), and the
`insert_pending` flag and the register file's counters (commit 92cafcd).

Open (details in `signoff/pending`, `runs/third_pass.rst`):
- Run 10 is not finished: the repair round after routing, fill, GDS,
  views and the sign-off remain. No routed database of the
  present RTL exists yet, so setup, hold, insertion, skew, slew and the rtl
  check of a layout are open.
- The repair round after routing (`flow/scripts/repair.tcl`,
  `flow/scripts/eco_round.tcl`) routes only the nets that it touches. On
  run 10 it met setup and hold by its own estimate, and was then ended by
  the kernel at 28 GB in its detailed route, where the other 204,228 nets
  are held as 8.0 million obstruction shapes.
- The ECO revision at 900 MHz has a script and a trial count, but no routed
  round and no database.
- Mutant survivors 0, 3, 95 and 102 remain, with their reasons
  (`runs/README.rst`); 91 and 104 are proved equivalent (`make proofs`).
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
