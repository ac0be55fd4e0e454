#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_scan.py : scan chain structure and shift simulation
# -----------------------------------------------------------------------------
# Run from the project root: scripts/check_scan.py --odb DATABASE [--out FOLDER]
import argparse
import os
import re
import shutil
import subprocess
import sys

CHAINS          = 8
CORE_CHAINS     = range(0, 7)
CSR_CHAIN       = 7
BALANCE         = 0.10
PATTERN_MARGIN  = 256
THREADS         = 3

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def stop(message):
    print(f"check_scan: FAIL {message}")
    sys.exit(1)


def run(command, log, time_limit, env=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=time_limit, env=env)
    except FileNotFoundError:
        stop(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} ran past {time_limit} s (see {log})")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().strip().splitlines()[-15:]
        print("\n".join(tail))
        stop(f"{command[0]} stopped with status {result.returncode} (see {log})")


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", default="build/checks/scan")
arguments = parser.parse_args()

for path in (arguments.odb, "tb/scan_shift_tb.sv", "scripts/scan_trace.tcl", "scripts/cell_models.py"):
    if not os.path.isfile(path):
        stop(f"{path} not found")
out = arguments.out
os.makedirs(out, exist_ok=True)
for stale in ("chains.txt", "netlist.v", "cells.v", "scan_shift.txt"):
    if os.path.exists(os.path.join(out, stale)):
        os.remove(os.path.join(out, stale))

# =============================================================================
# Trace and netlist
# =============================================================================
environment = dict(os.environ, SCAN_ODB=arguments.odb, SCAN_OUT=out)
run(["openroad", "-threads", str(THREADS), "-no_init", "-no_splash", "-exit", "scripts/scan_trace.tcl"],
    os.path.join(out, "trace.log"), 600, environment)

for written in ("chains.txt", "netlist.v"):
    if not os.path.isfile(os.path.join(out, written)):
        stop(f"scan_trace.tcl wrote no {written}")

chains = {}
unchained = []
scan_flops = None
with open(os.path.join(out, "chains.txt")) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "scan_flops" and len(fields) == 2:
            scan_flops = int(fields[1])
        elif fields[0] == "unchained" and len(fields) == 2:
            unchained.append(fields[1])
        elif fields[0] == "chain" and len(fields) == 14:
            values = dict(zip(fields[2::2], fields[3::2]))
            chains[int(fields[1])] = {
                "length":      int(values["length"]),
                "inversions":  int(values["inversions"]),
                "end":         values["end"],
                "domains":     values["domains"].split(","),
                "first_stage": values["tail_first_stage"] == "1",
                "tail":        values["tail"],
            }
        else:
            stop(f"cannot read line of chains.txt: {line.rstrip()}")
if scan_flops is None:
    stop("chains.txt has no scan flop count")

# =============================================================================
# Structure
# =============================================================================
print("structure")
if sorted(chains) != list(range(CHAINS)):
    fail(f"scan inputs {sorted(chains)}, expected 0 to {CHAINS - 1}")
for index, chain in sorted(chains.items()):
    if chain["end"] != f"scan_out[{index}]":
        fail(f"chain {index} ends at {chain['end']}, not at scan_out[{index}]")
    if chain["length"] == 0:
        fail(f"chain {index} holds no flops")
    wanted = "csr_clk" if index == CSR_CHAIN else "core_clk"
    if chain["domains"] != [wanted]:
        fail(f"chain {index} is clocked from {','.join(chain['domains'])}, planned {wanted}")
    if chain["first_stage"]:
        fail(f"chain {index} ends on the synchronizer first stage {chain['tail']}")
if unchained:
    fail(f"{len(unchained)} scan flops are in no chain, first {unchained[0]}")
if sum(chain["length"] for chain in chains.values()) != scan_flops - len(unchained):
    fail("chain lengths do not add up to the scan flops")

core_lengths = [chains[index]["length"] for index in CORE_CHAINS if index in chains]
balance = None
if core_lengths and min(core_lengths) > 0:
    balance = (max(core_lengths) - min(core_lengths)) / min(core_lengths)
    if balance > BALANCE:
        fail(f"core_clk chains differ by {100 * balance:.1f} %, limit {100 * BALANCE:.0f} %")

# =============================================================================
# Shift simulation
# =============================================================================
print("simulation")
models = os.path.join(out, "cells.v")
run([sys.executable, "scripts/cell_models.py", os.path.join(out, "netlist.v"), models],
    os.path.join(out, "models.log"), 300)

build = os.path.join(out, "obj")
shutil.rmtree(build, ignore_errors=True)
macro_models = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv"]
# The C++ is compiled without optimization, which saves most of the build time
# of a flat netlist and costs little in a run of a few thousand cycles.
run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", "scan_shift_tb",
     "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", build, "-o", "scan_shift",
     "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
     os.path.join(out, "netlist.v"), models, *macro_models, "tb/scan_shift_tb.sv"],
    os.path.join(out, "verilator.log"), 900)

longest = max((chain["length"] for chain in chains.values()), default=0)
cycles = longest + PATTERN_MARGIN
samples = os.path.join(out, "scan_shift.txt")
run([os.path.join(build, "scan_shift"), f"+cycles={cycles}", "+seed=7", f"+out={samples}"],
    os.path.join(out, "simulation.log"), 600)

measured = {}
with open(samples) as handle:
    for line in handle:
        match = re.fullmatch(r"chain (\d+) in ([01]+) out ([01]+)\n?", line)
        if not match or len(match.group(2)) != cycles or len(match.group(3)) != cycles:
            stop(f"cannot read line of {samples}: {line[:60]}")
        index, shifted_in, shifted_out = int(match.group(1)), match.group(2), match.group(3)
        inverted_in = shifted_in.translate(str.maketrans("01", "10"))
        found = []
        for length in range(1, cycles - PATTERN_MARGIN // 2 + 1):
            tail = shifted_out[length:]
            if tail == shifted_in[:cycles - length]:
                found.append((length, False))
            if tail == inverted_in[:cycles - length]:
                found.append((length, True))
        measured[index] = found

print(f"     {'chain':>5} {'clock':9} {'traced':>7} {'shifted':>8} {'inverts':>8}")
for index, chain in sorted(chains.items()):
    found = measured.get(index, [])
    expected_inversion = chain["inversions"] % 2 == 1
    if len(found) != 1:
        shown = "none" if not found else " ".join(f"{length}{'~' if inverted else ''}" for length, inverted in found)
        print(f"     {index:5d} {','.join(chain['domains']):9} {chain['length']:7d} {'-':>8} {'-':>8}")
        fail(f"chain {index} shifts no single pattern through (matches: {shown})")
        continue
    length, inverted = found[0]
    print(f"     {index:5d} {','.join(chain['domains']):9} {chain['length']:7d} {length:8d} {('yes' if inverted else 'no'):>8}")
    if length != chain["length"]:
        fail(f"chain {index} shifts through {length} flops, traced {chain['length']}")
    if inverted != expected_inversion:
        fail(f"chain {index} {'inverts' if inverted else 'does not invert'}, "
             f"traced {chain['inversions']} inversions")

if balance is not None:
    print(f"     core_clk chains {min(core_lengths)} to {max(core_lengths)} flops, "
          f"{100 * balance:.1f} % apart, limit {100 * BALANCE:.0f} %")
print(f"     {scan_flops} scan flops, {len(unchained)} in no chain")

if failures:
    print(f"check_scan: {len(failures)} failures")
    sys.exit(1)
print("check_scan: pass")
