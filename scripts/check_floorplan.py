# -----------------------------------------------------------------------------
# check_floorplan.py : placed database against floorplan and scan targets
# -----------------------------------------------------------------------------
# Run as: openroad -python -no_splash -exit scripts/check_floorplan.py
#           --odb build/flow/3_1_place.odb --config flow/config.mk
import argparse
import os
import re
import sys

import odb

# =============================================================================
# Targets
# =============================================================================
UTILIZATION      = 54.0
UTILIZATION_MAX  = 60.0
ASPECT           = 1.6
ASPECT_TOL       = 0.05
CORE_OUTLINE     = (332.208, 207.900)
DIE_OUTLINE      = (336.528, 212.220)
SIGNAL_LAYERS    = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS    = ["M8", "M9"]
MAX_LAYER        = "M7"
MACRO_ORIENTS    = {"R0": "N", "MY": "FN", "R180": "S", "MX": "FS"}
CORNER_REACH     = 10.0

EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"},
               "north": {"M5", "M7"}, "south": {"M5", "M7"}}
PIN_SIDES = [
    (r"desc_.*|verdict_.*", "west"),
    (r"buf_req_.*|buf_rsp_.*", "north"),
    (r"csr_.*", "south"),
    (r"core_clk|core_rst_n", "south"),
    (r"scan_en|test_mode|scan_in.*|scan_out.*", "south"),
]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print("     " + message)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text.startswith("export "):
                continue
            match = re.match(r"export\s+(\w+)\s*[:?]?=\s*(.*)$", text)
            if not match:
                sys.exit(f"check_floorplan: {path}:{number} cannot be read: {line.rstrip()}")
            settings[match.group(1)] = match.group(2).strip()
    return settings


def number(settings, name):
    if name not in settings:
        sys.exit(f"check_floorplan: setting {name} is missing")
    try:
        return float(settings[name])
    except ValueError:
        sys.exit(f"check_floorplan: setting {name} = {settings[name]} is no number")


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--config", required=True)
arguments = parser.parse_args()

for path in (arguments.odb, arguments.config):
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: {path} is missing")
settings = read_settings(arguments.config)
database = odb.dbDatabase.create()
try:
    odb.read_db(database, arguments.odb)
except Exception as error:
    sys.exit(f"check_floorplan: cannot read {arguments.odb}: {error}")
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    sys.exit(f"check_floorplan: {arguments.odb} holds no block")
um = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
core_width = core.dx() / um
core_height = core.dy() / um
if core_width <= 0 or core_height <= 0:
    sys.exit("check_floorplan: the database has no core area")

# =============================================================================
# Settings
# =============================================================================
print("settings")
if abs(number(settings, "CORE_WIDTH") - CORE_OUTLINE[0]) > 1e-6:
    fail(f"CORE_WIDTH is {settings['CORE_WIDTH']}, frozen at {CORE_OUTLINE[0]}")
if abs(number(settings, "CORE_HEIGHT") - CORE_OUTLINE[1]) > 1e-6:
    fail(f"CORE_HEIGHT is {settings['CORE_HEIGHT']}, frozen at {CORE_OUTLINE[1]}")
if settings.get("MAX_ROUTING_LAYER") != MAX_LAYER:
    fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, target {MAX_LAYER}")
