# brotli_verifier

`brotli_verifier` is the compress-verify decoder of one compression engine of a
web-content compression accelerator. It takes 64-bit meta-block descriptors
from the encoder, decodes each RFC 7932 meta-block in one of four lanes,
compares every decoded command and literal with the encoder's command log read
from the job buffer, and returns a 32-bit verdict per meta-block. A register
port on its own clock holds the lane enables, verdict counters and the first
mismatch. The block is hardened flat in ASAP7 with 12 SRAM macros, at 870 MHz
in the base revision and 900 MHz after a timing ECO.

![Layout of run 7, fillers left out](runs/layout.png)

The block is **not signed off**. Run 7 took the four-lane design from RTL to
GDS, views and a whole sign-off run at 870 MHz (runs/first_full_pass.rst).
The function, equivalence, gate-level, DRC, LVS, power and grid checks pass.
Timing, routing, the clock insertion and skew limits and clock-pin slew are
not met yet, and the design is 3.4 times the planned 50,000 cells. Each miss
stands in `signoff/pending` with its figure.

## Targets and results

The table below compares the specification's targets with the latest
measurements. Each figure names the run that gave it. Run 7 is the RTL of
commit cfb35ad with the back-end scripts of commit 18b69be and the finish
stage of commit 91e2b50.

| target | limit | measured | run |
|---|---|---|---|
| core clock, base revision | 1.149 ns | setup -89.1 ps at SS (679 endpoints), hold -73.4 ps at FF (3,875 endpoints), not met | run 7, `make signoff` |
| flow's own slack after detailed route | | setup -89.1 ps at SS, hold -73.4 ps at FF (extracted) | run 7, finish stage |
| throughput per lane, workload | at least 0.375 symbols per cycle | 0.3954 | run 7, sign-off bench |
| cells | about 50,000 (ceiling 100,000, sign-off bar 150,000) | 169,740 after synthesis without buffers and ties | run 7, sign-off size |
| starting utilization | 54% | 53.95% | run 5 |
| outline | 1.6:1, long side east-west | core 332.2 x 207.9 um (1.60:1), die 336.5 x 212.2 um | run 7 |
| SLVT share | at most 32% of cells | 0.46% (873 of 191,217 cells) | run 7, `make check-vt` |
| scan chains | 8, chains 0 to 6 within 10% | 6 x 4,515 and 4,513 on core_clk, 388 on csr_clk; shift simulation passes through every chain of the final netlist | run 7, `make check-scan` |
| four-state reset | no unknown control output | none in 500 cycles | `make check-xstate` |
| insertion delay, skew | 350 ps, 80 ps | insertion 475.7 ps and skew 106.3 ps at SS (411.8 and 106.6 at TT, 383.6 and 112.5 at FF), not met; `csr_clk` 160.5 ps and 27.0 ps | run 7, `make check-clock-tree` with the final SPEF |
| routing | no violation | 7 router markers (4 M4 spacing at the macro stacks, 3 on the `core_clk` pin) | run 7 |
| DRC, LVS | no error beyond a stock block's | pass (DRC on 150 of 748 windows; LVS traced to the cells' pins) | run 7, sign-off |
| static IR drop | 3% per rail | 0.83% on VDD and on VSS, fed at the block's M9 pins (macro power from the specification's figures, an estimate) | run 7, sign-off |
| ECO revision at 900 MHz | 1.111 ns, at most 3% of instances touched | not run yet | |

## Status

Closed: the interface and specification (`doc/`), the reference model and the
project's own encoder with generated test streams (`model/`, `tests/cases/`),
the RTL of every unit, the self-checking testbench (`tb/`), constraints for
the `func` and `shift` modes, every stage of the flow from synthesis to GDS
and the hand-off views, and the project's own checks, each seen to fail on a
bad input (`runs/own_checks.rst`).

The RTL is frozen at the RTL of commit cfb35ad, with the outline above
(`doc/specification.rst`, section 7.1).

Open (details in `signoff/pending` and `runs/first_full_pass.rst`):
- Setup and hold after routing. The repair stage on the routed database
  (`flow/scripts/repair.tcl`) is in the flow but has not run through its
  detailed route yet.
- Clock insertion delay. The lane branches of the trunk are slow at their
  far end, and every branch is balanced to the latest.
- Clock-pin slew at TT, the `scan_en` slew at the split clock gates, the
  seven router markers, the end caps that the placement check counts
  outside the rows, and the registers that the RTL match reports, each in
  `signoff/pending`.
- The design is 169,740 cells against the planned 50,000 and the
  specification's ceiling of 100,000 (`doc/specification.rst`, section 11).
- Long codes beyond the long-code list get the not-verifiable verdict,
  which the requirements allow only beyond the tree and block-type counts
  (`doc/design_review.rst`, finding 12).
- The ECO revision at 900 MHz is not built.

## Tools

The flow needs OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`, default `/opt/orfs/flow`), yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 and the `signoff` command, which
is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.
Python packages for the model tests are in `model/requirements.txt`.

## Test command

`.ci/run` installs what it needs and runs

    make ci

which runs the model tests, `signoff run signoff/brotli_verifier.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through
placement and setup repair with its floorplan, constraint, macro and supply
checks, `signoff run --early` on the placed database, and the four-state
reset simulation. The function checks and the flow run side by side.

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
| `signoff/` | sign-off configuration, locked limits and pending rows |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the layout picture |
