import argparse
import re
import sys

INSTANCE = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
TIE_NET = "reset_bypass_tie"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", default="u_core.u_datapath_reset_sync.u_bypass")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    if re.search(rf"\b{TIE_NET}\b", text):
        sys.exit(f"{arguments.netlist}: already has a net {TIE_NET}")
    found = [match for match in INSTANCE.finditer(text)
             if match.group(2).strip().lstrip("\\") == arguments.instance]
    if len(found) != 1:
        sys.exit(f"{arguments.netlist}: {len(found)} instances {arguments.instance}")
    match = found[0]
    if not match.group(1).startswith("sg13g2_mux2_"):
        sys.exit(f"{arguments.instance} is a {match.group(1)}, not a two-input mux")
    select = {pin.group(1): pin for pin in PIN.finditer(match.group(3))}.get("S")
    if select is None:
        sys.exit(f"{arguments.instance} has no select connection")

    # The select goes low, so the mux passes the synchronizer's last stage in test mode too.
    old = select.group(2).strip()
    start = match.start(3) + select.start(2)
    text = text[:start] + TIE_NET + text[match.start(3) + select.end(2):]
    end = text.rindex("endmodule")
    text = text[:end] + f" sg13g2_tielo reset_bypass_tielo (.L_LO({TIE_NET}));\n" + text[end:]
    declarations = re.search(r"^ *wire ", text, re.MULTILINE)
    if declarations is None:
        sys.exit(f"{arguments.netlist}: no wire declarations")
    text = text[:declarations.start()] + f" wire {TIE_NET};\n" + text[declarations.start():]
    open(arguments.output, "w").write(text)
    print(f"{arguments.instance} ({match.group(1)}): select tied low instead of {old}")


if __name__ == "__main__":
    main()
