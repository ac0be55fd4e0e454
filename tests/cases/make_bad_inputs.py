# -----------------------------------------------------------------------------
# make_bad_inputs.py : generates bad inputs for the project's own checks
# -----------------------------------------------------------------------------
# Run as: openroad -python -no_splash -exit tests/cases/make_bad_inputs.py
#           --build BUILD_FOLDER --out OUT_FOLDER
import argparse
import os
import re
import sys

import odb

SCAN_CHAIN     = 3
SCAN_SKIP      = 3
SLVT_SHARE     = 0.35
DELAY_CELL     = "BUFx2_ASAP7_75t_L"
DELAY_BUFFERS  = 24
MACRO_ORIENT   = "R90"
PHYSICAL       = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")


def stop(message):
    print(f"make_bad_inputs: {message}")
    sys.exit(1)


def load(name):
    path = os.path.join(arguments.build, name)
    if not os.path.isfile(path):
        stop(f"{path} not found")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        stop(f"{path} holds no block")
    return database, database.getChip().getBlock()


def save(database, name):
    path = os.path.join(arguments.out, name)
    odb.write_db(database, path)
    print(f"make_bad_inputs: wrote {path}")


def kind(inst):
    master = inst.getMaster().getName()
    for pattern, label in ((r"SDFH", "scan"), (r"BUF|HB", "buffer"), (r"INV|CKINV", "inverter")):
        if re.match(pattern, master):
            return label
    return "other"


def next_flop(net, depth=0):
    if net is None or depth > 32:
        return None
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if kind(inst) == "scan" and iterm.getMTerm().getName() == "SI":
            return inst
        if kind(inst) in ("buffer", "inverter"):
            found = next_flop(inst.findITerm("Y").getNet(), depth + 1)
            if found is not None:
                return found
    return None


parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)

# =============================================================================
# Scan chain with a skip
# =============================================================================
# The flop in the middle of the chain takes its SI from a flop three places
# back, so that net forks and the two flops between drop out of the path.
database, block = load("3_3_resize.odb")
port = block.findBTerm(f"scan_in[{SCAN_CHAIN}]")
if port is None or port.getNet() is None:
    stop(f"no net on scan_in[{SCAN_CHAIN}]")
chain = []
net = port.getNet()
while len(chain) < 100000:
    flop = next_flop(net)
    if flop is None:
        break
    chain.append(flop)
    net = flop.findITerm("QN").getNet()
if len(chain) < 2 * SCAN_SKIP:
    stop(f"chain {SCAN_CHAIN} holds only {len(chain)} flops")

target = chain[len(chain) // 2]
source = chain[len(chain) // 2 - SCAN_SKIP]
scan_input = target.findITerm("SI")
scan_input.disconnect()
scan_input.connect(source.findITerm("QN").getNet())
print(f"chain {SCAN_CHAIN}: {len(chain)} flops, SI of {target.getName()} moved to the QN net of {source.getName()}")
save(database, "scan_broken.odb")

# =============================================================================
# SLVT swap
# =============================================================================
database, block = load("3_3_resize.odb")
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getType() in PHYSICAL:
        continue
    cells.append(inst)
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
wanted = int(SLVT_SHARE * len(cells)) - slvt
swapped = 0
for inst in cells:
    if swapped >= wanted:
        break
    name = inst.getMaster().getName()
    twin = database.findMaster(name[:-2] + "_SL") if name.endswith("_L") else None
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
if swapped < wanted:
    stop(f"only {swapped} of {wanted} LVT cells have an SLVT twin")
print(f"vt: {slvt} of {len(cells)} cells were SLVT, {swapped} LVT cells swapped to SLVT")
save(database, "vt_slvt.odb")

# =============================================================================
# Late clock gate
# =============================================================================
# The buffers sit on the gate's own location, so the placement parasitics
# add almost no wire and the delay is that of the cells.
database, block = load("4_1_cts.odb")
gates = sorted((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")),
               key=lambda inst: inst.getName())
if not gates:
    stop("4_1_cts.odb holds no clock gate")
gate = gates[0]
buffer_master = database.findMaster(DELAY_CELL)
if buffer_master is None:
    stop(f"no master {DELAY_CELL}")
clock_pin = gate.findITerm("CLK")
net = clock_pin.getNet()
clock_pin.disconnect()
x, y = gate.getLocation()
for index in range(DELAY_BUFFERS):
    buffer = odb.dbInst.create(block, buffer_master, f"late_clock_buffer_{index}")
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(net)
    net = odb.dbNet.create(block, f"late_clock_net_{index}")
    net.setSigType("CLOCK")
    buffer.findITerm("Y").connect(net)
clock_pin.connect(net)
print(f"clock: {DELAY_BUFFERS} {DELAY_CELL} in front of {gate.getName()}/CLK")
save(database, "clock_late.odb")

# =============================================================================
# Turned macro
# =============================================================================
database, block = load("3_2_scan_chains.odb")
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getName())
if not macros:
    stop("3_2_scan_chains.odb holds no macro")
# A placed macro is locked, so it is unlocked for the turn and locked again.
status = macros[0].getPlacementStatus()
macros[0].setPlacementStatus("PLACED")
macros[0].setOrient(MACRO_ORIENT)
macros[0].setPlacementStatus(status)
print(f"floorplan: {macros[0].getName()} turned to {macros[0].getOrient()}")
save(database, "floorplan_macro.odb")
