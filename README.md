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

The block is **not signed off**. Run 7 took the four-lane design from RTL to
GDS, views and a whole sign-off run at 870 MHz (runs/first_full_pass.rst).
The function, equivalence, gate-level, DRC, LVS, power and grid checks pass.
Run 9 rebuilt it from the clock tree with two taps a lane channel, released
hold strips, input buffers and a gap in the macro stacks
(runs/second_full_pass.rst): skew, the routing check and the placement
check are met now, while setup, hold, the clock insertion delay
and clock-pin slew are not, and
the design is 3.4 times the planned 50,000 cells. Each miss stands in
`signoff/pending` with its figure.

## Targets and results

The table below compares the specification's targets with the latest
measurements. Each figure names the run that gave it. Run 7 is the RTL of
commit cfb35ad with the back-end scripts of commit 18b69be and the finish
stage of commit 91e2b50. Run 9 is the same RTL with the scripts of commit
486fa2b and the finish stage of commit 8ecdcf5, without the repair stage.

| target | limit | measured | run |
|---|---|---|---|
| core clock, base revision | 1.149 ns | setup -76.6 ps at SS (TNS -16.0 ns), hold -21.8 ps, extracted, not met; sign-off of run 7: setup -89.1 ps, hold -73.4 ps at FF | run 9, finish stage; run 7, `make signoff` |
| throughput per lane, workload | at least 0.375 symbols per cycle | 0.3954 | CI on commit 560f0ce, sign-off bench |
| cells | about 50,000 (ceiling 100,000, sign-off bar 150,000) | 169,740 after synthesis without buffers and ties | run 9, sign-off size |
| starting utilization | 54% | 53.95% | run 5 |
| outline | 1.6:1, long side east-west | core 332.2 x 207.9 um (1.60:1), die 336.5 x 212.2 um | run 7 |
| SLVT share | at most 32% of cells | 0.68% (1,302 of 192,077 cells) | run 9, `make check-vt` |
| scan chains | 8, chains 0 to 6 within 10% | 6 x 4,515 and 4,513 on core_clk, 388 on csr_clk; shift simulation passes through every chain of the final netlist | run 7, `make check-scan` |
| four-state reset | no unknown control output | none in 500 cycles | CI on commit 560f0ce |
| insertion delay, skew | 350 ps, 80 ps | `core_clk` insertion 451.1 ps and skew 47.5 ps at SS (376.1 and 43.6 at TT, 340.5 and 43.9 at FF), insertion not met; `csr_clk` 160.2 ps and 16.0 ps | run 9, `make check-clock-tree` with the routed SPEF |
| routing | no violation | pass (0 after detailed routing) | run 9, sign-off routing |
| clock-pin slew | 60 ps at TT | 68.1 ps (28 of 31,995 pins over) | run 9, sign-off clocks |
| placement | legal | pass | run 9, sign-off placement |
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

The RTL was frozen at the RTL of commit cfb35ad, with the outline above
(`doc/specification.rst`, section 7.1). Commit 560f0ce changed it once
after the freeze, for the sign-off comparison of the layout with the RTL,
which failed on the synthesized netlist as on the layout
(runs/second_full_pass.rst, section 5). Runs 7 and 9 are of the frozen RTL;
the next run rebuilds from synthesis.

Open (details in `signoff/pending` and `runs/second_full_pass.rst`):
- Setup and hold after routing. The repair stage on the routed database
  (`flow/scripts/repair.tcl`) ran its repair in run 9, but its detailed
  route took up every net (2.76 million violations in its first iteration,
  40 GB) and was stopped.
- Clock insertion delay: 451.1 ps at SS against 350 ps, most of it in the
  five trunk inverters up to the tap outputs. The north port registers
  arrive late at FF, where wires weigh more than cells, which hold repair
  after the tree could not fully mend.
- The registers that the RTL match reports: the RTL change is in, the
  layout is not rebuilt from it yet.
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
