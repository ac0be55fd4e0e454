# -----------------------------------------------------------------------------
# count_touched.py : ECO touched instances and frozen objects
# -----------------------------------------------------------------------------
# Run as: openroad -python -no_splash -exit scripts/count_touched.py
#             --base BASE.odb ROUND.odb [ROUND.odb ...] [--limit PERCENT]
import argparse
import json
import os
import re
import sys

SHARE_LIMIT = 3.0
TRACE_DEPTH = 64
SHOWN       = 8
PHYSICAL    = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def stop(message):
    print(f"count_touched: FAIL {message}")
    sys.exit(1)


# =============================================================================
# Cell kinds
# =============================================================================
def base_name(master):
    return re.sub(r"_(L|R|SL)$", "", master)


def function_of(master):
    cell = re.sub(r"_ASAP7_75t_\w+$", "", master)
    family = re.sub(r"x(p?\d+\w*)$", "", cell)
    if family.startswith(("BUF", "HB")):
        return "buffer"
    if family.startswith(("INV", "CKINV")):
        return "inverter"
    if family.startswith("ICG"):
        return "clock gate"
    return family


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_port(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    return None


# Back from a net through buffers and inverters to the cell pin or input port
# that drives it, with the number of inversions on the way.
def source_of(net):
    inversions = 0
    for _ in range(TRACE_DEPTH):
        if net is None:
            return "open"
        port = input_port(net)
        if port:
            return f"{port} ({inversions % 2})"
        iterm = driver_of(net)
        if iterm is None:
            return "undriven"
        inst = iterm.getInst()
        kind = function_of(inst.getMaster().getName())
        if kind not in ("buffer", "inverter"):
            return f"{inst.getName()}/{iterm.getMTerm().getName()} ({inversions % 2})"
        inversions += kind == "inverter"
        net = inst.findITerm("A").getNet()
    return "too deep"


# =============================================================================
# One database
# =============================================================================
def record_of(path, clock_ports):
    import odb
    if not os.path.isfile(path):
        stop(f"{path} not found")
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path} holds no block")
    block = chip.getBlock()

    def box(rect):
        return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())

    record = {"instances": {}, "macros": {}, "taps": {}, "pins": {}, "clock": {}, "sinks": {}, "scan": {}}
    record["outline"] = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
                         "rows": sorted((row.getName(), *row.getOrigin(), row.getSiteCount()) for row in block.getRows())}

    # Instances
    scan_flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        place = (name, *inst.getLocation(), inst.getOrient())
        if master.getType() in PHYSICAL or master.isFiller():
            if master.getType() == "CORE_WELLTAP":
                record["taps"][inst.getName()] = place
            continue
        record["instances"][inst.getName()] = place
        if master.isBlock():
            record["macros"][inst.getName()] = place + (inst.getPlacementStatus(),)
        if name.startswith("SDFH"):
            scan_flops.append(inst)
    if not record["instances"]:
        stop(f"{path} holds no instances")

    # Pins
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            shapes += [(shape.getTechLayer().getName(), *box(shape)) for shape in bpin.getBoxes()]
        record["pins"][bterm.getName()] = sorted(shapes)

    # Clock tree, from each clock port through buffers, inverters and gates
    for port in clock_ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            stop(f"{path} has no clock port {port}")
        work = [(bterm.getNet(), port)]
        while work:
            net, driver = work.pop()
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                kind = function_of(inst.getMaster().getName())
                if kind in ("buffer", "inverter") or (kind == "clock gate" and pin == "CLK"):
                    if inst.getName() in record["clock"]:
                        continue
                    record["clock"][inst.getName()] = (kind, *inst.getLocation(), inst.getOrient(), driver)
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet() is not None:
                            work.append((output.getNet(), inst.getName()))
                else:
                    record["sinks"][f"{inst.getName()}/{pin}"] = driver
    if not record["sinks"]:
        stop(f"{path}: the clock ports reach no register")

    # Scan chains
    for inst in scan_flops:
        for pin in ("SI", "SE"):
            iterm = inst.findITerm(pin)
            record["scan"][f"{inst.getName()}/{pin}"] = source_of(iterm.getNet() if iterm else None)
    for bterm in block.getBTerms():
        if bterm.getName().startswith("scan_out"):
            record["scan"][bterm.getName()] = source_of(bterm.getNet())
    if not scan_flops:
        stop(f"{path} holds no scan flops")

    odb.dbDatabase.destroy(database)
    return record


