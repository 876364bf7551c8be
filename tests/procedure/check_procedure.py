#!/usr/bin/env python3
"""Hold the pin traces of the scan flush and netlist BIST benches to the test procedure."""

import argparse
import bisect
import math
import os
import re
import sys

CORE_PERIOD_NS = 1000.0 / 140.0
TOLERANCE_NS = 0.001
LITERAL = re.compile(r"``([^`]*)``")
SUBSTITUTION = re.compile(r"^\.\. \|(\w+)\| replace:: (.*)$")
HEX = re.compile(r"0x[0-9A-Fa-f_]+")


class ProcedureError(Exception):
    pass


# Reading the procedure

def read_document(path, include_dir, lines=None):
    lines = [] if lines is None else lines
    for line in open(path):
        found = re.match(r"^\.\. include:: (\S+)", line)
        if found:
            read_document(os.path.join(include_dir, found.group(1)), include_dir, lines)
        else:
            lines.append(line.rstrip("\n"))
    return lines


def substitutions(lines):
    values = {}
    for line in lines:
        found = SUBSTITUTION.match(line)
        if found:
            values[found.group(1)] = found.group(2)
    return values


def list_tables(lines, values):
    """Every list-table by its title, as rows of cell texts with substitutions made."""
    tables = {}
    index = 0
    while index < len(lines):
        found = re.match(r"^\.\. list-table:: (.+)$", lines[index])
        index += 1
        if not found:
            continue
        rows = []
        while index < len(lines) and (lines[index].startswith("   ") or not lines[index].strip()):
            text = lines[index]
            if re.match(r"^   \* -( |$)", text):
                rows.append([text[7:]])
            elif re.match(r"^     -( |$)", text) and rows:
                rows[-1].append(text[7:])
            elif text.startswith("       ") and rows:
                rows[-1][-1] += " " + text.strip()
            index += 1
        for row in rows:
            for column, cell in enumerate(row):
                row[column] = re.sub(r"\|(\w+)\|", lambda name: values.get(name.group(1), name.group(0)), cell)
        tables[found.group(1).strip()] = rows
    return tables


def table(tables, title):
    if title not in tables or len(tables[title]) < 2:
        raise ProcedureError(f"the procedure has no table '{title}'")
    return tables[title]


def row_starting(rows, words):
    for row in rows[1:]:
        if row[0].lower().startswith(words):
            return row
    raise ProcedureError(f"no row '{words}' in the table headed {rows[0]}")


def row_of_step(rows, step):
    for row in rows[1:]:
        if row[0].strip() == str(step):
            return row
    raise ProcedureError(f"no step {step} in the table headed {rows[0]}")


def number(text, unit):
    found = re.search(r"(-?[\d,]*\.?\d+)\s*" + unit, text)
    if not found:
        raise ProcedureError(f"no figure in {unit} in '{text}'")
    return float(found.group(1).replace(",", ""))


def numbers(text, unit):
    found = re.findall(r"(-?[\d.]+)(?:\s*" + unit + r")?", text)
    values = [float(value) for value in found if value not in (".", "-")]
    if not values:
        raise ProcedureError(f"no figures in '{text}'")
    return values


def column(rows, name):
    header = [cell.lower() for cell in rows[0]]
    name = name.lower()
    if name not in header:
        raise ProcedureError(f"no column '{name}' in the table headed {rows[0]}")
    return header.index(name)


def expand_pins(cell):
    """Pin names of a cell, with link* for links 0 to 3 and [a:b] for a range of bits."""
    pins = []
    for name in LITERAL.findall(cell):
        found = re.match(r"^(\w+?)(\*?)(?:\[(\d+)(?::(\d+))?\])?$", name)
        if not found:
            raise ProcedureError(f"cannot read the pin name '{name}'")
        base, every_link, high, low = found.groups()
        links = [f"{base}{link}" for link in range(4)] if every_link else [base]
        if high is None:
            pins += links
        else:
            bits = range(min(int(high), int(low or high)), max(int(high), int(low or high)) + 1)
            pins += [f"{link}[{bit}]" for link in links for bit in bits]
    return pins


