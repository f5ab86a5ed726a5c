"""Signal nets stay on Metal1 to Metal5, except the ports on their bond pads."""

import argparse
import re
import sys

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}
TOP_LAYERS = {"TopMetal1", "TopMetal2", "TopVia1", "TopVia2"}
SUPPLY_USES = {"POWER", "GROUND"}


def sections(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {name} section")
    return [item for item in match.group(1).split(";\n") if item.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    arguments = parser.parse_args()
    text = open(arguments.def_file).read()
    faults = []

    # VIAS MADE OF TOP LAYERS
    top_vias = set()
    via_section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS$", text, re.S | re.M)
    if via_section:
        for via in via_section.group(1).split(";\n"):
            name = re.match(r"\s*- (\S+)", via)
            if name and any(layer in via for layer in TOP_LAYERS):
                top_vias.add(name.group(1))

    # BOND PADS
    bond_pads = {}
    for component in sections(text, "COMPONENTS"):
        found = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", component, re.S)
        if found and found.group(2).startswith("bondpad"):
            bond_pads[found.group(1)] = (int(found.group(3)), int(found.group(4)))

    # ROUTED SIGNAL NETS
    routed = 0
    for net in sections(text, "NETS"):
        name = re.match(r"\s*- (\S+)", net)
        if not name:
            faults.append(f"unreadable net: {net[:80]}")
            continue
        if "+ USE POWER" in net or "+ USE GROUND" in net:
            continue
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", net):
            if layer not in SIGNAL_LAYERS:
                faults.append(f"net {name.group(1)} has wiring on {layer}")
        for via in re.findall(r"\) (\S+)\s*$", net, re.M):
            if via in top_vias:
                faults.append(f"net {name.group(1)} uses via {via}")
        routed += 1

    # SPECIAL NETS OF SIGNALS
    for net in sections(text, "SPECIALNETS"):
        name = re.match(r"\s*- (\S+)", net)
        use = re.search(r"\+ USE (\w+)", net)
        if not name or not use:
            faults.append(f"unreadable special net: {net[:80]}")
            continue
        if use.group(1) not in SUPPLY_USES and re.search(r"\+ (?:ROUTED|FIXED)", net):
            faults.append(f"signal net {name.group(1)} has special wiring")

    # PORTS ON BOND PADS
    ports_on_top = 0
    for pin in sections(text, "PINS"):
        name = re.match(r"\s*- (\S+) \+ NET (\S+)", pin)
        if not name:
            faults.append(f"unreadable pin: {pin[:80]}")
            continue
        if "+ USE POWER" in pin or "+ USE GROUND" in pin:
            continue
        for layer in re.findall(r"\+ LAYER (\S+)", pin):
            if layer in SIGNAL_LAYERS:
                continue
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", pin)
            pad = bond_pads.get("IO_BOND_u_pad_" + re.sub(r"\[(\d+)\]", r"_\1", name.group(2)))
            if not place or not pad:
                faults.append(f"port {name.group(1)} on {layer} has no bond pad")
                continue
            centre = (pad[0] + 35000, pad[1] + 35000)
            if (int(place.group(1)), int(place.group(2))) != centre:
                faults.append(f"port {name.group(1)} on {layer} is not on its bond pad")
            ports_on_top += 1

    if routed == 0:
        faults.append("no routed signal net")
    for fault in faults[:20]:
        print("FAIL", fault)
    if faults:
        print(f"FAIL signal layers: {len(faults)} faults")
        return 1
    print(f"PASS signal layers: {routed} nets on Metal1 to Metal5, {ports_on_top} ports on their bond pads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
