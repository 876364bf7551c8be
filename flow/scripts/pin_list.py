# Pin list of the pad ring from a placed or routed database: openroad -python -exit pin_list.py
# DATABASE PAD_RING_TABLE OUTPUT

import csv
import os
import sys

import odb

SIDES = ("west", "north", "east", "south")
SIGNAL_PADS = ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT")
COLUMNS = ("pin", "pad", "side", "order", "x_um", "y_um", "direction", "function", "test_function", "supply")


def fail(message):
    sys.exit(f"PIN LIST FAIL: {message}")


def plain(name):
    return name.replace("\\", "")


database_path, table_path, output_path = sys.argv[1:4]
for path in (database_path, table_path):
    if not os.path.isfile(path):
        fail(f"no file {path}")

with open(table_path, newline="") as file:
    table = {row["pad"]: row for row in csv.DictReader(file)}

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
core = block.getCoreArea()
units = block.getDbUnitsPerMicron()

rows = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() not in SIGNAL_PADS + ("PAD_POWER",):
        continue
    name = inst.getName()
    pins = {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()}

    # place_bondpad names each bond pad after its pad cell
    bond = block.findInst("IO_BOND_" + name)
    if bond is None:
        fail(f"no bond pad for {plain(name)}")
    pad_box = inst.getBBox()
    bond_box = bond.getBBox()
    if not (bond_box.xMin() <= pad_box.xMax() and bond_box.xMax() >= pad_box.xMin()
            and bond_box.yMin() <= pad_box.yMax() and bond_box.yMax() >= pad_box.yMin()):
        fail(f"bond pad of {plain(name)} is not on its pad cell")
    bond_net = bond.getITerms()[0].getNet()
    if bond_net is None:
        fail(f"bond pad of {plain(name)} is on no net")

    if master.getType() in SIGNAL_PADS:
        ports = list(bond_net.getBTerms())
        if len(ports) != 1:
            fail(f"{plain(name)} reaches {len(ports)} ports")
        pin = ports[0].getName()
        key = pin
        direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[ports[0].getIoType()]
        io_supply = pins.get("iovdd")
        if io_supply is None or io_supply.getNet() is None:
            fail(f"{plain(name)} has no IO supply")
        supply = io_supply.getNet().getName()
    else:
        pin = bond_net.getName()
        key = plain(name)
        direction = {"POWER": "power", "GROUND": "ground"}.get(bond_net.getSigType())
        if direction is None:
            fail(f"supply pad {plain(name)} is on signal net {pin}")
        supply = pin

    if key not in table:
        fail(f"{key} is not in the pad ring table {table_path}")

    if pad_box.yMax() <= core.yMin():
        side = "south"
    elif pad_box.yMin() >= core.yMax():
        side = "north"
    elif pad_box.xMax() <= core.xMin():
        side = "west"
    elif pad_box.xMin() >= core.xMax():
        side = "east"
    else:
        fail(f"{plain(name)} lies inside the core")

    rows.append({
        "pin": pin,
        "pad": plain(name),
        "side": side,
        "x_um": (bond_box.xMin() + bond_box.xMax()) / 2 / units,
        "y_um": (bond_box.yMin() + bond_box.yMax()) / 2 / units,
        "direction": direction,
        "function": table[key]["function"],
        "test_function": table[key]["test_function"],
        "supply": supply,
    })

if not rows:
    fail(f"no pad cells in {database_path}")

# West and east run bottom to top, north and south left to right
listed = []
for side in SIDES:
    along = "y_um" if side in ("west", "east") else "x_um"
    for order, row in enumerate(sorted((row for row in rows if row["side"] == side), key=lambda row: row[along]), 1):
        row["order"] = order
        listed.append(row)

os.makedirs(os.path.dirname(os.path.abspath(output_path)), exist_ok=True)
with open(output_path + ".tmp", "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    for row in listed:
        writer.writerow(dict(row, x_um=f"{row['x_um']:.3f}", y_um=f"{row['y_um']:.3f}"))
os.replace(output_path + ".tmp", output_path)

counts = ", ".join(f"{side} {sum(row['side'] == side for row in listed)}" for side in SIDES)
print(f"PIN LIST: {len(listed)} pads ({counts}) from {database_path} into {output_path}")
