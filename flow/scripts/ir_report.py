#!/usr/bin/env python3
# Figures and drop maps of the two IR drop reports, from one build folder and the what-if runs

import argparse
import csv
import json
import re
import struct
import sys
import zlib
from pathlib import Path

SUPPLY = 1.2
OWN_LIMIT_PCT = 1.6
SCALED_LIMIT_PCT = 2.0
SCALE = 1.25
RAILS = ("VDD", "VSS")
SIDES = ("west", "north", "east", "south")
MAP_UM_PER_PIXEL = 6.0
MAP_TOP_PERCENTILE = 99.9

# Viridis at five stops, from no drop to the top of the scale
COLOURS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]

NUMBER = r"([-+0-9.eE]+)"


class ReportError(Exception):
    pass


def search(pattern, text, where):
    match = re.search(pattern, text, re.M)
    if not match:
        raise ReportError(f"{where}: no line matches {pattern!r}")
    return match


# Runs of report_shift_ir.tcl

def read_run(folder):
    log_path = folder / "ir.log"
    if not log_path.is_file():
        raise ReportError(f"{log_path} is missing")
    log = log_path.read_text(errors="replace")
    search(r"^IR REPORT ONLY: ", log, log_path)
    run = {"name": folder.name, "folder": folder}
    run["commit"] = (folder / "commit").read_text().strip() if (folder / "commit").is_file() else ""
    if not run["commit"]:
        raise ReportError(f"{folder} does not record the commit it ran at")
    match = search(rf"^core power {NUMBER} mW, {NUMBER} times", log, log_path)
    run["core_mw"] = float(match.group(1))
    run["scale"] = float(match.group(2))
    run["sources"] = {}
    for name, x, y, size in re.findall(rf"^source (\S+) at {NUMBER},{NUMBER},{NUMBER}$", log, re.M):
        run["sources"][name] = (float(x), float(y), float(size))
    run["drop"] = {}
    for rail in RAILS:
        match = search(rf"^{rail} worst drop {NUMBER} mV \({NUMBER}% of {NUMBER} V\) at (\S+) \({NUMBER}, {NUMBER}\)",
                       log, log_path)
        run["drop"][rail] = {"mv": float(match.group(1)), "pct": float(match.group(2)),
                             "at": match.group(4).replace("\\", "").rsplit("/", 1)[0],
                             "x": float(match.group(5)), "y": float(match.group(6))}
    run["probes"] = dict(re.findall(r"^(VDD|VSS) feed probe 1.00 mW at (\S+)$", log, re.M))
    return run


def read_shift_power(folder):
    log_path = folder / "power.log"
    if not log_path.is_file():
        raise ReportError(f"{log_path} is missing")
    log = log_path.read_text(errors="replace")
    search(r"^instance power written to ", log, log_path)
    power = {}
    match = search(r"^activity from the dump on (\d+) of (\d+) pins", log, log_path)
    power["annotated"] = (int(match.group(1)), int(match.group(2)))
    power["groups"] = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad"):
        match = search(rf"^{group}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", log, log_path)
        power["groups"][group] = 1000 * float(match.group(4))
    match = search(rf"^registers toggling per {NUMBER} ns test clock edge: {NUMBER}% of (\d+)", log, log_path)
    power["toggle"] = (float(match.group(1)), float(match.group(2)), int(match.group(3)))
    power["commit"] = (folder / "commit").read_text().strip() if (folder / "commit").is_file() else ""
    if not power["commit"]:
        raise ReportError(f"{folder} does not record the commit it ran at")
    return power


def side_of(pad):
    side = pad.rsplit("_", 1)[-1]
    if side not in SIDES:
        raise ReportError(f"supply pad {pad} is on no side")
    return side


