# -----------------------------------------------------------------------------
# check_vt.py : SLVT share of the standard cells
# -----------------------------------------------------------------------------
# Run as: openroad -python -no_splash -exit scripts/check_vt.py --design DATABASE
#     or: python3 scripts/check_vt.py --design NETLIST.v
import argparse
import collections
import os
import re
import sys

SLVT_LIMIT = 32.0
FLAVOURS   = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL   = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
KEYWORDS   = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def stop(message):
    print(f"check_vt: FAIL {message}")
    sys.exit(1)


def masters_of_database(path):
    import odb
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    if database.getChip() is None or database.getChip().getBlock() is None:
        stop(f"{path} holds no block")
    masters = []
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.isFiller():
            continue
        masters.append(master.getName())
    return masters


def masters_of_netlist(path):
    masters = []
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
                if match and match.group(1) not in KEYWORDS:
                    masters.append(match.group(1))
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    return masters


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
arguments = parser.parse_args()

if not os.path.isfile(arguments.design):
    stop(f"{arguments.design} not found")
if arguments.design.endswith(".odb"):
    masters = masters_of_database(arguments.design)
elif arguments.design.endswith(".v"):
    masters = masters_of_netlist(arguments.design)
else:
    stop(f"{arguments.design} is neither a database (.odb) nor a netlist (.v)")

# =============================================================================
# Count by flavour
# =============================================================================
counts = collections.Counter()
for name in masters:
    if PHYSICAL.match(name) or name.startswith("fakeram"):
        continue
    match = re.match(r"^\w+_ASAP7_75t_(L|R|SL)$", name)
    if not match:
        stop(f"{name} is no ASAP7 standard cell")
    counts[FLAVOURS[match.group(1)]] += 1

total = sum(counts.values())
if total == 0:
    stop(f"{arguments.design} holds no standard cells")
for flavour in ("LVT", "RVT", "SLVT"):
    print(f"     {flavour:5s} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.2f} %")
share = 100.0 * counts["SLVT"] / total
print(f"     {total} standard cells, SLVT share {share:.2f} %, limit {SLVT_LIMIT:.0f} %")
if share > SLVT_LIMIT:
    stop(f"SLVT share {share:.2f} % is over {SLVT_LIMIT:.0f} %")
print("check_vt: pass")
