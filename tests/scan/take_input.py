import argparse
import re
import sys

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
WIRE = re.compile(r"sg13g2_(buf|dlygate|inv)\w*")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*")
GATE_OUTPUTS = ("X", "Y")
TIE_NET = "scan_enable_tie"


def read_netlist(text):
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip().lstrip("\\")
        if master == "module":
            continue
        pins = {pin.group(1): pin.group(2).strip() for pin in PIN.finditer(match.group(3))}
        cells[name] = (master, pins, match)
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


def chain_places(path):
    places = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[2] == "flop":
                places[fields[3]] = (int(fields[0]), int(fields[1]))
    return places


def reached_flops(net, cells, loads, levels):
    """Scan flops whose D pin the net reaches, with the logic levels on the way; buffers and inverters count none."""
    found = {}
    best = {net: 0}
    nets = [(0, net)]
    while nets:
        nets.sort(reverse=True)
        level, net = nets.pop()
        if level > best.get(net, levels + 1):
            continue
        for name, pin in loads.get(net, []):
            master, pins, _ = cells[name]
            if SCAN_FLOP.fullmatch(master):
                if pin == "D" and level < found.get(name, levels + 1):
                    found[name] = level
                continue
            step = 0 if WIRE.fullmatch(master) else 1
            if pin in GATE_OUTPUTS or master.startswith("sg13g2_IOPad") or level + step > levels:
                continue
            for output in GATE_OUTPUTS:
                after = pins.get(output)
                if after and level + step < best.get(after, levels + 1):
                    best[after] = level + step
                    nets.append((level + step, after))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--port", default="ring_in_frame")
    parser.add_argument("--levels", type=int, default=4)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    if re.search(rf"\b{TIE_NET}\b", text):
        sys.exit(f"{arguments.netlist}: already has a net {TIE_NET}")
    cells, loads = read_netlist(text)
    pads = [pins["p2c"] for master, pins, _ in cells.values()
            if master == "sg13g2_IOPadIn" and pins.get("pad") == arguments.port and pins.get("p2c")]
    if len(pads) != 1:
        sys.exit(f"{arguments.netlist}: {len(pads)} input pads on {arguments.port}")

    # NEAREST FLOP
    found = reached_flops(pads[0], cells, loads, arguments.levels)
    if not found:
        sys.exit(f"{arguments.port} reaches no scan flop's D pin within {arguments.levels} logic levels")
    level = min(found.values())
    nearest = sorted(name for name, reached in found.items() if reached == level)
    flop = nearest[0]
    master, pins, match = cells[flop]
    places = chain_places(arguments.chains)
    if flop not in places:
        sys.exit(f"{flop} is on no scan chain of {arguments.chains}")
    if "SCE" not in pins:
        sys.exit(f"{flop} ({master}) has no scan enable connection")

    # SCAN ENABLE TIED LOW
    old = pins["SCE"]
    connection = next(pin for pin in PIN.finditer(match.group(3)) if pin.group(1) == "SCE")
    start = match.start(3) + connection.start(2)
    changed = text[:start] + TIE_NET + text[match.start(3) + connection.end(2):]
    end = changed.rindex("endmodule")
    changed = changed[:end] + f" sg13g2_tielo scan_enable_tielo (.L_LO({TIE_NET}));\n" + changed[end:]
    declarations = re.search(r"^ *wire ", changed, re.MULTILINE)
    if declarations is None:
        sys.exit(f"{arguments.netlist}: no wire declarations")
    changed = changed[:declarations.start()] + f" wire {TIE_NET};\n" + changed[declarations.start():]

    # The copy is read back, so that a damage that missed its pin, or hit more than one, stops here.
    after, _ = read_netlist(changed)
    moved = []
    for name, (_, before, _) in cells.items():
        now = after[name][1] if name in after else {}
        moved += [(name, pin) for pin in sorted(set(before) | set(now)) if before.get(pin) != now.get(pin)]
    added = sorted(set(after) - set(cells))
    if moved != [(flop, "SCE")] or after[flop][1]["SCE"] != TIE_NET or added != ["scan_enable_tielo"]:
        sys.exit(f"expected only {flop}/SCE on {TIE_NET}, changed {moved[:5]}, added {added}")
    open(arguments.output, "w").write(changed)

    chain, position = places[flop]
    print(f"{arguments.port} reaches D of {flop} ({master}) through {level} logic levels, "
          f"{len(nearest)} scan flops at that depth, {len(found)} within {arguments.levels}")
    print(f"{flop}: chain {chain} position {position}, SCE tied low instead of {old}")


if __name__ == "__main__":
    main()
