#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_clock_tree.py : insertion delay, skew and clock-pin slew by corner
# -----------------------------------------------------------------------------
# Run from the project root:
#   scripts/check_clock_tree.py --odb DATABASE [--corners slow typical fast]
#                               [--spef FILE_WITH_{corner}] [--out FOLDER]
import argparse
import glob
import os
import re
import subprocess
import sys

INSERTION_LIMIT = 350.0
SKEW_LIMIT      = 80.0
CLOCKS          = ("core_clk", "csr_clk")
STAGES          = ["trunk", "tap", "gate_input", "gate", "sink"]
THREADS         = 3

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def stop(message):
    print(f"check_clock_tree: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"],
                    choices=["slow", "typical", "fast"])
parser.add_argument("--spef", default="")
parser.add_argument("--out", default="build/checks/clock")
arguments = parser.parse_args()

if not os.path.isfile(arguments.odb):
    stop(f"{arguments.odb} not found")
if not os.path.isfile("scripts/clock_tree.tcl"):
    stop("scripts/clock_tree.tcl not found, run from the project root")
os.makedirs(arguments.out, exist_ok=True)

# =============================================================================
# Clock-path transition limit in the constraints
# =============================================================================
constraint_files = sorted(glob.glob("constraints/*.sdc"))
if not constraint_files:
    stop("no constraints/*.sdc")
limited = []
for path in constraint_files:
    with open(path) as handle:
        for line in handle:
            code = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", code) and "-clock_path" in code:
                limited.append(path)
                break
if limited:
    modes = ["func", "shift"]
    print(f"clock-path transition limit set in {', '.join(limited)}: slew checked in every mode")
else:
    modes = ["func"]
    print("the constraints set no clock-path transition limit (set_max_transition -clock_path), "
          "so clock-pin slew is not checked")

# =============================================================================
# One timing session a corner and mode
# =============================================================================
results = {}
taps = {}
stages = {}
for corner in arguments.corners:
    for mode in modes:
        environment = dict(os.environ, CLOCK_ODB=arguments.odb, CLOCK_CORNER=corner, CLOCK_MODE=mode,
                           CLOCK_OUT=arguments.out, PROJECT_DIR=os.getcwd())
        if arguments.spef:
            spef = arguments.spef.format(corner=corner)
            if not os.path.isfile(spef):
                stop(f"{spef} not found")
            environment["CLOCK_SPEF"] = spef
        log = os.path.join(arguments.out, f"{corner}_{mode}.log")
        command = ["openroad", "-threads", str(THREADS), "-no_init", "-no_splash", "-exit", "scripts/clock_tree.tcl"]
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        env=environment, timeout=1800).returncode
        except FileNotFoundError:
            stop("openroad is not installed")
        except subprocess.TimeoutExpired:
            stop(f"the {corner} {mode} session ran past 1800 s (see {log})")
        with open(log) as handle:
            lines = handle.read().splitlines()
        if status != 0 or "clock_tree: done" not in lines:
            print("\n".join(line for line in lines[-10:] if "STA-1212" not in line))
            stop(f"the {corner} {mode} session failed with status {status} (see {log})")

        for line in lines:
            fields = line.split()
            if not fields or fields[0] not in ("clock", "slew", "stray", "parasitics", "tap", "stage"):
                continue
            if fields[0] == "parasitics":
                results[(corner, mode, "parasitics")] = " ".join(fields[1:])
            elif fields[0] == "clock" and len(fields) == 18:
                values = dict(zip(fields[2::2], fields[3::2]))
                results[(corner, mode, fields[1])] = {key: values[key] for key in values}
            elif fields[0] == "slew" and len(fields) == 3 and fields[2] == "no_limit":
                results[(corner, mode, fields[1], "slew")] = None
            elif fields[0] == "slew" and len(fields) == 12:
                values = dict(zip(fields[2::2], fields[3::2]))
                results[(corner, mode, fields[1], "slew")] = values
            elif fields[0] == "tap" and len(fields) == 9:
                try:
                    taps.setdefault((corner, fields[1]), []).append(
                        (fields[2], int(fields[4]), float(fields[6]), float(fields[8])))
                except ValueError:
                    stop(f"cannot read line of {log}: {line}")
            elif fields[0] == "stage" and len(fields) == 3 and fields[2] == "none":
                stages[(corner, fields[1])] = None
            elif fields[0] == "stage" and len(fields) == 12 and fields[2::2] == STAGES:
                try:
                    stages[(corner, fields[1])] = [float(value) for value in fields[3::2]]
                except ValueError:
                    stop(f"cannot read line of {log}: {line}")
            elif fields[0] == "stray" and len(fields) == 3:
                fail(f"{fields[1]} reaches {fields[2]}, which is no clock pin ({corner} {mode})")
            else:
                stop(f"cannot read line of {log}: {line}")

