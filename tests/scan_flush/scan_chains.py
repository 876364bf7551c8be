#!/usr/bin/env python3
"""Trace the eight scan chains of a netlist written by OpenROAD, print them as plusargs and
optionally write the chain description."""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
GROUP_GATE = re.compile(r"g_group\[(\d)\]\.u_group_gate\.")
PASS_CELLS = ("sg13g2_buf_", "sg13g2_dlygate")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = {}
    drivers = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in PIN.findall(body):
            net = net.lstrip("\\").strip()
            pins[pin] = net
            if pin in OUTPUT_PINS or (pin == "pad" and master.startswith("sg13g2_IOPadOut")):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
        cells[name] = (master, pins)
    return cells, loads, drivers


def is_scan_flop(master):
    return master.startswith("sg13g2_sdfrbp")


def next_stops(net, cells, loads):
    """Scan inputs and scan-out cells reached from a net through buffers, delay cells and inverters."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            master, pins = cells[name]
            if is_scan_flop(master) and pin == "SCD":
                stops.append((name, inverted))
            elif ".u_scan_out.u_buf" in name and pin == "A":
                stops.append((name, inverted))
            elif master.startswith(PASS_CELLS) and pin == "A":
                pending.append((pins["X"], inverted))
            elif master.startswith("sg13g2_inv_") and pin == "A":
                pending.append((pins["Y"], inverted ^ 1))
    return stops


def shift_group(flop, cells, drivers):
    """Group gate behind a flop's clock pin, with every test mux on its test input."""
    net = cells[flop][1]["CLK"]
    for _ in range(200):
        if net not in drivers:
            return None
        name, _pin = drivers[net]
        found = GROUP_GATE.search(name)
        if found:
            return int(found.group(1))
        master, pins = cells[name]
        if master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
            net = pins["A"]
        elif master.startswith("sg13g2_mux2_"):
            net = pins["A1"]
        elif master.startswith("sg13g2_slgcp_"):
            net = pins["CLK"]
        else:
            return None
    return None


def input_pad(cell, cells, drivers):
    """Chip input that drives a cell's A pin through buffers and delay cells."""
    net = cells[cell][1]["A"]
    for _ in range(50):
        if net not in drivers:
            return None
        name, _pin = drivers[net]
        master, pins = cells[name]
        if master.startswith("sg13g2_IOPadIn"):
            return pins["pad"]
        if not master.startswith(PASS_CELLS):
            return None
        net = pins["A"]
    return None


def output_pads(cell, cells, loads):
    """Chip outputs that a cell's X pin reaches through combinational cells."""
    pads = set()
    pending = [cells[cell][1]["X"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or len(seen) > 200:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if master.startswith("sg13g2_IOPadOut") and pin == "c2p":
                pads.add(pins["pad"])
            elif not master.startswith("sg13g2_IOPad") and not any(
                    clock.endswith("CLK") or clock.startswith("GATE") for clock in pins):
                pending.extend(pins[out] for out in ("X", "Y") if out in pins)
    return sorted(pads)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--description", help="write the chain description to this file")
    parser.add_argument("--source", help="database named in the description (default: the netlist)")
    args = parser.parse_args()

    cells, loads, drivers = read_netlist(args.netlist)
    # Spare flip-flops stay off the chains by plan
    scan_flops = {name for name, (master, _pins) in cells.items()
                  if is_scan_flop(master) and not name.startswith("spare_")}
    problems = []
    on_chains = set()
    chains = []

    for chain in range(8):
        scan_in = f"u_core.g_scan[{chain}].u_scan_in.u_buf"
        scan_out = f"u_core.g_scan[{chain}].u_scan_out.u_buf"
        if scan_in not in cells or scan_out not in cells:
            problems.append(f"chain {chain}: scan-in or scan-out cell missing")
            continue
        net = cells[scan_in][1]["X"]
        inverted = 0
        registers = []
        wrong_group = []
        while True:
            stops = next_stops(net, cells, loads)
            if len(stops) != 1:
                problems.append(f"chain {chain}: {len(stops)} scan loads after {len(registers)} registers")
                break
            name, inversion = stops[0]
            inverted ^= inversion
            if name == scan_out:
                break
            if name in on_chains:
                problems.append(f"chain {chain}: {name} is on a chain twice")
                break
            on_chains.add(name)
            registers.append((name, cells[name][0], inverted))
            if shift_group(name, cells, drivers) != chain // 2:
                wrong_group.append(name)
            net = cells[name][1]["Q"]
        if wrong_group:
            problems.append(f"chain {chain}: {len(wrong_group)} registers outside group {chain // 2}, "
                            f"first {wrong_group[0]}")

        in_pad = input_pad(scan_in, cells, drivers)
        out_pads = output_pads(scan_out, cells, loads)
        if in_pad is None:
            problems.append(f"chain {chain}: the scan-in cell is not driven from an input pad")
        if len(out_pads) != 1:
            problems.append(f"chain {chain}: the scan-out cell reaches {len(out_pads)} output pads")
        chains.append((chain, in_pad, out_pads[0] if len(out_pads) == 1 else None, inverted, registers))

        print(f"+chain_length{chain}={len(registers)}")
        print(f"+chain_invert{chain}={inverted}")
        print(f"chain {chain} group {chain // 2} length {len(registers)} inverted {inverted} "
              f"in {in_pad} out {','.join(out_pads)}", file=sys.stderr)

    missing = len(scan_flops - on_chains)
    if missing:
        problems.append(f"{missing} of {len(scan_flops)} scan registers on no chain")
    for problem in problems:
        print(f"scan_chains: {problem}", file=sys.stderr)
    if problems:
        return 1

    if args.description:
        with open(args.description, "w") as description:
            description.write(f"# Scan chains of conduit_dps, traced from {args.source or args.netlist}\n")
            description.write("# CHAIN <chain> GROUP <group> IN <scan-in pad> OUT <scan-out pad> "
                              "LENGTH <registers> INVERTED <0 or 1>\n")
            description.write("# followed by its registers from scan-in to scan-out: "
                              "<position> <instance> <cell> <inverted at SCD>\n")
            for chain, in_pad, out_pad, inverted, registers in chains:
                description.write(f"CHAIN {chain} GROUP {chain // 2} IN {in_pad} OUT {out_pad} "
                                  f"LENGTH {len(registers)} INVERTED {inverted}\n")
                for position, (name, master, polarity) in enumerate(registers, 1):
                    description.write(f"{position} {name} {master} {polarity}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
