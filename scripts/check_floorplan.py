#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "R270": "E"}
TURNED = {"E", "W", "FE", "FW"}
EDGES = {"N": "north", "S": "south", "E": "east", "W": "west"}


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^(?:export\s+)?(\w+)\s*(\?=|\+=|:=|=)\s*(.*)$", line.strip())
        if not match:
            continue
        name, operator, value = match.groups()
        value = " ".join(value.split())
        if operator == "+=" and name in settings:
            value = settings[name] + " " + value
        if operator == "?=" and name in settings:
            continue
        settings[name] = value
    for name, value in settings.items():
        expanded = None
        while expanded != value:
            expanded, value = value, re.sub(r"\$\((\w+)\)",
                                            lambda match: settings.get(match.group(1), ""), value)
        settings[name] = value
    return settings


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        site = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters, sites


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "special": {}}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]),
                                       float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body)
            section = None
        else:
            body.append(line)
    return design


def parse_section(design, section, body):
    units = design["units"]
    for statement in statements(body):
        statement = statement.replace("\\", "")
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if section == "COMPONENTS":
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                              statement)
            status, x, y, orient = (place.group(1), float(place.group(2)) / units,
                                    float(place.group(3)) / units, place.group(4)) \
                if place else ("UNPLACED", 0.0, 0.0, "N")
            design["components"][name] = {"master": words[2], "status": status,
                                          "x": x, "y": y, "orient": orient}
        elif section == "PINS":
            net = re.search(r"\+\s*NET\s+(\S+)", statement)
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            design["pins"][name] = {
                "net": net.group(1) if net else name,
                "at": (float(place.group(1)) / units, float(place.group(2)) / units)
                if place else None}
        elif section == "NETS":
            head = statement.split(" + ")[0]
            design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        elif section == "SPECIALNETS":
            head = statement.split(" + ")[0]
            design["nets"].setdefault(name, re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            shapes = set()
            for layer, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW)\s+(\w+)\s+\d+[^()]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                    r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", statement):
                if x2 == "*" or x2 == x1:
                    shapes.add((layer, "vertical"))
                elif y2 == "*" or y2 == y1:
                    shapes.add((layer, "horizontal"))
            design["special"][name] = shapes


class Check:
    def __init__(self):
        self.results = []

    def report(self, name, faults, detail):
        self.results.append((name, faults))
        if faults:
            print(f"FAIL {name}: {detail}")
            for fault in faults[:20]:
                print(f"     {fault}")
            if len(faults) > 20:
                print(f"     and {len(faults) - 20} more")
        else:
            print(f"PASS {name}: {detail}")

    def failed(self):
        return sum(1 for _, faults in self.results if faults)


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in TURNED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return (first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6
            and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6)


def core_box(design, site):
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[0] + row[2] * row[3] for row in design["rows"])
    top = max(row[1] for row in design["rows"])
    units = design["units"]
    return (left / units, bottom / units, right / units, top / units + site[1])


def interface_pins(path):
    sides = {}
    for line in open(path):
        match = re.match(r"^(\w+)(?:\[(\d+):(\d+)\])?\s+(in|out)\s+([NSEW])\s", line)
        if not match:
            continue
        name, high, low, _, edge = match.groups()
        if high is None:
            sides[name] = EDGES[edge]
        else:
            for bit in range(int(low), int(high) + 1):
                sides[f"{name}[{bit}]"] = EDGES[edge]
    return sides