if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
    fail(f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')} is no signal layer")
halo = number(settings, "MACRO_HALO")
if halo <= 0:
    fail("MACRO_HALO is not positive")
stack_gap = number(settings, "MACRO_STACK_GAP")
if not 0 <= stack_gap < halo:
    fail(f"MACRO_STACK_GAP {stack_gap} um is not within the halo of {halo} um")

# =============================================================================
# Outline and utilization
# =============================================================================
# Starting utilization counts each scan flop at the area of the flop that
# synthesis gave, since the swap to scan comes after the outline is fixed.
print("outline")
masters = {master.getName(): master for lib in database.getLibs() for master in lib.getMasters()}


def area(master):
    return master.getWidth() * master.getHeight() / um / um


cell_area = 0.0
macro_area = 0.0
macros = []
flops = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        macro_area += area(master)
        continue
    if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.isEndCap():
        continue
    if master.isFiller():
        continue
    name = master.getName()
    scan = re.match(r"SDFHx(\d)_ASAP7_75t_(\w+)$", name)
    if scan:
        original = masters.get(f"DFFHQNx{scan.group(1)}_ASAP7_75t_{scan.group(2)}")
        if original is None:
            sys.exit(f"check_floorplan: no synthesis twin for {name}")
        cell_area += area(original)
    else:
        cell_area += area(master)
    if master.isSequential() and not name.startswith("ICG"):
        flops.append(inst)

utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
aspect = core_width / core_height
note(f"die {die.dx() / um:.3f} x {die.dy() / um:.3f} um, core {core_width:.3f} x {core_height:.3f} um")
note(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, starting utilization {utilization:.2f} %")
note(f"aspect {aspect:.3f}")
if abs(core_width - CORE_OUTLINE[0]) > 1e-3 or abs(core_height - CORE_OUTLINE[1]) > 1e-3:
    fail(f"core {core_width:.3f} x {core_height:.3f} um is not the frozen {CORE_OUTLINE[0]} x {CORE_OUTLINE[1]}")
if abs(die.dx() / um - DIE_OUTLINE[0]) > 1e-3 or abs(die.dy() / um - DIE_OUTLINE[1]) > 1e-3:
    fail(f"die {die.dx() / um:.3f} x {die.dy() / um:.3f} um is not the frozen {DIE_OUTLINE[0]} x {DIE_OUTLINE[1]}")
# The outline was sized at 54% when the RTL was frozen. Later changes add
# cells to the same outline, up to the share that the placement density
# still leaves room for.
if not UTILIZATION - 1.0 <= utilization <= UTILIZATION_MAX:
    fail(f"starting utilization {utilization:.2f} % is outside {UTILIZATION - 1.0} to {UTILIZATION_MAX} %")
if abs(aspect - ASPECT) > ASPECT_TOL:
    fail(f"core aspect {aspect:.3f} is off {ASPECT}")
if core_width <= core_height:
    fail("the long side of the core is not east-west")

# =============================================================================
# Macros
# =============================================================================
print("macros")
if len(macros) != 12:
    fail(f"{len(macros)} macros, expected 12")


def box_um(box):
    return (box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um)


def pin_side(inst):
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    positions = []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        pin = iterm.getBBox()
        positions.append((pin.xMin() + pin.xMax()) / 2)
    if not positions:
        sys.exit(f"check_floorplan: {inst.getName()} has no signal pins")
    return "east" if sum(positions) / len(positions) > centre else "west"


lanes = {}
for inst in macros:
    match = re.match(r"(.*)u_(lit|cmd|aux)_table\.", inst.getName())
    if not match:
        fail(f"macro {inst.getName()} is no lane table")
        continue
    lanes.setdefault(match.group(1), {})[match.group(2)] = inst

rows = [box_um(row.getBBox()) for row in block.getRows()]
blockages = [(box_um(blockage.getBBox()), blockage.getMaxDensity()) for blockage in block.getBlockages()]
core_box = box_um(core)

for lane, tables in sorted(lanes.items()):
    if set(tables) != {"lit", "cmd", "aux"}:
        fail(f"lane {lane} has tables {sorted(tables)}")
        continue
    for table, inst in sorted(tables.items()):
        name = inst.getName()
        x0, y0, x1, y1 = box_um(inst.getBBox())
        orient = inst.getOrient()
        side = pin_side(inst)
        wanted = "west" if table == "cmd" else "east"
        note(f"{name:44s} {MACRO_ORIENTS.get(orient, orient):3s} ({x0:.3f}, {y0:.3f}) pins {side}")
        if not inst.isFixed():
            fail(f"{name} is not fixed")
        if orient not in MACRO_ORIENTS:
            fail(f"{name} has orientation {orient}")
        if side != wanted:
            fail(f"{name} faces its pins {side}, away from its channel")
        if x0 < core_box[0] - 1e-3 or x1 > core_box[2] + 1e-3 or y0 < core_box[1] - 1e-3 or y1 > core_box[3] + 1e-3:
            fail(f"{name} lies outside the core")

        # Keep-out: a halo recorded on the instance and no row within it
        inst_halo = inst.getHalo()
        if inst_halo is None:
            fail(f"{name} has no halo")
        else:
            sides = [inst_halo.xMin() / um, inst_halo.yMin() / um, inst_halo.xMax() / um, inst_halo.yMax() / um]
            if min(sides) < halo - 1e-3:
                fail(f"{name} halo {sides} is under {halo} um")
        for row in rows:
            if row[0] < x1 + halo - 1e-3 and row[2] > x0 - halo + 1e-3 and row[1] < y1 + halo - 1e-3 and row[3] > y0 - halo + 1e-3:
                fail(f"a row at ({row[0]:.3f}, {row[1]:.3f}) lies within the halo of {name}")
                break

        # Hold-buffer room beside the pin edge
        edge = x1 + halo if side == "east" else x0 - halo
        found = False
        for (bx0, by0, bx1, by1), density in blockages:
            touches = abs((bx0 if side == "east" else bx1) - edge) < 0.05
            if touches and by0 <= y0 + 1e-3 and by1 >= y1 - 1e-3 and 0 < density < 100:
                found = True
        if not found:
            fail(f"{name} has no low-density strip beside its pin edge")

    # Stacks: aux under lit on the west, cmd on the east, both on the south edge
    aux, lit, cmd = (box_um(tables[t].getBBox()) for t in ("aux", "lit", "cmd"))
    if abs(aux[1] - core_box[1]) > 1e-3 or abs(cmd[1] - core_box[1]) > 1e-3:
        fail(f"lane {lane} stacks are not flush with the south core edge")
    # The macro placer puts the stack on its own grid, so the gap may come
    # out a little wider than asked, but stays inside the halos.
    if abs(lit[0] - aux[0]) > 1e-3 or not (stack_gap - 1e-3 <= lit[1] - aux[3] < halo):
        fail(f"lane {lane} u_lit_table stands {lit[1] - aux[3]:.3f} um above u_aux_table, "
             f"not {stack_gap} um or more and under the halo of {halo} um")
    if not cmd[0] > aux[2]:
        fail(f"lane {lane} u_cmd_table is not east of the west stack")

order = sorted(lanes.values(), key=lambda tables: tables["aux"].getBBox().xMin())
for west, east in zip(order, order[1:]):
    gap = (east["aux"].getBBox().xMin() - west["cmd"].getBBox().xMax()) / um
    if not 0 <= gap < 2 * halo:
        fail(f"stacks of neighbouring lanes are {gap:.3f} um apart, not back to back")

for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            fail(f"{first.getName()} overlaps {second.getName()}")

# =============================================================================
# Pins
# =============================================================================
print("pins")
tech = database.getTech()
die_box = box_um(die)
centre_x = (die_box[0] + die_box[2]) / 2
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not shapes:
        fail(f"port {bterm.getName()} has no pin")
        continue
    box = shapes[0]
    x0, y0, x1, y1 = box_um(box)
    layer = box.getTechLayer().getName()
    distances = {"west": x0 - die_box[0], "east": die_box[2] - x1, "south": y0 - die_box[1], "north": die_box[3] - y1}
    side = min(distances, key=distances.get)
    if distances[side] > 1e-3:
        fail(f"port {bterm.getName()} is not on the die edge")
    pins[bterm.getName()] = (side, (x0 + x1) / 2, (y0 + y1) / 2, layer)

for name, (side, x, y, layer) in sorted(pins.items()):
    wanted = [edge for pattern, edge in PIN_SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))]
    if not wanted:
        fail(f"port {name} is in no edge group")
        continue
    if side != wanted[0]:
        fail(f"port {name} is on the {side} edge, planned {wanted[0]}")
    if layer not in EDGE_LAYERS[side]:
        fail(f"port {name} is on {layer}, not on {sorted(EDGE_LAYERS[side])}")

