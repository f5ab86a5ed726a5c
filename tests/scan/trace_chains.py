import argparse
import re
import sys

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\d+")


def read_netlist(path):
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(open(path).read()):
        master, name = match.group(1), match.group(2).strip().lstrip("\\")
        if master == "module":
            continue
        pins = {pin.group(1): pin.group(2).strip() for pin in PIN.finditer(match.group(3))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if net:
                loads.setdefault(net, []).append((name, pin))
    return cells, loads


def read_list(path, count):
    chains = [[] for _ in range(count)]
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            chains[int(fields[0])].append((fields[2], fields[3]))
    return chains


def next_links(net, cells, loads, chain):
    """Scan inputs, lockup latches and the scan_out pad reached from net through buffers and inverters."""
    found = []
    nets = [(net, False)]
    seen = set()
    while nets:
        net, inverted = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SCD":
                found.append(("flop", name, pins.get("Q"), inverted))
            elif master.startswith("sg13g2_dllrq") and pin == "D":
                found.append(("lockup", name, pins.get("Q"), inverted))
            elif BUFFER.fullmatch(master) and pin == "A":
                nets.append((pins.get("X"), inverted))
            elif INVERTER.fullmatch(master) and pin == "A":
                nets.append((pins.get("Y"), not inverted))
            elif master.startswith("sg13g2_IOPadOut") and pin == "c2p" and pins.get("pad") == f"scan_out[{chain}]":
                found.append(("end", name, None, inverted))
    return found


def trace(chain, cells, loads):
    pads = [pins for master, pins in cells.values()
            if master == "sg13g2_IOPadIn" and pins.get("pad") == f"scan_in[{chain}]"]
    if len(pads) != 1:
        return None, f"{len(pads)} pads on scan_in[{chain}]"
    net = pads[0].get("p2c")
    links = []
    visited = set()
    while True:
        found = next_links(net, cells, loads, chain)
        if len(found) != 1:
            where = links[-1][1] if links else f"scan_in[{chain}]"
            return links, f"{len(found)} scan links after {where}: {[link[:2] for link in found]}"
        kind, name, net, inverted = found[0]
        if inverted:
            return links, f"{name} takes its scan data inverted"
        if kind == "end":
            return links, None
        if name in visited:
            return links, f"loop at {name}"
        visited.add(name)
        links.append((kind, name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--count", type=int, default=4)
    arguments = parser.parse_args()

    cells, loads = read_netlist(arguments.netlist)
    expected = read_list(arguments.chains, arguments.count)
    failed = 0
    for chain in range(arguments.count):
        links, problem = trace(chain, cells, loads)
        if problem is None and links != expected[chain]:
            index = next((i for i, pair in enumerate(zip(links, expected[chain])) if pair[0] != pair[1]),
                         min(len(links), len(expected[chain])))
            problem = (f"differs from the list at link {index}: netlist "
                       f"{links[index] if index < len(links) else 'ends'}, list "
                       f"{expected[chain][index] if index < len(expected[chain]) else 'ends'}")
        flops = sum(1 for kind, _ in links or [] if kind == "flop")
        if problem:
            failed += 1
            print(f"TRACE chain {chain}: {problem}")
        else:
            print(f"TRACE chain {chain}: {flops} flops and {len(links) - flops} lockup latches as listed")
    if failed:
        sys.exit(f"TRACE FAIL {failed} of {arguments.count} chains")
    print(f"TRACE PASS {arguments.count} chains")


if __name__ == "__main__":
    main()
