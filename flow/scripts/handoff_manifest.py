"""Checks that every hand-off view is present and not empty, then writes the manifest."""

import argparse
import hashlib
import os
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture", "bist")


def expected_views():
    views = [
        ("conduit_dps.gds", "layout with seal ring and fill", "any", "any"),
        ("conduit_dps.lef", "abstract", "any", "any"),
        ("conduit_dps.v", "netlist", "any", "any"),
    ]
    views += [(f"conduit_dps_{corner}.lib", "timing model", "func", corner) for corner in CORNERS]
    views += [(f"conduit_dps_{corner}.spef", "parasitics", "any", corner) for corner in CORNERS]
    views += [(f"conduit_dps_{mode}.sdc", "constraints", mode, "any") for mode in MODES]
    views += [
        ("conduit_dps.pins.csv", "pin list", "any", "any"),
        ("conduit_dps.chains", "scan chains", "shift, capture", "any"),
        ("conduit_dps.spares", "spare cells", "any", "any"),
    ]
    return views


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff_dir")
    parser.add_argument("--database", required=True)
    parser.add_argument("--commit", default="")
    args = parser.parse_args()

    manifest = os.path.join(args.handoff_dir, "conduit_dps.manifest")
    if os.path.exists(manifest):
        os.remove(manifest)

    faults = []
    for name, *_ in expected_views():
        path = os.path.join(args.handoff_dir, name)
        if not os.path.isfile(path):
            faults.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{name} is empty")
    if not os.path.isfile(args.database):
        faults.append(f"database {args.database} is missing")
    if faults:
        for fault in faults:
            print(f"HANDOFF FAIL: {fault}")
        return 1

    rows = [("file", "view", "mode", "corner", "bytes", "sha256")]
    for name, view, mode, corner in expected_views():
        path = os.path.join(args.handoff_dir, name)
        rows.append((name, view, mode, corner, str(os.path.getsize(path)), sha256(path)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]

    with open(manifest, "w") as stream:
        stream.write("# Conduit-DPS hand-off views, written by make handoff (flow/scripts/handoff_manifest.py)\n")
        stream.write(f"# database {os.path.abspath(args.database)} sha256 {sha256(args.database)}\n")
        stream.write(f"# commit {args.commit or 'unknown, not a git checkout'}\n")
        for row in rows:
            cells = [cell.ljust(width) for cell, width in zip(row, widths)]
            stream.write("  ".join(cells + [row[-1]]) + "\n")

    print(f"HANDOFF PASS: {len(rows) - 1} views in {args.handoff_dir}, listed in {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