def timed_step(cell):
    """A step time as (figure in ns or core cycles, at least)."""
    text = cell.lower()
    unit = "core cycles" if "core cycles" in text else "us" if re.search(r"\d\s*us", text) else "ns"
    value = number(text, unit)
    if unit == "us":
        value *= 1000.0
    return value, text.startswith("at least")


def meets(actual, figure, at_least):
    return actual >= figure - TOLERANCE_NS if at_least else abs(actual - figure) <= TOLERANCE_NS


# Reading the traces

def read_trace(path):
    events = []
    notes = []
    if not os.path.isfile(path):
        raise ProcedureError(f"no trace {path}")
    for order, line in enumerate(open(path)):
        fields = line.split()
        if len(fields) < 3:
            raise ProcedureError(f"{path}: cannot read '{line.strip()}'")
        moment = float(fields[0])
        if fields[1] in ("strobe", "chain"):
            notes.append((moment, order, fields[1:]))
        elif len(fields) == 3 and fields[2] in ("0", "1"):
            events.append((moment, order, fields[1], int(fields[2])))
        else:
            raise ProcedureError(f"{path}: cannot read '{line.strip()}'")
    events.sort()
    notes.sort()
    return events, notes


def changes(events, pin):
    return [(moment, value) for moment, _order, name, value in events if name == pin]


def rising(events, pin):
    result = []
    last = None
    for moment, value in changes(events, pin):
        if value == 1 and last == 0:
            result.append(moment)
        last = value
    return result


def value_at(history, moment):
    """Value of a pin just after a moment, from its list of changes."""
    value = None
    for change_time, change_value in history:
        if change_time > moment + TOLERANCE_NS:
            break
        value = change_value
    return value


class Report:
    def __init__(self):
        self.faults = []
        self.checks = 0

    def expect(self, condition, text):
        self.checks += 1
        if not condition:
            self.faults.append(text)
        return condition


# Pin states, held over every stretch of a mode

def check_held_pins(report, events, tables, mode_column, in_mode, label, start):
    rows = table(tables, "Pin states")
    index = column(rows, mode_column)
    held = {}
    for row in rows[1:]:
        if row[index].strip() in ("0", "1"):
            for pin in expand_pins(row[0]):
                held[pin] = int(row[index])
    report.expect(held, f"{label}: the pin states give no held pin")
    current = {}
    violations = {}
    moments = sorted({event[0] for event in events})
    by_time = {}
    for moment, _order, pin, value in events:
        by_time.setdefault(moment, []).append((pin, value))
    for moment in moments:
        for pin, value in by_time[moment]:
            current[pin] = value
        if moment < start or not in_mode(current):
            continue
        for pin, value in held.items():
            if current.get(pin) != value and pin not in violations:
                violations[pin] = (moment, current.get(pin))
    for pin in held:
        report.expect(pin in current, f"{label}: {pin} is not in the trace")
    for pin, (moment, value) in sorted(violations.items()):
        report.expect(False, f"{label}: {pin} is {value} at {moment:.3f} ns, the procedure holds it at {held[pin]}")


# Scan flush