for name in ("core_clk", "core_rst_n"):
    if name in pins and pins[name][1] - die_box[0] > CORNER_REACH:
        fail(f"{name} is {pins[name][1] - die_box[0]:.1f} um from the southwest corner")
for name, (side, x, y, layer) in pins.items():
    if name.startswith("csr_") and x > centre_x:
        fail(f"{name} is not on the west part of the south edge")
    if re.match(r"scan_|test_mode", name) and x < centre_x:
        fail(f"{name} is not on the east part of the south edge")
    if name.startswith("buf_req_") and abs(x - centre_x) > 0.15 * (die_box[2] - die_box[0]):
        fail(f"{name} is not at the north centre")

response = sorted(x for name, (side, x, y, layer) in pins.items() if name.startswith("buf_rsp_data"))
if len(response) != 256:
    fail(f"{len(response)} buf_rsp_data pins, expected 256")
elif response[-1] - response[0] < 0.8 * core_width:
    fail("buf_rsp_data is not spread along the north edge")
note(f"{len(pins)} ports")

# =============================================================================
# Scan
# =============================================================================
# The reset synchronizers clear asynchronously, and no ASAP7 scan flop can, so
# only their flops may stay outside the chains.
print("scan")
scan_net = block.findNet("scan_en")
plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
for inst in plain:
    if "reset_sync" not in inst.getName():
        fail(f"{inst.getName()} ({inst.getMaster().getName()}) is no scan flop")
scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
for inst in scan_flops:
    enable = inst.findITerm("SE").getNet()
    if scan_net is None or enable is None or enable.getName() != scan_net.getName():
        fail(f"{inst.getName()} scan enable is not on scan_en")
        break
note(f"{len(scan_flops)} scan flops, {len(plain)} flops in reset synchronizers")
if not scan_flops:
    fail("no scan flops")

# =============================================================================
# Layers
# =============================================================================
print("layers")
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer()
            if layer is None:
                continue
            if not supply and layer.getName() in SUPPLY_LAYERS:
                fail(f"signal net {net.getName()} has a special wire on {layer.getName()}")
                break
supply_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() is not None:
                    supply_layers.add(shape.getTechLayer().getName())
for layer_name in SUPPLY_LAYERS:
    if layer_name not in supply_layers:
        fail(f"no supply wires on {layer_name}")
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer_name = box.getTechLayer().getName()
            supply = bterm.getSigType() in ("POWER", "GROUND")
            if supply and layer_name != "M9":
                fail(f"supply pin {bterm.getName()} is on {layer_name}, not M9")
            if not supply and layer_name not in SIGNAL_LAYERS:
                fail(f"port {bterm.getName()} is on {layer_name}")
note(f"supply wires on {', '.join(sorted(supply_layers))}")

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: pass")