def nearest_edge(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_outline(check, design, site, settings):
    width, height = (float(value) for value in settings["CORE_SIZE"].split())
    side = float(settings["DIE_SIDE"])
    units = design["units"]
    die = [value / units for value in design["die"]]
    left = math.floor((side - width) / 2 / site[0]) * site[0]
    bottom = math.floor((side - height) / 2 / site[1]) * site[1]
    expected = (left, bottom, left + width, bottom + height)
    core = core_box(design, site)
    faults = []
    if any(abs(a - b) > 1e-3 for a, b in zip(die, (0, 0, side, side))):
        faults.append(f"die {die} is not 0 0 {side:g} {side:g}")
    if any(abs(a - b) > 1e-3 for a, b in zip(core, expected)):
        faults.append("core " + " ".join(f"{v:.2f}" for v in core) + " is not "
                      + " ".join(f"{v:.2f}" for v in expected))
    check.report("outline", faults, f"core {width:.2f} x {height:.2f} um at ({left:.2f}, {bottom:.2f}), "
                 f"die {side:g} um")


def check_utilization(check, name, design, masters, site, low, high):
    core = core_box(design, site)
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macros += width * height
        elif master["class"] == "CORE":
            cells += width * height
    free = (core[2] - core[0]) * (core[3] - core[1]) - macros
    utilization = cells / free
    faults = [] if low <= utilization <= high else [
        f"utilization {utilization:.3f} outside {low:.3f} to {high:.3f}"]
    check.report(name, faults, f"cells {cells:.0f} um2 over {free:.0f} um2 of core less macros "
                 f"is {100 * utilization:.1f}% (bound {100 * low:.1f} to {100 * high:.1f})")


def check_macros(check, design, masters, site_size, settings):
    core = core_box(design, site_size)
    halo_x, halo_y = (float(value) for value in settings["MACRO_HALO"].split())
    site, row = site_size
    components = design["components"]
    macros = {name: c for name, c in components.items()
              if masters.get(c["master"], {}).get("class") == "BLOCK"}
    faults = []
    banks = {}
    stores = {}
    for name, component in macros.items():
        bank = re.search(r"u_coef_([we])([0-2])", name)
        store = re.search(r"(sym|ring)_store", name)
        if bank and component["master"].startswith("RM_IHPSG13_1P_2048x64"):
            banks[bank.group(1) + bank.group(2)] = component
        elif store and component["master"].startswith("RM_IHPSG13_2P_512x32"):
            stores[store.group(1)] = component
        else:
            faults.append(f"{name} is neither a bank nor a store")
        if component["status"] != "FIXED":
            faults.append(f"{name} is not fixed")
        outline = box(component, masters)
        if (outline[0] < core[0] - 1e-6 or outline[1] < core[1] - 1e-6
                or outline[2] > core[2] + 1e-6 or outline[3] > core[3] + 1e-6):
            faults.append(f"{name} leaves the core")
        for other_name, other in macros.items():
            if other_name > name and overlaps(outline, box(other, masters)):
                faults.append(f"{name} overlaps {other_name}")
    if sorted(banks) != ["e0", "e1", "e2", "w0", "w1", "w2"] or sorted(stores) != ["ring", "sym"]:
        faults.append(f"found banks {sorted(banks)} and stores {sorted(stores)}")
        check.report("macros", faults, "six banks and two stores")
        return

    details = {}
    for column in "we":
        bank0, bank1, bank2 = (banks[column + str(n)] for n in range(3))
        outlines = [box(bank, masters) for bank in (bank0, bank1, bank2)]
        for n, (bank, orient) in enumerate(zip((bank0, bank1, bank2), ("R0", "MX", "R0"))):
            if bank["orient"] != ORIENTS[orient]:
                faults.append(f"bank {column}{n} is {bank['orient']}, not {ORIENTS[orient]} ({orient})")
            edge = outlines[n][0] - core[0] if column == "w" else core[2] - outlines[n][2]
            if not -1e-6 <= edge < site:
                faults.append(f"bank {column}{n} stands {edge:.3f} um off the "
                              f"{'west' if column == 'w' else 'east'} core edge")
        band = outlines[0][1] - core[1]
        channel = outlines[2][1] - outlines[1][3]
        gap = float(settings["BANK_GAP"])
        if abs(outlines[1][1] - outlines[0][3] - gap) > 0.01:
            faults.append(f"banks {column}0 and {column}1 are not back to back, {gap:g} um apart")
        if not -1e-6 <= core[3] - outlines[2][3] < row:
            faults.append(f"bank {column}2 is not at the north edge")
        for label, value, least in (("band", band, 40), ("channel", channel, 60)):
            if not least <= value <= 300:
                faults.append(f"{label} of the {column} column is {value:.1f} um")
        details[column] = f"band {band:.1f} um, channel {channel:.1f} um"

    west_edge = box(banks["w0"], masters)[2]
    east_edge = box(banks["e0"], masters)[0]
    spine_middle = (core[1] + core[3]) / 2
    for store, component in stores.items():
        outline = box(component, masters)
        if component["orient"] != ORIENTS["R90"]:
            faults.append(f"{store} store is {component['orient']}, not upright with pins east (W, R90)")
        if outline[0] < west_edge + halo_x - 1e-6 or outline[2] > east_edge - halo_x + 1e-6:
            faults.append(f"{store} store is not in the spine")
        south = outline[1] < spine_middle
        if (store == "sym") != south:
            faults.append(f"{store} store is at the wrong end of the spine")
    if abs(box(stores["sym"], masters)[1] - box(banks["w0"], masters)[1]) > row:
        faults.append("symbol store does not start at the top of the band")
    if not -1e-6 <= core[3] - box(stores["ring"], masters)[3] < row:
        faults.append("ring store is not at the north edge")
    check.report("macros", faults, f"west {details.get('w')}, east {details.get('e')}, "
                 f"spine {east_edge - west_edge:.1f} um, stores upright at both ends")

    faults = []
    keepouts = [(name, box(c, masters)) for name, c in macros.items()]
    keepouts = [(name, (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y))
                for name, b in keepouts]
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or master["class"] != "CORE":
            continue
        outline = box(component, masters)
        for macro, keepout in keepouts:
            if overlaps(outline, keepout):
                faults.append(f"{name} within the halo of {macro}")
    check.report("halos", faults, f"no cell within {halo_x:g} x {halo_y:g} um of a macro")


def check_pads(check, design, masters, sides):
    die = design["die"]
    units = design["units"]
    die = [value / units for value in die]
    faults = []
    pads_on = {"west": 0, "east": 0, "south": 0, "north": 0}
    for port, side in sides.items():
        pin = design["pins"].get(port)
        if pin is None:
            faults.append(f"port {port} is missing")
            continue
        pads = [component for component, _ in design["nets"].get(pin["net"], [])
                if design["components"].get(component, {}).get("master", "").startswith("sg13g2_IOPad")]
        if len(pads) != 1:
            faults.append(f"port {port} has {len(pads)} pads")
            continue
        pad = design["components"][pads[0]]
        outline = box(pad, masters)
        edge = nearest_edge((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2, die)
        if edge != side:
            faults.append(f"pad of {port} is on the {edge} edge, not the {side}")
        if pin["at"] and nearest_edge(*pin["at"], die) != side:
            faults.append(f"pin {port} is on the {nearest_edge(*pin['at'], die)} edge, not the {side}")
        pads_on[side] += 1
    supplies = 0
    for name, component in design["components"].items():
        match = re.match(r"^u_pad_(west|east|south|north)_(vdd|vss|iovdd|iovss)\d+$", name)
        if not match:
            continue
        supplies += 1
        side = match.group(1)
        outline = box(component, masters)
        edge = nearest_edge((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2, die)
        if edge != side:
            faults.append(f"supply pad {name} is on the {edge} edge, not the {side}")
    check.report("pads", faults, f"{len(sides)} signal pads ({', '.join(f'{n} {s}' for s, n in pads_on.items())}) "
                 f"and {supplies} supply pads on their edges")


def check_scan(check, design, settings, chain_file):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, pins in nets.items():
        for component, pin in pins:
            net_of[(component, pin)] = net
    lockup = settings["SCAN_LOCKUP"]
    scan_flops = {name for name, c in components.items() if c["master"].startswith("sg13g2_sdf")}

    def pad_net(port, pin):
        for component, _ in nets.get(design["pins"].get(port, {}).get("net", port), []):
            if components.get(component, {}).get("master", "").startswith("sg13g2_IOPad"):
                return net_of.get((component, pin)), component
        return None, None

    def buffered(net):
        """The pins that a net reaches through buffers and inverters, each with
        the number of inversions on the way."""
        reached = []
        front = [(net, 0)]
        while front:
            net, inversions = front.pop()
            for component, pin in nets.get(net, []):
                master = components.get(component, {}).get("master", "")
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master):
                    front.append((net_of.get((component, "X")), inversions))
                elif pin == "A" and master.startswith("sg13g2_inv_"):
                    front.append((net_of.get((component, "Y")), inversions + 1))
                else:
                    reached.append((component, pin, inversions))
        return reached

    faults = []
    lengths = []
    seen = set()
    for chain in range(int(settings["SCAN_CHAINS"])):
        net, _ = pad_net(f"scan_in[{chain}]", "p2c")
        _, end_pad = pad_net(f"scan_out[{chain}]", "c2p")
        flops = []
        while net is not None:
            reached = buffered(net)
            steps = [(c, p, i) for c, p, i in reached
                     if (p == "SCD" and c in scan_flops) or (c, p) == (end_pad, "c2p")
                     or (p == "D" and components.get(c, {}).get("master") == lockup)]
            if len(steps) != 1:
                faults.append(f"chain {chain} {'forks' if steps else 'breaks'} on net {net} "
                              f"after {len(flops)} flops")
                break
            component, pin, inversions = steps[0]
            if inversions % 2:
                faults.append(f"chain {chain} inverts on its way from net {net} to {component}")
            if (component, pin) == (end_pad, "c2p"):
                break
            if pin == "SCD":
                if component in seen:
                    faults.append(f"chain {chain} meets {component} again")
                    break
                seen.add(component)
                flops.append(component)
            net = net_of.get((component, "Q"))
        else:
            faults.append(f"chain {chain} has no start or stops at an open output")
        lengths.append(len(flops))
        if flops and re.search(r"(^|[./])stage1_q(\[|\$|$)", flops[-1]):
            faults.append(f"chain {chain} ends on the synchronizer first stage {flops[-1]}")
    missing = scan_flops - seen
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if chain_file and os.path.exists(chain_file):
        listed = {}
        for line in open(chain_file).readlines()[1:]:
            fields = line.rstrip("\n").split("\t")
            if fields[2] == "flop":
                listed[int(fields[0])] = listed.get(int(fields[0]), 0) + 1
        if [listed.get(n, 0) for n in range(len(lengths))] != lengths:
            faults.append(f"chain file lists {listed}, the layout has {lengths}")
    check.report("scan", faults, f"{len(lengths)} chains of {', '.join(map(str, lengths))} flops, "
                 f"{len(scan_flops)} scan flops, none ending on a first stage")

    faults = []
    fanout = int(settings["SCAN_ENABLE_FANOUT"])
    start, _ = pad_net("scan_en", "p2c")
    front = [start]
    loads = 0
    while front:
        net = front.pop()
        sinks = [(c, p) for c, p in nets.get(net, []) if c != "PIN" and p not in ("p2c", "X", "Y")]
        if len(sinks) > fanout:
            faults.append(f"net {net} of scan_en drives {len(sinks)} pins")
        for component, pin in sinks:
            master = components.get(component, {}).get("master", "")
            if re.match(r"sg13g2_(buf|inv)_", master) and pin == "A":
                front.append(net_of.get((component, "X" if "buf" in master else "Y")))
            else:
                loads += 1
    check.report("scan_en", faults, f"{loads} loads through a tree of fanout {fanout} or less")


def check_layers(check, design, settings):
    faults = []
    if settings.get("MAX_ROUTING_LAYER") != "Metal5":
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not Metal5")
    for net in ("VDD", "VSS"):
        shapes = design["special"].get(net, set())
        for needed in (("TopMetal1", "vertical"), ("TopMetal2", "horizontal"), ("Metal5", "horizontal"),
                       ("Metal1", "horizontal")):
            if needed not in shapes:
                faults.append(f"{net} has no {needed[1]} wires on {needed[0]}")
    check.report("layers", faults, "signals up to Metal5; grid on TopMetal1 (vertical), TopMetal2 "
                 "(horizontal), Metal5 over the banks and Metal1 rails")


def check_placed(check, design, masters):
    faults = [f"{name} ({c['master']}) is {c['status'].lower()}"
              for name, c in design["components"].items() if c["status"] not in ("PLACED", "FIXED")]
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in masters})
    faults += [f"no LEF for {master}" for master in unknown]
    check.report("placed", faults, f"{len(design['components'])} instances placed")