def check_scan(report, trace, tables, values):
    events, notes = read_trace(trace)
    clock = changes(events, "clk_core")
    edges = rising(events, "clk_core")
    test_mode = changes(events, "test_mode")
    scan_en = changes(events, "scan_en")
    rst_n = changes(events, "rst_n")
    if not edges:
        raise ProcedureError(f"{trace} has no clock edge")

    # Entry and the reset pulse
    entry = table(tables, "Entry into scan")
    entry_time = max(min(moment for moment, value in history if value == 1) for history in (test_mode, scan_en))
    report.expect(value_at(clock, entry_time) == 0 and entry_time < edges[0],
                  f"scan: test_mode and scan_en rise at {entry_time:.3f} ns with clk_core high or after an edge")
    for pin in ("rxa_clk", "rxb_clk"):
        report.expect(value_at(changes(events, pin), entry_time) == 0, f"scan: {pin} is not low at entry")
    pulses = [moment for moment, value in rst_n if value == 0 and moment > entry_time]
    releases = [moment for moment, value in rst_n if value == 1 and moment > entry_time]
    if report.expect(len(pulses) == 1 and len(releases) == 1 and pulses[0] < releases[0] < edges[0],
                     f"scan: {len(pulses)} reset pulses after entry, one wanted before the first edge"):
        for step, (gap, name) in {2: (pulses[0] - entry_time, "rst_n falls"),
                                  3: (releases[0] - pulses[0], "rst_n rises"),
                                  4: (edges[0] - releases[0], "the first edge")}.items():
            figure, at_least = timed_step(row_of_step(entry, step)[2])
            report.expect(meets(gap, figure, at_least),
                          f"scan: {name} {gap:.3f} ns after step {step - 1}, the procedure says {figure:g} ns")

    # Groups of the edges: edge n clocks group n mod 4 in shift, every group in capture
    groups = []
    captures = []
    for index, moment in enumerate(edges):
        if value_at(scan_en, moment - TOLERANCE_NS) == 1:
            groups.append([index % 4])
        else:
            groups.append([0, 1, 2, 3])
            captures.append(index)

    # Shift waveform
    waveform = table(tables, "Shift waveform")
    period = number(row_starting(waveform, "test clock period")[1], "ns")
    high = number(row_starting(waveform, "test clock high")[1], "ns")
    input_delay = number(row_starting(waveform, "scan inputs change")[1], "ns")
    strobe_lead = number(row_starting(waveform, "scan outputs strobed")[1], "ns")
    group_period = number(row_starting(waveform, "group period")[1], "ns")
    report.expect(abs(group_period - 4 * period) <= TOLERANCE_NS,
                  f"scan: the group period {group_period:g} ns is not four test clock periods")
    falls = [moment for moment, value in clock if value == 0]
    wrong_period = [moment for index, moment in enumerate(edges[1:], 1)
                    if index not in captures and index - 1 not in captures
                    and abs(moment - edges[index - 1] - period) > TOLERANCE_NS]
    report.expect(not wrong_period, f"scan: {len(wrong_period)} shift edges not {period:g} ns after the one "
                  f"before, first at {wrong_period[0] if wrong_period else 0:.3f} ns")
    wrong_high = [moment for index, moment in enumerate(edges) if index not in captures
                  and not any(abs(fall - moment - high) <= TOLERANCE_NS for fall in falls_after(falls, moment))]
    report.expect(not wrong_high, f"scan: {len(wrong_high)} shift edges not {high:g} ns high")

    # Chains from the procedure, against the bench's own
    chain_rows = table(tables, "Scan chains")
    chain_pin = {}
    chain_group = {}
    chain_length = {}
    for row in chain_rows[1:]:
        chain = int(row[0])
        chain_group[chain] = int(row[1])
        chain_pin[chain] = expand_pins(row[2])[0]
        chain_length[chain] = int(re.match(r"\d+", row[4]).group(0))
        strobe = float(row[5])
        expected = (chain_group[chain] * period + group_period - strobe_lead) % group_period
        report.expect(abs(strobe - expected) <= TOLERANCE_NS,
                      f"procedure: chain {chain} strobe {strobe:g} ns, the waveform gives {expected:g} ns")
    report.expect(sorted(chain_pin) == list(range(8)), "procedure: the chain table does not list chains 0 to 7")
    for moment, _order, fields in notes:
        if fields[0] == "chain":
            chain, group, length = int(fields[1]), int(fields[3]), int(fields[5])
            report.expect(chain_group.get(chain) == group and chain_length.get(chain) == length,
                          f"scan: the netlist has chain {chain} of {length} registers in group {group}, "
                          f"the procedure {chain_length.get(chain)} in group {chain_group.get(chain)}")
    shift_count = int(values.get("shift_count", "0").replace(",", ""))
    report.expect(shift_count == max(chain_length.values(), default=-1),
                  f"procedure: shift count {shift_count} is not the longest chain")

    # Scan inputs change a fixed time after their group's edge, inside the tester's window
    timing = table(tables, "Tester timing")
    window = numbers(row_starting(timing, "scan inputs")[column(timing, "shift")], "ns")[:2]
    report.expect(window[0] <= input_delay <= window[1],
                  f"procedure: scan inputs change {input_delay:g} ns after the edge, outside {window}")
    last_group_edge = {}
    edge_index = 0
    late_inputs = []
    for moment, _order, pin, _value in events:
        while edge_index < len(edges) and edges[edge_index] <= moment + TOLERANCE_NS:
            for group in groups[edge_index]:
                last_group_edge[group] = edges[edge_index]
            edge_index += 1
        chains = [chain for chain, name in chain_pin.items() if name == pin]
        if not chains or moment < edges[0]:
            continue
        group = chain_group[chains[0]]
        if group not in last_group_edge or abs(moment - last_group_edge[group] - input_delay) > TOLERANCE_NS:
            late_inputs.append(f"{pin} at {moment:.3f} ns")
    report.expect(not late_inputs, f"scan: {len(late_inputs)} scan input changes not {input_delay:g} ns after "
                  f"their group's edge, first {late_inputs[0] if late_inputs else ''}")

    # Strobes come a fixed time before each shift edge of their group, inside the valid window
    output_window = numbers(row_starting(timing, "scan outputs")[column(timing, "shift")], "ns")[:2]
    strobes = {}
    for moment, _order, fields in notes:
        if fields[0] == "strobe":
            strobes.setdefault(int(fields[1]), []).append(moment)
    for chain, group in chain_group.items():
        wanted = [edges[index] - strobe_lead for index in range(len(edges)) if groups[index] == [group]]
        taken = strobes.get(chain, [])
        report.expect(len(taken) == len(wanted) and all(abs(a - b) <= TOLERANCE_NS for a, b in zip(taken, wanted)),
                      f"scan: chain {chain} has {len(taken)} strobes, {len(wanted)} wanted "
                      f"{strobe_lead:g} ns before each edge of group {group}")
        group_edges = [edges[index] for index in range(len(edges)) if group in groups[index]]
        early = [moment for moment in taken if bisect.bisect_left(group_edges, moment) > 0
                 and moment - group_edges[bisect.bisect_left(group_edges, moment) - 1]
                 < output_window[0] - TOLERANCE_NS]
        report.expect(not early, f"scan: chain {chain} strobed {len(early)} times less than "
                      f"{output_window[0]:g} ns after its group's edge")

    # Shift count between capture pulses
    report.expect(len(captures) >= 2, f"scan: {len(captures)} capture pulses, the loads between two are not seen")
    for first, second in zip(captures, captures[1:]):
        for group in range(4):
            count = sum(1 for index in range(first + 1, second) if groups[index] == [group])
            report.expect(count == shift_count, f"scan: group {group} shifts {count} times between the capture "
                          f"edges at {edges[first]:.3f} and {edges[second]:.3f} ns, the procedure {shift_count}")
    for index in captures:
        before = sum(1 for other in range(index) if groups[other] == [0] and other not in captures)
        report.expect(before >= shift_count, f"scan: the load before the capture at {edges[index]:.3f} ns "
                      f"is {before} shifts")

    # Capture cycle
    capture = table(tables, "Capture")
    for index in captures:
        moment = edges[index]
        last_shift = edges[index - 1]
        fall = max(change for change, value in scan_en if value == 0 and change < moment)
        rise = min(change for change, value in scan_en if value == 1 and change > moment)
        clock_fall = falls_after(falls, moment)[0]
        next_edge = edges[index + 1] if index + 1 < len(edges) else math.inf
        for step, gap in {1: fall - last_shift, 2: moment - last_shift, 3: rise - moment,
                          4: clock_fall - moment, 5: next_edge - moment}.items():
            figure, at_least = timed_step(row_of_step(capture, step)[2])
            report.expect(meets(gap, figure, at_least), f"scan: capture at {moment:.3f} ns, step {step} "
                          f"comes {gap:.3f} ns after its reference, the procedure says {figure:g} ns")

    # Held pins in shift and in capture, from the first edge on
    check_held_pins(report, events, tables, "shift",
                    lambda state: state.get("test_mode") == 1 and state.get("scan_en") == 1, "shift", edges[0])
    check_held_pins(report, events, tables, "capture",
                    lambda state: state.get("test_mode") == 1 and state.get("scan_en") == 0, "capture", edges[0])
    return len(edges), len(captures)


