import argparse
import math
import sys

COLUMNS = ["chain", "position", "kind", "instance", "clock", "edge"]


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"{path}: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0].isdigit() or not fields[1].isdigit() \
                    or fields[2] not in ("flop", "lockup") or fields[5] not in ("rise", "fall"):
                sys.exit(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            chain, position = int(fields[0]), int(fields[1])
            chains.setdefault(chain, []).append((position, fields[2], fields[3], fields[5]))
    return chains


def check_order(path, chain, links):
    flops = [link for link in links if link[1] == "flop"]
    if [link[0] for link in flops] != list(range(len(flops))):
        sys.exit(f"{path}: chain {chain} flop positions are not 0 to {len(flops) - 1} in order")
    for index, link in enumerate(links):
        if link[1] == "lockup" and (index + 1 >= len(links) or links[index + 1][1] != "flop"
                                    or links[index + 1][0] != link[0]):
            sys.exit(f"{path}: chain {chain} lockup at {link[0]} does not stand before its flop")


def shift_length(links):
    """Cycles from a bit driven after a rising edge to the strobe before a later rising edge."""
    # Times in half periods: rising edges are even, falling edges odd. A
    # lockup latch passes data within the same cycle and adds no edge.
    time = 0.5
    for _, kind, _, edge in links:
        if kind == "lockup":
            continue
        parity = 0 if edge == "rise" else 1
        time = math.floor(time) + 1
        if time % 2 != parity:
            time += 1
    return time // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(arguments.count)):
        sys.exit(f"{arguments.chains}: chains {sorted(chains)}, expected 0 to {arguments.count - 1}")

    lines = []
    for chain in range(arguments.count):
        links = chains[chain]
        check_order(arguments.chains, chain, links)
        flops = sum(1 for link in links if link[1] == "flop")
        falling = sum(1 for link in links if link[1] == "flop" and link[3] == "fall")
        lockups = len(links) - flops
        length = shift_length(links)
        print(f"chain {chain}: {flops} flops ({falling} on the falling edge), {lockups} lockup latches, "
              f"shift length {length} cycles")
        lines.append(f"+length{chain}={length}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
