#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stage.py : rerun a flow stage when its inputs' content changes
# -----------------------------------------------------------------------------
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, names):
    total = hashlib.sha256()
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"stage: input {path} is missing")
        content = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                content.update(block)
        total.update(f"file {path} {content.hexdigest()}\n".encode())
    for name in names:
        total.update(f"setting {name}={os.environ.get(name, '<unset>')}\n".encode())
    return total.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--log-dir", required=True)
parser.add_argument("--outputs", nargs="+", required=True)
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--settings", nargs="*", default=[])
parser.add_argument("command", nargs=argparse.REMAINDER)
arguments = parser.parse_args()

command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
if not command:
    sys.exit("stage: no command given")

os.makedirs(arguments.log_dir, exist_ok=True)
hash_file = os.path.join(arguments.log_dir, arguments.name + ".hash")
log_file = os.path.join(arguments.log_dir, arguments.name + ".log")
time_file = os.path.join(arguments.log_dir, arguments.name + ".time")

wanted = digest(sorted(set(arguments.inputs)), arguments.settings)
outputs_present = all(os.path.isfile(path) for path in arguments.outputs)
if outputs_present and os.path.isfile(hash_file):
    with open(hash_file) as handle:
        if handle.read().strip() == wanted:
            print(f"stage {arguments.name}: inputs unchanged, kept")
            sys.exit(0)

# STAGE_CHECK=1 reports what would run and runs nothing (make -k with it
# lists every stage whose inputs or settings changed since its last run).
if os.environ.get("STAGE_CHECK") == "1":
    reason = "outputs missing" if not outputs_present else "inputs or settings changed"
    print(f"stage {arguments.name}: would run ({reason})")
    sys.exit(0)

# Outputs and hash go first, so that a failed run never leaves a stale pair.
for path in arguments.outputs + [hash_file]:
    if os.path.exists(path):
        os.remove(path)

print(f"stage {arguments.name}: running")
start = time.time()
with open(log_file, "w") as log:
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        log.write(line)
        log.flush()
    status = process.wait()
elapsed = time.time() - start

with open(time_file, "w") as handle:
    handle.write(f"{arguments.name} {elapsed:.1f} s exit {status}\n")

if status != 0:
    for path in arguments.outputs:
        if os.path.exists(path):
            os.remove(path)
    with open(log_file) as log:
        tail = log.readlines()[-30:]
    sys.stdout.write("".join(tail))
    sys.exit(f"stage {arguments.name}: failed with exit {status} after {elapsed:.0f} s, log {log_file}")

missing = [path for path in arguments.outputs if not os.path.isfile(path)]
if missing:
    sys.exit(f"stage {arguments.name}: finished without writing {' '.join(missing)}")

with open(hash_file, "w") as handle:
    handle.write(wanted + "\n")
print(f"stage {arguments.name}: done in {elapsed:.0f} s")
