# Pin list against the pad ring table that the pad script places from: python3 check_pins.py
# PIN_LIST PAD_RING_TABLE

import csv
import os
import sys

SIDES = ("west", "north", "east", "south")
TABLE_COLUMNS = ["pad", "side", "offset_um", "function", "test_function"]
LIST_COLUMNS = ["pin", "pad", "side", "order", "x_um", "y_um", "direction", "function", "test_function", "supply"]

pin_list_path, table_path = sys.argv[1:3]
for path in (pin_list_path, table_path):
    if not os.path.isfile(path):
        sys.exit(f"PINS FAIL: no file {path}")


def read(path, columns):
    with open(path, newline="") as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != columns:
            sys.exit(f"PINS FAIL: {path} has columns {header}, not {columns}")
        rows = []
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(columns):
                sys.exit(f"PINS FAIL: line {number} of {path} has {len(fields)} fields, not {len(columns)}")
            rows.append(dict(zip(columns, fields)))
    return rows


table = read(table_path, TABLE_COLUMNS)
pins = read(pin_list_path, LIST_COLUMNS)
if not pins:
    sys.exit(f"PINS FAIL: {pin_list_path} lists no pads")

# Intended order: rank of the offset along each side, from 1
intent = {}
for side in SIDES:
    entries = sorted((row for row in table if row["side"] == side), key=lambda row: float(row["offset_um"]))
    for order, row in enumerate(entries, 1):
        intent[row["pad"]] = (side, order, float(row["offset_um"]))
unknown_sides = [row["pad"] for row in table if row["side"] not in SIDES]

# The table names a port, or a supply pad by its instance
listed = {}
for row in pins:
    for name in {row["pin"], row["pad"]}:
        listed.setdefault(name, []).append(row)

differences = [f"{name} has no side in the table" for name in unknown_sides]
matched = set()
centre_offsets = []
for name, (side, order, offset) in intent.items():
    rows = listed.get(name, [])
    if len(rows) != 1:
        differences.append(f"{name} is listed {len(rows)} times")
        continue
    row = rows[0]
    matched.add(id(row))
    if row["side"] != side or int(row["order"]) != order:
        differences.append(f"{name} is {row['side']} {row['order']}, table {side} {order}")

    # Every bond pad centre sits one fixed distance beyond its table offset, along its side
    along = float(row["y_um"] if row["side"] in ("west", "east") else row["x_um"])
    centre_offsets.append((along - offset, name))

for row in pins:
    if id(row) not in matched:
        differences.append(f"{row['pin']} ({row['pad']}) is not in the table")

if centre_offsets:
    reference = centre_offsets[0][0]
    for distance, name in centre_offsets:
        if abs(distance - reference) > 0.005:
            differences.append(f"{name} centre is {distance - reference:+.3f} um off its table offset")

counts = ", ".join(f"{side} {sum(row['side'] == side for row in pins)}" for side in SIDES)
print(f"pin list {pin_list_path}: {len(pins)} pads ({counts})")
print(f"pad ring table {table_path}: {len(table)} pads")
for difference in differences:
    print(f"  {difference}")
if differences:
    print(f"PINS FAIL: {len(differences)} differences from the pad ring table")
    sys.exit(1)
print(f"PINS PASS: every pad on its side and in its order, bond pad centres at the table offset plus {reference:.3f} um")