def spoil(source, target, design):
    """Flips bank w1, moves the ring_in_clk pad and pin to the east edge and widens the die."""
    text = open(source).read()
    text, widened = re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                            lambda match: f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 10000} {match.group(2)} )",
                            text, count=1)
    text, flips = re.subn(r"(- \S*u_coef_w1\S* RM_IHPSG13_1P_2048x64\S* \+ FIXED \( -?\d+ -?\d+ \) )FS",
                          r"\1N", text)
    die = int(design["die"][2])
    pads = [component for component, _ in design["nets"].get("ring_in_clk", [])
            if design["components"].get(component, {}).get("master", "").startswith("sg13g2_IOPad")]

    def mirror(match):
        return f"{match.group(1)}( {die - int(match.group(2))} {match.group(3)} )"

    text, moved = re.subn(r"(- " + re.escape(pads[0]) + r" sg13g2_IOPad\S+ \+ FIXED )\( (-?\d+) (-?\d+) \)",
                          mirror, text) if pads else (text, 0)
    text = re.sub(r"(- ring_in_clk \+ NET ring_in_clk .*?\+ FIXED )\( (-?\d+) (-?\d+) \)", mirror, text,
                  flags=re.S, count=1)
    open(target, "w").write(text)
    return flips + moved + widened


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan plan.")
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--floorplan-def", help="DEF after the scan swap, for the floorplan's utilization")
    parser.add_argument("--chains", help="chain order written by the stitch")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--spoil", help="write a spoiled copy of the DEF here and check that instead")
    parser.add_argument("--expect-failure", action="store_true",
                        help="succeed only if the checks find faults")
    options = parser.parse_args()

    settings = read_config(options.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", settings["PLATFORM"], "lef")
    srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, name) for name in
            ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    lefs += [os.path.join(srams, f"{cell}.lef") for cell in settings["SRAM_CELLS"].split()]
    masters, sites = read_lefs(lefs)
    site = sites[settings.get("PLACE_SITE", "CoreSite")]

    layout = options.layout
    design = read_def(layout)
    if options.spoil:
        if spoil(layout, options.spoil, design) < 3:
            print(f"FAIL spoil: {layout} lacks the bank or pad to spoil")
            return 1
        layout = options.spoil
        design = read_def(layout)
        print(f"Checking {layout}: bank w1 flipped, ring_in_clk pad moved to the east edge, die widened")

    check = Check()
    target = float(settings["CELL_UTILIZATION"])
    check_placed(check, design, masters)
    check_outline(check, design, site, settings)
    if options.floorplan_def:
        check_utilization(check, "utilization at floorplan", read_def(options.floorplan_def), masters,
                          site, target - 0.02, target + 0.02)
    check_utilization(check, "utilization after repair", design, masters, site,
                      target - 0.02, target + 0.10)
    check_macros(check, design, masters, site, settings)
    check_pads(check, design, masters, interface_pins(options.interface))
    check_scan(check, design, settings, None if options.spoil else options.chains)
    check_layers(check, design, settings)

    failed = check.failed()
    if options.expect_failure:
        print(f"bad input: {failed} of {len(check.results)} checks failed, "
              + ("rejected as expected" if failed else "not rejected"))
        return 0 if failed else 1
    print(f"{len(check.results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