def pad_currents(run, rail):
    """Current of each pad, from the segments that leave its source square."""
    prefix = "u_pad_vdd_" if rail == "VDD" else "u_pad_vss_"
    squares = {name: box for name, box in run["sources"].items() if name.startswith(prefix)}
    if not squares:
        raise ReportError(f"{run['folder']}: no {rail} sources in the log")
    path = run["folder"] / f"{run['name']}_{rail}.current.csv"
    if not path.is_file():
        raise ReportError(f"{path} is missing")

    def inside(x, y):
        for name, (cx, cy, size) in squares.items():
            if abs(x - cx) <= size / 2 and abs(y - cy) <= size / 2:
                return name
        return None

    currents = dict.fromkeys(squares, 0.0)
    with path.open() as file:
        rows = csv.reader(file)
        next(rows)
        for row in rows:
            if len(row) != 7:
                raise ReportError(f"{path}: line not understood: {','.join(row)}")
            start = inside(float(row[1]), float(row[2]))
            end = inside(float(row[4]), float(row[5]))
            if start != end:
                currents[start or end] += 1000 * float(row[6])

    # Every milliampere that the cells draw must leave some pad
    expected = (1.0 if rail in run["probes"] else run["core_mw"]) / SUPPLY
    total = sum(currents.values())
    if abs(total - expected) > 0.01 * expected:
        raise ReportError(f"{path}: pads deliver {total:.2f} mA, cells draw {expected:.2f} mA")
    return currents


def feeding_pads(run, rail):
    """Share of the probe's current that each pad delivers, largest first."""
    currents = pad_currents(run, rail)
    total = sum(currents.values())
    return sorted(((pad, 100.0 * current / total) for pad, current in currents.items()), key=lambda item: -item[1])


def worst_terminals(folder):
    """Worst terminal of each rail, from a run of the script or from the sign-off output."""
    if (folder / "report.json").is_file():
        drops = read_signoff(folder)["drop"]
    else:
        drops = read_run(folder)["drop"]
    return " ".join(f"{rail} {drops[rail]['at']}" for rail in RAILS)


def worst_side(run):
    load = dict.fromkeys(SIDES, 0.0)
    for rail in RAILS:
        for pad, current in pad_currents(run, rail).items():
            load[side_of(pad)] += current
    return max(load, key=load.get)


# Sign-off output

def read_signoff(folder):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise ReportError(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    figures = report["figures"]
    signoff = {"folder": folder}
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                "pad_power_mw", "bench_workload_start_ns", "bench_workload_end_ns", "die_width_um", "die_height_um"):
        if key not in figures:
            raise ReportError(f"{report_path} has no figure {key}")
        signoff[key] = float(figures[key])
    for check in ("power", "ir"):
        if report["checks"].get(check, {}).get("status") != "pass":
            raise ReportError(f"{report_path}: the {check} check did not pass")

    items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    signoff["drop"] = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}", "")
        match = search(rf"^{NUMBER} % \(at most {NUMBER}\), {NUMBER} mV at (\S+) \({NUMBER}, {NUMBER}\)", text,
                       f"{report_path} drop/{rail}")
        signoff["drop"][rail] = {"pct": float(match.group(1)), "mv": float(match.group(3)), "at": match.group(4),
                                 "x": float(match.group(5)), "y": float(match.group(6))}
    signoff["ir_notes"] = report["checks"]["ir"].get("notes", [])

    # Pins that the power check counted, and those it found without activity from the workload
    log = (folder / "power" / "power.log").read_text()
    pins = int(search(r"^PINS (\d+)$", log, "power/power.log").group(1))
    unannotated = (folder / "power" / "unannotated.txt").read_text().split()
    signoff["annotated"] = (pins - len(unannotated), pins)
    return signoff


# Drop maps