# =============================================================================
# Insertion delay and skew
# =============================================================================
print(f"     {'corner':8} {'clock':9} {'sinks':>6} {'buffers':>8} {'gates':>6} "
      f"{'insertion':>10} {'skew':>7} {'parasitics':>10}")
for corner in arguments.corners:
    parasitics = results.get((corner, "func", "parasitics"), "none")
    for clock in CLOCKS:
        values = results.get((corner, "func", clock))
        if values is None:
            stop(f"no arrivals of {clock} at the {corner} corner")
        try:
            latest, earliest = float(values["latest"]), float(values["earliest"])
            sinks, buffers, gates = int(values["sinks"]), int(values["buffers"]), int(values["gates"])
        except (KeyError, ValueError):
            stop(f"cannot read the arrivals of {clock} at the {corner} corner: {values}")
        skew = latest - earliest
        print(f"     {corner:8} {clock:9} {sinks:6d} {buffers:8d} {gates:6d} "
              f"{latest:8.1f}ps {skew:5.1f}ps {parasitics:>10}")
        if buffers == 0:
            print(f"     {clock} has no clock buffers, so its tree is not built yet")
        if latest > INSERTION_LIMIT:
            fail(f"{clock} insertion delay {latest:.1f} ps at {corner} is over {INSERTION_LIMIT:.0f} ps "
                 f"(at {values['last']})")
        if skew > SKEW_LIMIT:
            fail(f"{clock} skew {skew:.1f} ps at {corner} is over {SKEW_LIMIT:.0f} ps "
                 f"({values['first']} to {values['last']})")

# Per tap, for the record: the limits above apply to the whole tree.
print(f"     {'corner':8} {'clock':9} {'tap':10} {'sinks':>6} {'earliest':>10} {'latest':>10} {'skew':>7}")
for corner in arguments.corners:
    for clock in CLOCKS:
        if (corner, clock) not in taps:
            stop(f"no arrivals by tap of {clock} at the {corner} corner")
        for tap, count, earliest, latest in sorted(taps[(corner, clock)]):
            print(f"     {corner:8} {clock:9} {tap:10} {count:6d} {earliest:8.1f}ps {latest:8.1f}ps "
                  f"{latest - earliest:5.1f}ps")

# Stages on the path to the latest pin, each from the end of the one before
print(f"     {'corner':8} {'clock':9} {'trunk':>8} {'tap':>8} {'branch':>8} {'gate':>8} {'below':>8} {'sink':>8}")
for corner in arguments.corners:
    for clock in CLOCKS:
        if (corner, clock) not in stages:
            stop(f"no stages of {clock} at the {corner} corner")
        ends = stages[(corner, clock)]
        if ends is None:
            print(f"     {corner:8} {clock:9} no tap on the path to the latest pin")
            continue
        steps = [ends[0]] + [later - earlier for earlier, later in zip(ends, ends[1:])]
        print(f"     {corner:8} {clock:9} " + " ".join(f"{step:6.1f}ps" for step in steps) + f" {ends[-1]:6.1f}ps")

# =============================================================================
# Clock-pin slew
# =============================================================================
if limited:
    print(f"     {'corner':8} {'mode':6} {'clock':9} {'pins':>6} {'worst':>9} {'limit':>9} {'over':>6}")
    checked = 0
    for corner in arguments.corners:
        for mode in modes:
            for clock in CLOCKS:
                key = (corner, mode, clock, "slew")
                if key not in results:
                    stop(f"no slew result of {clock} in {mode} at {corner}")
                values = results[key]
                if values is None:
                    print(f"     {corner:8} {mode:6} {clock:9} no clock-path limit")
                    continue
                checked += 1
                worst, limit, over = float(values["worst"]), float(values["limit"]), int(values["over"])
                print(f"     {corner:8} {mode:6} {clock:9} {int(values['pins']):6d} {worst:7.1f}ps "
                      f"{limit:7.1f}ps {over:6d}")
                if over:
                    fail(f"{over} pins of the {clock} tree are over the {limit:.1f} ps clock-path slew limit "
                         f"in {mode} at {corner}, worst {worst:.1f} ps at {values['at']}")
    if not checked:
        stop("the constraints name a clock-path transition limit, but the timer read none")

if failures:
    print(f"check_clock_tree: {len(failures)} failures")
    sys.exit(1)
print("check_clock_tree: pass")
