#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pinout import read_def
from port_clocks import Unreadable

LINK_PORTS = re.compile(r"(ring|sym)_out_(data\[\d+\]|frame|clk)")
DELAY_CELLS = re.compile(r"sg13g2_dlygate4sd\d_\d+")
BUFFERS = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_\d+")
REGISTERS = re.compile(r"sg13g2_(s?dfrbpq?|sdfbbp|dlhr?q?|dllrq?)_\d+")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_\d+")
# The forwarded clock's shaper (specification, Receivers, Clock's low half):
# NAND4 and NOR4 gates with three inputs tied, walked through by their one
# live input.
SHAPERS = re.compile(r"sg13g2_(nand4|nor4)_\d+")
TIES = re.compile(r"sg13g2_tie(hi|lo)(_\d+)?")


def read_pins(paths):
    """Each macro's signal pins and their directions."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"{path} is missing")
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
                macro[pin] = {"direction": None, "use": "SIGNAL"}
            elif macro is not None and pin and words[0] == "DIRECTION":
                macro[pin]["direction"] = words[1]
            elif macro is not None and pin and words[0] == "USE":
                macro[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def tied(net, design, components):
    """Whether a tie cell drives the net, or no cell at all (a constant the router connects)."""
    if net is None:
        raise Unreadable("a shaper gate has an unconnected input")
    if net in design["special"]:
        return True
    names = [name for name, _ in design["nets"].get(net, []) if name in components]
    return any(TIES.fullmatch(components[name]["master"]) for name in names)


def trace(port, design, macros, net_of):
    """The cells from the register or clock gate behind the port's pad to the pad, in that order."""
    components = design["components"]
    pin = design["pins"].get(port)
    if pin is None:
        raise Unreadable(f"port {port} is not in the layout")
    pads = [name for name, _ in design["nets"].get(pin["net"], []) + design["special"].get(pin["net"], [])
            if name in components and components[name]["master"].startswith("sg13g2_IOPad")]
    if len(pads) != 1:
        raise Unreadable(f"port {port} has {len(pads)} pads")
    pad = pads[0]
    chain = []
    seen = set()
    net = net_of.get((pad, "c2p"))
    while True:
        if net is None or net in seen:
            raise Unreadable(f"{port}: {'no net' if net is None else 'a loop'} at {chain[-1] if chain else pad}")
        seen.add(net)
        drivers = []
        for name, terminal in design["nets"][net]:
            if name == "PIN":
                raise Unreadable(f"{port}: net {net} reaches the port {terminal}")
            master = components[name]["master"] if name in components else None
            if master not in macros or terminal not in macros[master]:
                raise Unreadable(f"{port}: no LEF gives pin {terminal} of {name} ({master})")
            if macros[master][terminal]["direction"] == "OUTPUT":
                drivers.append((name, master))
        if len(drivers) != 1:
            raise Unreadable(f"{port}: net {net} has {len(drivers)} drivers")
        name, master = drivers[0]
        if REGISTERS.fullmatch(master) or CLOCK_GATES.fullmatch(master):
            return pad, (name, master), list(reversed(chain))
        inputs = [pin for pin, entry in macros[master].items() if entry["direction"] == "INPUT" and entry["use"] == "SIGNAL"]
        if SHAPERS.fullmatch(master):
            inputs = [pin for pin in inputs if not tied(net_of.get((name, pin)), design, components)]
        elif not (DELAY_CELLS.fullmatch(master) or BUFFERS.fullmatch(master)):
            raise Unreadable(f"{port}: {name} ({master}) drives the path, neither a buffer, a delay cell, a shaper gate, a register nor a clock gate")
        if len(inputs) != 1:
            raise Unreadable(f"{port}: {master} has {len(inputs)} inputs")
        chain.append((name, master))
        net = net_of.get((name, inputs[0]))


def main():
    parser = argparse.ArgumentParser(description="Cells between each link output's pad and its register or clock gate.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the standard cells' and the pads' LEFs")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.layout):
            raise Unreadable(f"{arguments.layout} is missing")
        macros = read_pins(arguments.lef)
        design = read_def(arguments.layout)
    except (Unreadable, OSError, ValueError) as error:
        print(f"ERROR output_paths: {error}")
        print("OUTPUT-PATHS ERROR")
        return 2
    net_of = {terminal: net for net, terminals in design["nets"].items() for terminal in terminals}
    ports = sorted((port for port, pin in design["pins"].items() if LINK_PORTS.fullmatch(port)),
                   key=lambda port: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)])
    print(f"Layout {arguments.layout}")
    print()

    # PORTS
    faults = []
    totals = {}
    print(f"{'port':18} {'pad':24} {'driver':52} {'delay':>5} {'buf/inv':>7} {'shaper':>6}  chain from the driver to the pad")
    for port in ports:
        try:
            pad, (driver, kind), chain = trace(port, design, macros, net_of)
        except Unreadable as error:
            faults.append(str(error))
            print(f"{port:18} untraced: {error}")
            continue
        masters = [master for _, master in chain]
        delays = sum(1 for master in masters if DELAY_CELLS.fullmatch(master))
        shapers = sum(1 for master in masters if SHAPERS.fullmatch(master))
        buffers = len(masters) - delays - shapers
        link = "ring" if port.startswith("ring") else "sym"
        total = totals.setdefault(link, {"ports": 0, "delay": 0, "buffers": 0, "shapers": 0, "masters": Counter()})
        total["ports"] += 1
        total["delay"] += delays
        total["buffers"] += buffers
        total["shapers"] += shapers
        total["masters"].update(masters)
        driver = f"{driver.replace(chr(92), '')} ({kind})"
        print(f"{port:18} {pad:24} {driver:52} {delays:5d} {buffers:7d} {shapers:6d}  {' '.join(masters) or '(none)'}")
    print()

    # LINKS
    print(f"{'link':5} {'ports':>5} {'delay':>5} {'buf/inv':>7} {'shaper':>6}  cells")
    for link, total in sorted(totals.items()):
        cells = ", ".join(f"{count} {master}" for master, count in sorted(total["masters"].items()))
        print(f"{link:5} {total['ports']:5d} {total['delay']:5d} {total['buffers']:7d} {total['shapers']:6d}  {cells or '(none)'}")
    print()

    if not ports:
        faults.append("no ring or symbol output in the layout")
    for fault in faults:
        print(f"OUTPUT-PATHS fault: {fault}")
    if faults:
        print(f"OUTPUT-PATHS FAIL {len(faults)} of {len(ports)} pads not traced")
        return 1
    print(f"OUTPUT-PATHS PASS {len(ports)} pads traced to a register or a clock gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