def falls_after(falls, moment):
    index = bisect.bisect_right(falls, moment)
    return falls[index:index + 1]


# Netlist BIST

def spi_frames(events):
    """SPI frames as (start, end, last SCLK rise, bits from MOSI, bits on MISO)."""
    frames = []
    miso = changes(events, "spi_miso")
    mosi = changes(events, "spi_mosi")
    sclk_rises = rising(events, "spi_sclk")
    cs = changes(events, "spi_cs_n")
    starts = [moment for moment, value in cs if value == 0]
    ends = [moment for moment, value in cs if value == 1]
    for start in starts:
        end = min((moment for moment in ends if moment > start), default=None)
        if end is None:
            raise ProcedureError(f"the SPI frame from {start:.3f} ns does not end")
        rises = [moment for moment in sclk_rises if start < moment < end]
        if len(rises) != 48:
            raise ProcedureError(f"the SPI frame from {start:.3f} ns has {len(rises)} SCLK edges")
        word_in = 0
        word_out = 0
        for moment in rises:
            word_in = (word_in << 1) | value_at(mosi, moment - TOLERANCE_NS)
            word_out = (word_out << 1) | value_at(miso, moment - TOLERANCE_NS)
        frames.append({"start": start, "end": end, "last_rise": rises[-1], "read": word_in >> 47,
                       "address": (word_in >> 40) & 0x7F, "data": word_in & 0xFFFFFFFF,
                       "answer": word_out & 0xFFFFFFFF})
    return frames