def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(COLOURS) - 1)
    index = min(int(fraction), len(COLOURS) - 2)
    part = fraction - index
    low, high = COLOURS[index], COLOURS[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def drop_map(voltages, rail, die, pads, worst, path):
    """Worst drop in each 6 um square of the die, bond pads of the rail in black, worst terminal ringed.
    The colour scale ends at the 99.9th percentile of the squares, so that one hot rail piece does not
    leave the rest of the map dark. Returns that top of the scale in mV."""
    width = int(die[0] / MAP_UM_PER_PIXEL)
    height = int(die[1] / MAP_UM_PER_PIXEL)
    bar = 20
    total_width = width + bar
    drops = [None] * (width * height)
    with voltages.open() as file:
        rows = csv.reader(file)
        next(rows)
        for row in rows:
            if len(row) != 6:
                raise ReportError(f"{voltages}: line not understood: {','.join(row)}")
            if row[0].startswith("IO_BOND_") or row[1] == "pad":
                continue
            column = min(int(float(row[3]) / MAP_UM_PER_PIXEL), width - 1)
            line = min(int((die[1] - float(row[4])) / MAP_UM_PER_PIXEL), height - 1)
            level = float(row[5])
            drop = 1000 * (SUPPLY - level if rail == "VDD" else level)
            index = line * width + column
            if drops[index] is None or drop > drops[index]:
                drops[index] = drop

    # VDD and VSS rails alternate at 7.56 um, so a row of squares can fall between two rails. A square
    # without a terminal takes the worst of its neighbours when at least four of them have one, which
    # closes those gaps but leaves the outline of macros and the ring.
    gaps = []
    for line in range(1, height - 1):
        for column in range(1, width - 1):
            if drops[line * width + column] is None:
                around = [drops[(line + down) * width + column + right] for down in (-1, 0, 1) for right in (-1, 0, 1)]
                around = [drop for drop in around if drop is not None]
                if len(around) >= 4:
                    gaps.append((line * width + column, max(around)))
    for index, drop in gaps:
        drops[index] = drop

    filled = sorted(drop for drop in drops if drop is not None)
    if not filled:
        raise ReportError(f"{voltages} has no terminal")
    top_mv = filled[min(len(filled) - 1, int(len(filled) * MAP_TOP_PERCENTILE / 100))]
    pixels = bytearray([255] * (total_width * height * 3))

    def paint(column, line, rgb):
        if 0 <= column < total_width and 0 <= line < height:
            offset = (line * total_width + column) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    for line in range(height):
        for column in range(width):
            drop = drops[line * width + column]
            if drop is not None:
                paint(column, line, colour(drop / top_mv))

    # Bond pads
    for x, y, size in pads:
        half = size / 2 / MAP_UM_PER_PIXEL
        centre = (x / MAP_UM_PER_PIXEL, (die[1] - y) / MAP_UM_PER_PIXEL)
        for line in range(int(centre[1] - half), int(centre[1] + half) + 1):
            for column in range(int(centre[0] - half), int(centre[0] + half) + 1):
                paint(column, line, (0, 0, 0))

    # Ring round the worst terminal
    centre = (worst[0] / MAP_UM_PER_PIXEL, (die[1] - worst[1]) / MAP_UM_PER_PIXEL)
    for line in range(int(centre[1]) - 12, int(centre[1]) + 13):
        for column in range(int(centre[0]) - 12, int(centre[0]) + 13):
            distance = ((column - centre[0]) ** 2 + (line - centre[1]) ** 2) ** 0.5
            if 8 <= distance <= 10:
                paint(column, line, (255, 0, 0))

    # Scale bar at the right, no drop at the bottom
    for line in range(height):
        rgb = colour(1.0 - line / (height - 1))
        for column in range(width + 6, total_width):
            paint(column, line, rgb)

    write_png(path, total_width, height, pixels)
    return top_mv


# reStructuredText

def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def write_include(path, generator_note, body):
    path.write_text(f".. {generator_note}\n\n{body}")


def report(arguments):
    signoff = read_signoff(Path(arguments.signoff))
    runs_folder = Path(arguments.runs)
    runs = {name: read_run(runs_folder / name)
            for name in ("shift", "shift_125", "shift_pad", "shift_feed", "functional", "functional_125",
                         "functional_pad", "functional_feed")}
    scan_log = Path(arguments.scan_log).read_text()
    match = search(rf"^activity from {NUMBER} ns over (\d+) shifts of each group", scan_log, arguments.scan_log)
    shift_start = float(match.group(1))
    shift_count = int(match.group(2))
    doc = Path(arguments.doc)
    images = Path(arguments.images)
    doc.mkdir(parents=True, exist_ok=True)
    images.mkdir(parents=True, exist_ok=True)
    die = (signoff["die_width_um"], signoff["die_height_um"])

    build = f"{arguments.run} run at commit {arguments.commit}"
    note = (f"Generated by flow/scripts/ir_report.py (make ir-report) from the {build} and the what-if runs "
            f"of report_shift_ir.tcl at {runs['shift']['commit']}. Do not edit.")
    script = f"``report_shift_ir.tcl`` at {runs['shift']['commit']} on the {arguments.run} database"
    command = f"sign-off ``ir`` check of the {build}"

    # Own-power figures of each workload
    own = {
        "functional": {rail: signoff["drop"][rail] for rail in RAILS},
        "shift": {rail: runs["shift"]["drop"][rail] for rail in RAILS},
    }

    # Workload and power by group
    functional_core = sum(signoff[key] for key in ("clock_power_mw", "sequential_power_mw",
                                                   "combinational_power_mw", "macro_power_mw"))
    annotated, pins = signoff["annotated"]
    rows = [
        ["bench run", "``test=workload`` of the top-level testbench on the final netlist"],
        ["window", f"{signoff['bench_workload_start_ns']:,.1f} to {signoff['bench_workload_end_ns']:,.1f} ns "
                   f"({(signoff['bench_workload_end_ns'] - signoff['bench_workload_start_ns']) / 125e3:.2f} frames "
                   f"of 125 us)"],
        ["pins annotated from the run", f"{annotated:,} of {pins:,} ({100.0 * annotated / pins:.1f}%)"],
    ]
    body = table(f"Functional workload ({build}, sign-off ``power`` check)", ["item", "value"], rows, [30, 70])
    rows = [
        ["clock", f"{signoff['clock_power_mw']:.2f}"],
        ["registers", f"{signoff['sequential_power_mw']:.2f}"],
        ["logic", f"{signoff['combinational_power_mw']:.2f}"],
        ["SRAMs", f"{signoff['macro_power_mw']:.2f}"],
        ["**core, fed by the VDD and VSS pads**", f"**{functional_core:.2f}**"],
        ["pad cells, left out of the drop", f"{signoff['pad_power_mw']:.2f}"],
        ["chip", f"{signoff['power_mw']:.2f}"],
    ]
    body += "\n" + table(f"Power by group, functional workload, typical corner ({build}, sign-off ``power`` "
                         f"check)", ["group", "power (mW)"], rows, [60, 40])
    if abs(functional_core - runs["functional"]["core_mw"]) > 0.01 * functional_core:
        raise ReportError(f"functional groups add up to {functional_core:.2f} mW, the grid carries "
                          f"{runs['functional']['core_mw']:.2f}")
    write_include(doc / "functional_power.rst", note, body)

    shift = read_shift_power(runs_folder / "shift_power")
    annotated, pins = shift["annotated"]
    period, toggle_pct, registers = shift["toggle"]
    rows = [
        ["bench run", "random-load shift at the end of the scan flush bench, on the final netlist"],
        ["window", f"{shift_start:,.1f} to {shift_start + shift_count * 4 * period:,.1f} ns "
                   f"({shift_count} shifts of each group, groups {period:.1f} ns apart)"],
        ["registers toggling per test clock edge", f"{toggle_pct:.1f}% of {registers:,}"],
        ["pins annotated from the dump", f"{annotated:,} of {pins:,} ({100.0 * annotated / pins:.1f}%)"],
    ]
    power_script = f"``report_shift_power.tcl`` at {shift['commit']} on the {arguments.run} database"
    body = table(f"Shift workload ({power_script})", ["item", "value"], rows, [30, 70])
    groups = shift["groups"]
    shift_core = sum(groups[group] for group in ("Clock", "Sequential", "Combinational", "Macro"))
    rows = [
        ["clock", f"{groups['Clock']:.2f}"],
        ["registers", f"{groups['Sequential']:.2f}"],
        ["logic", f"{groups['Combinational']:.2f}"],
        ["SRAMs", f"{groups['Macro']:.3f}"],
        ["**core, fed by the VDD and VSS pads**", f"**{shift_core:.2f}**"],
        ["pad cells, left out of the drop", f"{groups['Pad']:.2f}"],
        ["chip", f"{shift_core + groups['Pad']:.2f}"],
    ]
    body += "\n" + table(f"Power by group, shift workload, typical corner ({power_script})",
                         ["group", "power (mW)"], rows, [60, 40])
    if abs(shift_core - runs["shift"]["core_mw"]) > 0.01 * shift_core:
        raise ReportError(f"shift groups add up to {shift_core:.2f} mW, the grid carries "
                          f"{runs['shift']['core_mw']:.2f}")
    write_include(doc / "shift_power.rst", note, body)

    # Worst drop at each workload's own power, and the pads that feed the worst terminal: a feed
    # probe run draws 1 mW at that instance alone, and each pad's share of it is measured
    sources = runs["functional"]["sources"]
    for workload, source in (("functional", command), ("shift", script)):
        rows = []
        feed = runs[f"{workload}_feed"]
        for rail in RAILS:
            drop = own[workload][rail]
            if feed["probes"].get(rail) != drop["at"]:
                raise ReportError(f"{feed['folder']} probes {feed['probes'].get(rail)}, not the worst {rail} "
                                  f"terminal {drop['at']}")
            shares = feeding_pads(feed, rail)
            feeders = [f"``{shares[0][0]}`` {shares[0][1]:.0f}%"]
            feeders += [f"{side_of(pad)} {share:.0f}%" for pad, share in shares[1:]]
            rows.append([rail, f"{drop['mv']:.2f}", f"{drop['pct']:.3f}", f"{OWN_LIMIT_PCT}",
                         f"``{drop['at']}``", f"({drop['x']:.1f}, {drop['y']:.1f})", ", ".join(feeders)])
        tools = source if source == script else f"{source}, feed probe by {script}"
        body = table(f"Worst drop at the workload's own power, and each pad's share of a current drawn at the "
                     f"worst terminal ({tools})",
                     ["rail", "drop (mV)", "drop (%)", "limit (%)", "worst terminal's instance", "at (um)",
                      "fed from"], rows, [8, 9, 9, 9, 31, 14, 20])
        write_include(doc / f"{workload}_drop.rst", note, body)

    # 1.25 times the worse workload. Static drop is linear in current, so the own-power figures are
    # scaled, and one run of the script at 1.25 times each workload's power shows the ratio.
    rows = []
    for rail in RAILS:
        worse = max(("functional", "shift"), key=lambda workload: own[workload][rail]["pct"])
        scaled = SCALE * own[worse][rail]["pct"]
        rows.append([rail, f"{own['functional'][rail]['pct']:.3f}", f"{own['shift'][rail]['pct']:.3f}", worse,
                     f"{scaled:.3f}", f"{SCALED_LIMIT_PCT}", "pass" if scaled <= SCALED_LIMIT_PCT else "**fail**"])
    body = table(f"Drop at 1.25 times the worse workload, own-power figures scaled by 1.25 (functional from the "
                 f"{command}, shift from {script})",
                 ["rail", "functional (%)", "shift (%)", "worse", "at 1.25 times (%)", "limit (%)", "result"],
                 rows)
    rows = []
    for workload in ("functional", "shift"):
        if runs[f"{workload}_125"]["scale"] != SCALE:
            raise ReportError(f"{runs[workload + '_125']['folder']} ran at {runs[workload + '_125']['scale']} times")
        for rail in RAILS:
            base = runs[workload]["drop"][rail]["mv"]
            scaled = runs[f"{workload}_125"]["drop"][rail]["mv"]
            rows.append([workload, rail, f"{runs[workload]['core_mw']:.2f}", f"{base:.3f}",
                         f"{runs[workload + '_125']['core_mw']:.2f}", f"{scaled:.3f}", f"{scaled / base:.4f}"])
    body += "\n" + table(f"Re-run at 1.25 times the power ({script})",
                         ["workload", "rail", "core power (mW)", "drop (mV)", "core power at 1.25 (mW)",
                          "drop at 1.25 (mV)", "ratio"], rows)
    write_include(doc / "scaled.rst", note, body)

    # Pad currents with every pad bonded, and the worst side's pad left out
    for workload in ("functional", "shift"):
        ring = runs[workload]
        missing = runs[f"{workload}_pad"]
        currents = {rail: pad_currents(ring, rail) for rail in RAILS}
        rows = []
        for side in SIDES:
            cells = [side]
            for rail in RAILS:
                pad = f"u_pad_{rail.lower()}_{side}"
                share = 100.0 * currents[rail][pad] / sum(currents[rail].values())
                cells.append(f"{currents[rail][pad]:.2f} ({share:.0f}%)")
            rows.append(cells)
        body = table(f"Current of each core supply pad, every pad bonded ({script})",
                     ["side", "VDD pad (mA)", "VSS pad (mA)"], rows)
        rows = []
        for rail in RAILS:
            left_out = sorted(set(ring["sources"]) - set(missing["sources"]))
            pad = [name for name in left_out if name.startswith(f"u_pad_{rail.lower()}_")]
            if len(pad) != 1:
                raise ReportError(f"{missing['folder']}: {rail} does not miss exactly one pad")
            base = ring["drop"][rail]
            after = missing["drop"][rail]
            rows.append([rail, f"``{pad[0]}``", f"{base['mv']:.2f} ({base['pct']:.3f}%)",
                         f"{after['mv']:.2f} ({after['pct']:.3f}%)", f"{after['mv'] - base['mv']:+.2f}",
                         f"({after['x']:.1f}, {after['y']:.1f})"])
        body += "\n" + table(f"One core supply pad left unbonded, worst side ({script})",
                             ["rail", "pad left out", "every pad bonded, mV", "pad left out, mV", "change (mV)",
                              "worst terminal at (um)"], rows)
        write_include(doc / f"{workload}_pads.rst", note, body)

    # Drop maps, one scale for both rails of a workload
    maps = {
        "functional": {rail: signoff["folder"] / "ir" / f"{rail}.voltage.csv" for rail in RAILS},
        "shift": {rail: runs["shift"]["folder"] / f"shift_{rail}.csv" for rail in RAILS},
    }
    for workload, source in (("functional", command), ("shift", script)):
        body = ""
        for rail in RAILS:
            name = f"ir_{workload}_{rail.lower()}.png"
            pads = [box for pad, box in sources.items() if pad.startswith(f"u_pad_{rail.lower()}_")]
            drop = own[workload][rail]
            if not maps[workload][rail].is_file():
                raise ReportError(f"{maps[workload][rail]} is missing")
            top = drop_map(maps[workload][rail], rail, die, pads, (drop["x"], drop["y"]), images / name)
            body += (f".. figure:: img/{name}\n   :width: 48%\n\n   {rail} drop, {workload} workload, from "
                     f"{source}. The scale at the right runs from no drop (dark blue) to {top:.2f} mV and above "
                     f"(yellow). Black squares are the {rail} bond pads, and the red ring marks the worst "
                     f"terminal at {drop['mv']:.2f} mV.\n\n")
        write_include(doc / f"{workload}_maps.rst", note, body)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    side = commands.add_parser("side", help="print the pads of the side whose pair carries the most current")
    side.add_argument("run")
    probe = commands.add_parser("probe", help="print the worst terminal's instance of each rail")
    probe.add_argument("source", help="a run of the script or a sign-off output folder")
    tables = commands.add_parser("report", help="write the figure tables and the drop maps")
    tables.add_argument("--signoff", required=True, help="sign-off output folder of the design")
    tables.add_argument("--runs", required=True, help="folder of the what-if runs")
    tables.add_argument("--scan-log", required=True, help="scan flush log of the final netlist")
    tables.add_argument("--run", required=True, help="name of the build's run, for the tables")
    tables.add_argument("--commit", required=True, help="commit of the build's run")
    tables.add_argument("--doc", required=True, help="folder for the included tables")
    tables.add_argument("--images", required=True, help="folder for the drop maps")
    arguments = parser.parse_args()
    try:
        if arguments.command == "side":
            side_name = worst_side(read_run(Path(arguments.run)))
            print(f"u_pad_vdd_{side_name} u_pad_vss_{side_name}")
        elif arguments.command == "probe":
            print(worst_terminals(Path(arguments.source)))
        else:
            if not arguments.commit:
                raise ReportError("no commit given for the build's run")
            report(arguments)
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"IR REPORT FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
