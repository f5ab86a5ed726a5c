import argparse
import re
import sys

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def chain_flops(path, chain):
    flops = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if int(fields[0]) == chain and fields[2] == "flop":
                flops.append(fields[3])
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=500)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    flops = chain_flops(arguments.chains, arguments.chain)
    if not 2 <= arguments.position < len(flops):
        sys.exit(f"chain {arguments.chain} has {len(flops)} flops, no position {arguments.position} to cut")
    skipped, cut = flops[arguments.position - 1], flops[arguments.position]

    text = open(arguments.netlist).read()
    found = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        if name in (skipped, cut):
            found[name] = (match, {pin.group(1): pin for pin in PIN.finditer(match.group(3))})
    for name in (skipped, cut):
        if name not in found or "SCD" not in found[name][1]:
            sys.exit(f"{arguments.netlist}: no scan flop {name}")

    source = found[skipped][1]["SCD"].group(2)
    match, pins = found[cut]
    old = pins["SCD"]
    at = match.start(3) + old.start(2)
    text = text[:at] + source + text[match.start(3) + old.end(2):]
    old = old.group(2)
    open(arguments.output, "w").write(text)
    print(f"chain {arguments.chain}: {cut} now takes SCD from {source} instead of {old}, skipping {skipped}")


if __name__ == "__main__":
    main()
