# brotli_verifier

`brotli_verifier` is the compress-verify decoder of one compression engine of a
web-content compression accelerator. It takes 64-bit meta-block descriptors
from the encoder, decodes each RFC 7932 meta-block in one of four lanes,
compares every decoded command and literal with the encoder's command log read
from the job buffer, and returns a 32-bit verdict per meta-block. A register
port on its own clock holds the lane enables, verdict counters and the first
mismatch. The block is hardened flat in ASAP7 with 12 SRAM macros, at 870 MHz
in the base revision and 900 MHz after a timing ECO.

![Placement of the trial netlist](runs/placement.png)

The block is **not signed off**. The RTL passes all eleven runs of the
testbench, and the full four-lane design places at 1.149 ns within the trial
target (WNS -17.8 ps). It is about 3.4 times the planned 50,000 cells, and
routing and the full sign-off are not done yet (see below and `runs/`).

## Targets and results

The table below compares the specification's targets with the latest
measurements. Each figure names the run that gave it.

| target | limit | measured | run |
|---|---|---|---|
| core clock, base revision | 1.149 ns | WNS -17.8 ps, TNS -0.7 ns after placement and setup repair (ideal clocks) | run 5, runs/placement_repair.rst |
| placement target of the trial netlist | WNS no worse than -57 ps | -17.8 ps, met | same |
| throughput per lane, workload | at least 0.375 symbols per cycle | 0.3954 | `signoff --only bench`, run workload, commit cfb35ad |
| cells | about 50,000 (ceiling 100,000) | 169,749 after synthesis without ABC's buffers, 179,750 placed | run 5 |
| starting utilization | 54% | 53.95% | run 5 |
| outline | 1.6:1, long side east-west | core 332.2 x 207.9 um (1.60:1) | run 5 |
| SLVT share | at most 32% of cells | 0.32% after setup repair | `make check-vt` on run 5 |
| scan chains | 8, chains 0 to 6 within 10% | 6 x 4,515 and 4,513 on core_clk, 388 on csr_clk | `make check-scan` on run 5 |
| four-state reset | no unknown control output | none in 500 cycles | `make check-xstate` |
| insertion delay, skew | 350 ps, 80 ps | 331.8 to 386.3 ps, 54.5 ps at SS, placement parasitics, on run 3's database: insertion not met | run 6, runs/first_clock_tree.rst |
| setup and hold at SS and FF | specification | after the tree, setup -54.5 ps at SS, hold -94.1 ps (worse of SS and FF) with 17,375 hold buffers, on run 3's database | run 6 |
| routing, IR drop, DRC, LVS | specification | global route did not converge in run 6; not run further | run 6 |
| ECO revision at 900 MHz | 1.111 ns, at most 3% of instances touched | not run yet | |

## Status

Closed: the interface and specification (`doc/`), the reference model and the
project's own encoder with generated test streams (`model/`, `tests/cases/`),
the RTL of every unit, the self-checking testbench (`tb/`), constraints for
the `func` and `shift` modes, the flow through global placement, and the
project's own checks.

Open:
- The design is 169,749 cells after synthesis against the planned 50,000
  and the specification's ceiling of 100,000. By the plan's rule the
  specification was corrected to the synthesized size with `LANES` at 4
  (`doc/specification.rst`, section 11).
- Mutants meet both bars (see `runs/README.rst`). The survivors left are
  listed there with the reason each is thought to change nothing at the
  ports; that reasoning rests on simulation, not on a proof.
- Long codes beyond the long-code list get the not-verifiable verdict,
  which the requirements allow only beyond the tree and block-type counts
  (`doc/design_review.rst`, finding 12).
- The back-end stages (`make cts grt route finish gds views`, and
  `make signoff` over all of them) are written, but only the clock tree
  and a global route have run, on run 3's older database. The insertion
  delay missed 350 ps by up to 36 ps, hold repair needed 17,375 buffers and
  left -94 ps, and global routing did not converge (runs/first_clock_tree.rst).
  Detailed routing, GDS, the hand-off views, the full sign-off and the ECO
  revision are not built yet, and the RTL is not frozen.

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