# =============================================================================
# Comparisons
# =============================================================================
def touched(before, after):
    old, new = before["instances"], after["instances"]
    counts = {
        "new":     {name for name in new if name not in old},
        "removed": {name for name in old if name not in new},
        "resized": {name for name in new if name in old and base_name(new[name][0]) != base_name(old[name][0])},
        "vt swap": {name for name in new if name in old and new[name][0] != old[name][0]
                    and base_name(new[name][0]) == base_name(old[name][0])},
        "moved":   {name for name in new if name in old and new[name][1:] != old[name][1:]},
    }
    counts["touched"] = set().union(*counts.values())
    return counts


def frozen_changes(base, now):
    changes = {}

    def differ(title, was, is_now, words):
        found = [f"{name}: {words(was.get(name), is_now.get(name))}"
                 for name in sorted(was.keys() | is_now.keys()) if was.get(name) != is_now.get(name)]
        if found:
            changes[title] = found

    def placed(was, now):
        if was is None:
            return "added"
        if now is None:
            return "removed"
        return f"was {was}, is {now}"

    differ("macros", base["macros"], now["macros"], placed)
    differ("tap cells", base["taps"], now["taps"], placed)
    differ("pins", base["pins"], now["pins"], placed)
    differ("outline", base["outline"], now["outline"], placed)
    differ("scan chains", base["scan"], now["scan"], lambda was, now: f"driven from {was}, now from {now}")
    differ("clock sinks", base["sinks"], now["sinks"], lambda was, now: f"clocked from {was}, now from {now}")

    # A clock cell may change its size or flavour, not its function, place or driver.
    differ("clock tree", base["clock"], now["clock"], placed)
    return changes


# =============================================================================
# Main
# =============================================================================
parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--limit", type=float, default=SHARE_LIMIT)
parser.add_argument("rounds", nargs="*")
arguments = parser.parse_args()

try:
    with open("design.json") as handle:
        clock_ports = [clock["port"] for clock in json.load(handle)["clocks"]]
except (OSError, ValueError, KeyError, TypeError) as error:
    stop(f"cannot read the clock ports from design.json ({error}); run from the project root")

base = record_of(arguments.base, clock_ports)
base_count = len(base["instances"])
print(f"count_touched: base {arguments.base}, {base_count} instances, "
      f"{len(base['clock'])} clock cells, {len(base['sinks'])} clock sinks, {len(base['macros'])} macros")

columns = ("new", "removed", "resized", "vt swap", "moved", "touched")
print(f"     {'database':28s}" + "".join(f"{column:>9s}" for column in columns) + f"{'share':>9s}")


def show(title, counts):
    share = 100.0 * len(counts["touched"]) / base_count
    print(f"     {title:28s}" + "".join(f"{len(counts[column]):9d}" for column in columns) + f"{share:8.2f}%")
    return share


if not arguments.rounds:
    print("     no round database: the base met timing without an ECO round")
previous = base
for path in arguments.rounds:
    now = record_of(path, clock_ports)
    show(os.path.basename(path), touched(previous, now))
    for title, found in frozen_changes(base, now).items():
        fail(f"{os.path.basename(path)}: {len(found)} {title} changed against the base, first "
             + "; ".join(found[:SHOWN]))
    previous = now

share = show("total against the base", touched(base, previous))
allowed = int(base_count * arguments.limit / 100.0)
print(f"     limit {arguments.limit:.2f} % of {base_count} instances, {allowed} instances")
if share > arguments.limit:
    fail(f"{share:.2f} % of the base's instances touched, limit {arguments.limit:.2f} %")

if failures:
    print(f"count_touched: {len(failures)} failures")
    sys.exit(1)
print("count_touched: pass, macros, pins, outline, tap cells, clock tree and scan chains unchanged")