def register_step(row):
    found = re.search(r"\((0x[0-9A-Fa-f]+)\)", row[2])
    if not found:
        raise ProcedureError(f"no register address in '{row[2]}'")
    return int(found.group(1), 16), [int(value.replace("_", ""), 16) for value in HEX.findall(row[3])]


def check_bist(report, trace, tables, values):
    events, _notes = read_trace(trace)
    clock_edges = rising(events, "clk_core")
    rst_n = changes(events, "rst_n")
    irq_rises = rising(events, "irq")
    frames = spi_frames(events)
    if len(clock_edges) < 2:
        raise ProcedureError(f"{trace} has no core clock")
    core_period = (clock_edges[-1] - clock_edges[0]) / (len(clock_edges) - 1)

    # Clocks at their rates while they run; a stopped clock is reported with the run it meets
    pins = table(tables, "Pin states")
    bist_column = column(pins, "memory bist")
    stops = {}
    for row in pins[1:]:
        if "MHz" not in row[bist_column]:
            continue
        period = 1000.0 / number(row[bist_column], "MHz")
        for pin in expand_pins(row[0]):
            pin_edges = rising(events, pin)
            report.expect(len(pin_edges) > 2, f"bist: {pin} does not run")
            gaps = [b - a for a, b in zip(pin_edges, pin_edges[1:])]
            wrong = [gap for gap in gaps if abs(gap - period) > 0.005 * period]
            report.expect(not wrong, f"bist: {pin} has {len(wrong)} periods off {period:.3f} ns")
            if pin_edges:
                stops[pin] = pin_edges[-1] + 1.5 * period
    reset_release = max((moment for moment, value in rst_n if value == 1), default=None)
    report.expect(reset_release is not None, "bist: rst_n never rises")
    check_held_pins(report, events, tables, "memory BIST", lambda state: True, "memory BIST", reset_release or 0.0)

    # Set-up
    setup = table(tables, "Memory BIST set-up")
    low = [moment for moment, value in rst_n if value == 0]
    low_start = low[0] if low else 0.0
    cycles_low = sum(1 for moment in clock_edges if low_start <= moment < reset_release)
    figure, _ = timed_step(row_of_step(setup, 2)[2])
    report.expect(cycles_low >= figure, f"bist: rst_n low for {cycles_low} core cycles, the procedure {figure:g}")
    figure, _ = timed_step(row_of_step(setup, 3)[2])
    report.expect(frames and frames[0]["start"] - reset_release >= figure * CORE_PERIOD_NS * 0.995,
                  f"bist: the first SPI frame comes less than {figure:g} core cycles after the reset")

    # Runs
    run = table(tables, "Memory BIST run")
    clear_address, clear_data = register_step(row_of_step(run, 1))
    enable_address, enable_data = register_step(row_of_step(run, 2))
    start_address, start_data = register_step(row_of_step(run, 3))
    status_address, _ = register_step(row_of_step(run, 4))
    done_bit = int(re.search(r"bit (\d+)", row_of_step(run, 4)[3]).group(1))
    poll_limit, _ = timed_step(row_of_step(run, 4)[3])
    alarm_address, _ = register_step(row_of_step(run, 5))
    done_alarm, failed_alarm = (int(bit) for bit in re.findall(r"bit (\d+)", row_of_step(run, 5)[3])[:2])
    resume = table(tables, "Return to traffic")
    resume_wait, _ = timed_step(row_of_step(resume, 1)[3])
    resume_address, _ = register_step(row_of_step(resume, 2))
    resume_clear_address, resume_clear = register_step(row_of_step(resume, 3))
    status_values = table(tables, "Typical BIST_STATUS values")
    pass_values = [int(HEX.search(row[0]).group(0).replace("_", ""), 16)
                   for row in status_values[1:] if row[1].startswith("pass")]

    run_starts = [index for index, frame in enumerate(frames)
                  if not frame["read"] and frame["address"] == start_address and frame["data"] & 1]
    report.expect(run_starts, "bist: no BIST run was started")
    run_cycles = []
    for index in run_starts:
        frame = frames[index]
        label = f"bist: run started at {frame['last_rise']:.3f} ns"
        report.expect(index >= 2 and [(frames[index - 2]["read"], frames[index - 2]["address"], frames[index - 2]["data"]),
                                      (frames[index - 1]["read"], frames[index - 1]["address"], frames[index - 1]["data"])]
                      == [(0, clear_address, clear_data[0]), (0, enable_address, enable_data[0])],
                      f"{label}: the two frames before are not the alarm clear and the interrupt enable")
        report.expect(frame["data"] in start_data, f"{label}: BIST_CTRL written with {frame['data']:#x}")
        polls = []
        following = index + 1
        while following < len(frames) and frames[following]["read"] and frames[following]["address"] == status_address:
            polls.append(frames[following])
            following += 1
            if polls[-1]["answer"] >> done_bit & 1:
                break
        if not report.expect(polls and polls[-1]["answer"] >> done_bit & 1,
                             f"{label}: BIST_STATUS is not polled until done"):
            continue
        report.expect(polls[-1]["end"] - frame["last_rise"] <= poll_limit,
                      f"{label}: the last poll ends {polls[-1]['end'] - frame['last_rise']:.0f} ns after the start")
        status = polls[-1]["answer"]
        passed = status in pass_values
        expected_pass = (frame["data"] == start_data[0] and status == pass_values[0]) or \
                        (frame["data"] != start_data[0] and len(pass_values) > 1 and status == pass_values[1])
        report.expect(passed == bool(status >> 2 & 1) and (not passed or expected_pass),
                      f"{label}: BIST_STATUS {status:#06x} does not decode as the procedure gives it")
        stopped = [pin for pin, moment in stops.items() if pin.startswith("rx") and moment < frame["last_rise"]]
        for pin in stopped:
            plane_bit = 12 if pin == "rxa_clk" else 13
            report.expect(status >> plane_bit & 1, f"{label}: {pin} stopped but bit {plane_bit} is clear")
        if report.expect(following < len(frames) and frames[following]["read"]
                         and frames[following]["address"] == alarm_address,
                         f"{label}: ALARM is not read after done"):
            alarm = frames[following]["answer"]
            report.expect(alarm >> done_alarm & 1 and (alarm >> failed_alarm & 1) == (not status >> 2 & 1),
                          f"{label}: ALARM {alarm:#x} after BIST_STATUS {status:#x}")
            following += 1
        rises = [moment for moment in irq_rises if moment > frame["last_rise"]]
        cycles = math.floor((rises[0] - frame["last_rise"]) / core_period + 0.5) if rises else 0
        report.expect(cycles > 0, f"{label}: irq does not rise")
        run_cycles.append((frame["data"], status, cycles))

        # Another run, the return to traffic, or the end of the trace
        if following < len(frames) and following not in [start - 2 for start in run_starts]:
            status_read = frames[following]
            report.expect(status_read["read"] and status_read["address"] == resume_address
                          and status_read["start"] - polls[-1]["end"] >= resume_wait - TOLERANCE_NS,
                          f"{label}: STATUS is not read {resume_wait / 1000:g} us after done")
            clear = frames[following + 1] if following + 1 < len(frames) else None
            report.expect(clear is not None and not clear["read"] and clear["address"] == resume_clear_address
                          and clear["data"] == resume_clear[0], f"{label}: ALARM is not cleared on the return")

    # Run times against the figures of the procedure
    figures = {"bist_cycles": [cycles for data, status, cycles in run_cycles
                               if data == start_data[0] and status >> 2 & 1],
               "invert_cycles": [cycles for data, status, cycles in run_cycles
                                 if data != start_data[0] and status >> 2 & 1],
               "timeout_cycles": [cycles for data, status, cycles in run_cycles if status >> 12 & 3]}
    for name, measured in figures.items():
        if name not in values:
            raise ProcedureError(f"the procedure gives no |{name}|")
        figure = int(values[name].replace(",", ""))
        report.expect(measured and all(cycles == figure for cycles in measured),
                      f"bist: {name.replace('_', ' ')} {measured}, the procedure gives {figure}")
    return len(frames), run_cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--procedure", required=True)
    parser.add_argument("--include-dir", help="folder of the procedure's includes (default: its own)")
    parser.add_argument("--scan-trace", required=True)
    parser.add_argument("--bist-trace", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        lines = read_document(args.procedure, args.include_dir or os.path.dirname(args.procedure))
        values = substitutions(lines)
        tables = list_tables(lines, values)
        edges, captures = check_scan(report, args.scan_trace, tables, values)
        print(f"scan flush: {edges} clock edges, {captures} capture pulses")
        frames, runs = check_bist(report, args.bist_trace, tables, values)
        for data, status, cycles in runs:
            print(f"netlist BIST: BIST_CTRL {data:#x}, BIST_STATUS {status:#06x}, {cycles} core cycles")
        print(f"netlist BIST: {frames} SPI frames")
    except (ProcedureError, OSError, ValueError, IndexError) as error:
        print(f"PROCEDURE FAIL: {error}")
        return 1
    for fault in report.faults:
        print(fault)
    if report.faults:
        print(f"PROCEDURE FAIL: {len(report.faults)} of {report.checks} checks differ from the procedure")
        return 1
    print(f"PROCEDURE PASS: {report.checks} checks of both simulations against the procedure")
    return 0


if __name__ == "__main__":
    sys.exit(main())
