#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pinout import centre as pad_centre, read_def, read_sizes  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT_CELL = "sg13g2_IOPadOut16mA"
SUPPLY_CELLS = {"IOVDD": "sg13g2_IOPadIOVdd", "IOVSS": "sg13g2_IOPadIOVss"}
CORE_SUPPLY_CELLS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
MU0_NH_PER_UM = 4e-7 * 3.141592653589793 * 1e3  # henry per metre is nH per um
FILLER_CELL = "sg13g2_Filler200"
RAIL_LAYERS = ("Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
OSDI = ("psp103.osdi", "psp103_nqs.osdi", "r3_cmc.osdi", "mosvar.osdi")
CLOCK = "ring_out_clk"
SYMBOL_CLOCK = "sym_out_clk"
QUIET_SLOT = "ring_out_data[12]"
PERIOD = 11.428
CLOCK_EDGE = 2.0
C2P_RAMP = 0.2
PIN_PF = 1.0  # receiver's pin, lumped at the trace's far end
SECTION_NS = 0.05  # longest LC section of a trace
POLARITIES = ("fall", "rise")
CLOCK_EDGES = ("rise", "fall", "period")
CLOCK_DIRECTIONS = {"rise": ("rise",), "fall": ("fall",), "period": ("rise", "fall")}
TRANSITIONS = ((0.1, 0.9), (0.2, 0.8))  # fractions of the corner's I/O supply

# Victims of each edge: the link clock and a quiet pad on the rails beside it. Node names are the deck's.
EDGES = {
    "east": {"clock": "clk", "quiet": "quiet", "link": "ring", "port": CLOCK},
    "south": {"clock": "sclk", "quiet": "squiet", "link": "sym", "port": SYMBOL_CLOCK},
}
GMIN = (1e-6, 4e-6)
# Solver settings of each try at a deck whose time step stalls: the first, a larger gmin, then the first gmin
# with tighter tolerances.
ATTEMPTS = (f"gmin={GMIN[0]:g} ", f"gmin={GMIN[1]:g} ", f"gmin={GMIN[0]:g} reltol=0.002 abstol=1e-11 vntol=1e-5 ",
            f"gmin={GMIN[0]:g} reltol=0.002 abstol=1e-10 vntol=1e-4 chgtol=1e-15 ")

# Kit model corners, and the judged window after the clock edge in ns. The slow corner's pads take 2.6 to 4 ns from
# c2p into these loads, so half a period there would end before most of the data edges reach the receivers.
CORNERS = {
    "fast": {"mos": "mos_ff", "diode": "dio_ff", "resistor": "res_bcs", "io": 3.6, "core": 1.32, "temperature": -40,
             "window": PERIOD / 2},
    "typ": {"mos": "mos_tt", "diode": "dio_tt", "resistor": "res_typ", "io": 3.3, "core": 1.2, "temperature": 25,
            "window": PERIOD / 2},
    "slow": {"mos": "mos_ss", "diode": "dio_ss", "resistor": "res_wcs", "io": 3.0, "core": 1.08, "temperature": 125,
             "window": PERIOD},
}


def settle_of(settings, case):
    """Time a whole-period run goes on after the period's end, ns."""
    return getattr(settings, "settle", 0.0) if case["clock"] == "period" else 0.0


def stop_of(corner, clock="rise"):
    """End of a deck's run, ns: the end of its judged window."""
    if clock == "period":
        return CLOCK_EDGE + PERIOD
    return CLOCK_EDGE + CORNERS[corner]["window"]


class CheckError(Exception):
    pass


# INPUTS

def read_tables(path):
    lines = open(path).read().splitlines()
    tables = []
    index = 0
    while index < len(lines):
        rule = lines[index]
        if re.fullmatch(r"=+( +=+)+", rule) and index + 2 < len(lines) and re.fullmatch(r"=+( +=+)+", lines[index + 2]):
            spans = [match.span() for match in re.finditer(r"=+", rule)]
            starts = [span[0] for span in spans] + [None]

            def cells(line):
                return [line[starts[k]:starts[k + 1]].strip() for k in range(len(spans))]

            header = cells(lines[index + 1])
            rows = []
            index += 3
            while index < len(lines) and lines[index] != rule:
                if lines[index].strip():
                    rows.append(dict(zip(header, cells(lines[index]))))
                index += 1
            tables.append((header, rows))
        index += 1
    return tables


def centre(text, where):
    match = re.fullmatch(r"\((-?[\d.]+), (-?[\d.]+)\)", text)
    if not match:
        raise CheckError(f"{where}: pad centre '{text}' is not (x, y)")
    return float(match.group(1)), float(match.group(2))


def read_pinout(path):
    if not os.path.isfile(path):
        raise CheckError(f"pinout {path} is missing")
    signals, supplies = [], []
    for header, rows in read_tables(path):
        if {"pad", "port", "edge", "cell", "pad centre"} <= set(header):
            for row in rows:
                x, y = centre(row["pad centre"], f"{path}: {row['pad']}")
                signals.append({"pad": row["pad"], "port": row["port"], "edge": row["edge"], "cell": row["cell"], "x": x, "y": y,
                                "setup": row.get("setup slow", "")})
        elif {"pad", "net", "edge", "cell", "pad centre"} <= set(header):
            for row in rows:
                x, y = centre(row["pad centre"], f"{path}: {row['pad']}")
                supplies.append({"pad": row["pad"], "net": row["net"], "edge": row["edge"], "cell": row["cell"], "x": x, "y": y})
    if not signals or not supplies:
        raise CheckError(f"{path}: no signal or supply pad table found")
    return check_pads(path, signals, supplies)


def check_pads(path, signals, supplies):
    east = [pad for pad in signals if pad["edge"] == "east"]
    ports = sorted(pad["port"] for pad in east)
    expected = sorted([f"ring_out_data[{bit}]" for bit in range(24)] + ["ring_out_frame", CLOCK])
    if ports != expected:
        raise CheckError(f"{path}: east signal pads are {ports}, not the ring outputs")
    for pad in east:
        if pad["cell"] != OUTPUT_CELL:
            raise CheckError(f"{path}: {pad['port']} is a {pad['cell']}, not a {OUTPUT_CELL}")
    io_supplies = [pad for pad in supplies if pad["net"] in SUPPLY_CELLS]
    for pad in io_supplies:
        if pad["cell"] != SUPPLY_CELLS[pad["net"]]:
            raise CheckError(f"{path}: {pad['pad']} is a {pad['cell']} on {pad['net']}")
    return signals, east, io_supplies


def read_layout(path, lefs):
    if not os.path.isfile(path):
        raise CheckError(f"layout {path} is missing")
    design = read_def(path)
    sizes = read_sizes(lefs)
    units = design["units"]
    die = [value / units for value in design["die"]]
    masters = {**{cell: net for net, cell in SUPPLY_CELLS.items()}, **{cell: net for net, cell in CORE_SUPPLY_CELLS.items()}}

    def place(name):
        component = design["components"][name]
        if component["master"] not in sizes or not component["at"]:
            raise CheckError(f"{path}: pad {name} ({component['master']}) has no size or place")
        x, y = pad_centre(component, sizes, units)
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return x, y, min(distances, key=distances.get)

    signals, supplies = [], []
    for port, pin in design["pins"].items():
        terminals = design["nets"].get(pin["net"], []) + design["special"].get(pin["net"], [])
        pads = [name for name, terminal in terminals
                if name in design["components"] and design["components"][name]["master"].startswith("sg13g2_IOPad")]
        if len(pads) != 1:
            continue
        x, y, edge = place(pads[0])
        signals.append({"pad": pads[0], "port": port, "edge": edge, "cell": design["components"][pads[0]]["master"],
                        "x": x, "y": y, "setup": ""})
    for name, component in design["components"].items():
        if component["master"] in masters:
            x, y, edge = place(name)
            supplies.append({"pad": name, "net": masters[component["master"]], "edge": edge, "cell": component["master"],
                             "x": x, "y": y})
    return check_pads(path, signals, supplies)


def read_arrivals(path, signals):
    """Each link output's arrival at its pad's c2p less ring_out_clk's, from the earliest paths."""
    if not os.path.isfile(path):
        raise CheckError(f"arrival report {path} is missing")
    text = open(path).read()
    if not text.rstrip().endswith("DONE"):
        raise CheckError(f"{path} is incomplete")
    pads = {item["port"]: item["pad"] for item in signals}
    data, clocks = {}, {}
    for port, _, body in re.findall(r"^PORT (\S+) (rise|fall)\n(.*?)^END PORT$", text, re.MULTILINE | re.DOTALL):
        found = {}
        for time, pin in re.findall(r"^\s+-?[\d.]+\s+(-?[\d.]+)\s+[v^]\s+(\S+)/c2p \(", body, re.MULTILINE):
            found.setdefault(pin, float(time))
        clock = CLOCK if port.startswith("ring_out_") else SYMBOL_CLOCK
        if pads.get(port) not in found or pads[clock] not in found:
            raise CheckError(f"{path}: no c2p arrival of {pads.get(port)} and {pads[clock]} for {port}")
        data[port] = min(found[pads[port]], data.get(port, found[pads[port]]))
        clocks.setdefault(clock, set()).add(found[pads[clock]])
    for clock, times in clocks.items():
        if max(times) - min(times) > 1e-3:
            raise CheckError(f"{path}: {clock} reaches its pad at {sorted(times)} in different reports")
    if CLOCK not in clocks:
        raise CheckError(f"{path}: no ring output")
    expected = [port for port in pads if re.fullmatch(r"(ring|sym)_out_(data\[\d+\]|frame)", port)]
    missing = [port for port in expected if port not in data]
    if missing:
        raise CheckError(f"{path}: no arrivals for {', '.join(missing)}")
    base = min(clocks[CLOCK])
    offsets = {port: time - base for port, time in data.items()}
    if SYMBOL_CLOCK in clocks:
        offsets[SYMBOL_CLOCK] = min(clocks[SYMBOL_CLOCK]) - base
    return offsets


def read_macro_rails(path, macro):
    rails = {"iovdd": {}, "iovss": {}}
    size = None
    inside = pin = layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1] if words[1] in rails else None
        elif words[0] == "LAYER":
            layer = words[1].rstrip(";").strip()
        elif words[0] == "RECT" and pin and layer in RAIL_LAYERS:
            try:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
            except ValueError:
                raise CheckError(f"{path}:{number}: unread RECT: {line.strip()}")
            # Only a strip that crosses the whole cell carries the rail to the next one.
            if size and x0 <= 0.0 and x1 >= size[0]:
                rails[pin][layer] = rails[pin].get(layer, 0.0) + (y1 - y0)
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    if size is None or not all(rails.values()):
        raise CheckError(f"{path}: no iovdd and iovss rails found in {macro}")
    return rails


def rail_geometry(path, macro):
    """Centre and width of each rail's band of full-width strips, counted from the pad's outer edge."""
    bands = {"iovdd": [], "iovss": []}
    inside = pin = layer = None
    size = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1] if words[1] in bands else None
        elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1 and words[1] == pin):
            pin = None
        elif words[0] == "LAYER":
            layer = words[1].rstrip(";").strip()
        elif words[0] == "RECT" and pin and layer in RAIL_LAYERS:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if size and x0 <= 0.0 and x1 >= size[0]:
                bands[pin].append((y0, y1))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    geometry = {}
    for net, strips in bands.items():
        if not strips:
            raise CheckError(f"{path}: no {net} strips in {macro}")
        # The widest group of strips that lie within 3 um of each other carries the rail.
        strips.sort()
        groups = [[strips[0]]]
        for strip in strips[1:]:
            if strip[0] <= max(end for _, end in groups[-1]) + 3.0:
                groups[-1].append(strip)
            else:
                groups.append([strip])
        group = max(groups, key=lambda members: max(end for _, end in members) - min(start for start, _ in members))
        low, high = min(start for start, _ in group), max(end for _, end in group)
        geometry[net] = {"centre": (low + high) / 2, "width": high - low}
    return geometry


def filament_mutual(first, second, distance):
    """Partial mutual inductance in nH of two parallel filaments along one axis, spans in um."""
    def f(x):
        return x * math.asinh(x / distance) - math.sqrt(x * x + distance * distance)
    (a0, a1), (b0, b1) = first, second
    return MU0_NH_PER_UM / (4 * math.pi) * (f(b1 - a0) - f(b1 - a1) - f(b0 - a0) + f(b0 - a1))


def rail_inductance(segments, geometry, thickness):
    """Partial inductance matrix of the rail segments in nH.

    Each segment lies on one edge; parallel segments couple with the sign of their directions, crossing ones not at all.
    A segment's self term and its coupling to segments of the same rail use the geometric mean distance of the rail's
    section, 0.2235 (width + thickness)."""
    count = len(segments)
    matrix = [[0.0] * count for _ in range(count)]
    for i, first in enumerate(segments):
        for j in range(i, count):
            second = segments[j]
            if first["axis"] != second["axis"]:
                continue
            if first["net"] == second["net"] and first["across"] == second["across"]:
                distance = 0.2235 * (geometry[first["net"]]["width"] + thickness)
            else:
                distance = abs(first["across"] - second["across"])
            value = filament_mutual(first["span"], second["span"], distance) * first["sign"] * second["sign"]
            matrix[i][j] = matrix[j][i] = value
    return matrix


def read_stack_thickness(path):
    """Height of the rail layers' stack, from the bottom of the lowest to the top of the highest, um."""
    levels = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer in RAIL_LAYERS and len(words) >= 2 and words[0] in ("HEIGHT", "THICKNESS"):
            levels.setdefault(layer, {})[words[0]] = float(words[1])
    missing = [name for name in RAIL_LAYERS if set(levels.get(name, {})) != {"HEIGHT", "THICKNESS"}]
    if missing:
        raise CheckError(f"{path}: no HEIGHT and THICKNESS for {', '.join(missing)}")
    return (max(value["HEIGHT"] + value["THICKNESS"] for value in levels.values())
            - min(value["HEIGHT"] for value in levels.values()))


def read_sheet_resistance(path):
    sheet = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:2] == ["RESISTANCE", "RPERSQ"]:
            sheet[layer] = float(words[2])
    missing = [name for name in RAIL_LAYERS if name not in sheet]
    if missing:
        raise CheckError(f"{path}: no RESISTANCE RPERSQ for {', '.join(missing)}")
    return sheet


def rail_resistance(io_lef, tech_lef):
    sheet = read_sheet_resistance(tech_lef)
    pad = read_macro_rails(io_lef, OUTPUT_CELL)
    filler = read_macro_rails(io_lef, FILLER_CELL)
    if pad != filler:
        raise CheckError(f"{io_lef}: rails of {OUTPUT_CELL} and {FILLER_CELL} differ")
    per_micron = {}
    for net, widths in pad.items():
        conductance = sum(width / sheet[layer] for layer, width in widths.items())
        per_micron[net] = 1.0 / conductance
    return per_micron, pad, sheet


# RING

def ring_frame(signals, supplies):
    pads = signals + supplies
    edges = {}
    for edge, axis in (("east", "x"), ("west", "x"), ("south", "y"), ("north", "y")):
        values = {pad[axis] for pad in pads if pad["edge"] == edge}
        if len(values) != 1:
            raise CheckError(f"pads of the {edge} edge do not share one {axis}: {sorted(values)}")
        edges[edge] = values.pop()
    return edges


def ring_position(frame, edge, x, y):
    height = frame["north"] - frame["south"]
    width = frame["east"] - frame["west"]
    if edge == "east":
        return y - frame["south"]
    if edge == "north":
        return height + frame["east"] - x
    if edge == "west":
        return height + width + frame["north"] - y
    return 2 * height + width + x - frame["west"]


def short_name(port):
    names = {CLOCK: "clk", "ring_out_frame": "frame", SYMBOL_CLOCK: "sclk", "sym_out_frame": "sframe"}
    if port in names:
        return names[port]
    match = re.fullmatch(r"(ring|sym)_out_data\[(\d+)\]", port)
    return f"{'d' if match.group(1) == 'ring' else 's'}{match.group(2)}"


def east_arrangement(east, supplies):
    slots = [{"name": short_name(pad["port"]), "port": pad["port"], "y": pad["y"], "kind": "signal"} for pad in east]
    for pad in supplies:
        if pad["edge"] == "east":
            slots.append({"name": pad["pad"], "port": pad["pad"], "y": pad["y"], "kind": pad["net"]})
    slots.sort(key=lambda slot: slot["y"])
    return slots


# DECKS

def header(corner, pdk):
    models = f"{pdk}/libs.tech/ngspice/models"
    return [
        f".lib {models}/cornerMOSlv.lib {corner['mos']}",
        f".lib {models}/cornerMOShv.lib {corner['mos']}",
        f".lib {models}/cornerRES.lib {corner['resistor']}",
        f".lib {models}/cornerDIO.lib {corner['diode']}",
        f".include {pdk}/libs.ref/sg13g2_io/spice/sg13g2_io.spi",
        # The kit's resistors take their body from the global substrate node.
        ".global sub!",
        "vsub sub! 0 0",
        f".temp {corner['temperature']}",
        # The series resistance nodes of the kit's antenna and pad diodes stall the time step
        # at a smaller gmin. It adds 1 uA a volt of leakage to each junction, 4 uA on a repeated run.
        # The rails' coupled inductors stalled it at some corner nodes until every node had 1 nA a volt to ground.
        f".option gmin={GMIN[0]:g} rshunt=1e9 klu method=gear",
    ]


def control(pdk, body):
    lines = [".control"]
    lines += [f"pre_osdi {pdk}/libs.tech/ngspice/osdi/{name}" for name in OSDI]
    lines += ["set num_threads=1"] + body + ["echo ssn-deck-complete", "quit", ".endc", ".end"]
    return lines


def receiver_deck(corner_name, pdk):
    corner = CORNERS[corner_name]
    lines = [f"Furth-VP receiver threshold, {corner_name} corner"] + header(corner, pdk)
    lines += [
        f"vdd vdd 0 {corner['core']}",
        f"viovdd iovdd 0 {corner['io']}",
        "vpad pad 0 0",
        "xreceiver 0 vdd 0 iovdd p2c pad sg13g2_IOPadIn",
    ]
    lines += control(pdk, [
        f"dc vpad 0 {corner['io']} 1m",
        "let gain = deriv(v(p2c))",
        "meas dc vil when gain=1 rise=1",
        "meas dc vih when gain=1 fall=1",
    ])
    return "\n".join(lines) + "\n"


def pwl(start, stop, at, ramp, back=None):
    points = f"0 {start} {at:.4f}n {start} {at + ramp:.4f}n {stop}"
    if back is not None:
        points += f" {back:.4f}n {stop} {back + ramp:.4f}n {start}"
    return f"pwl({points})"


def edge_deck(case, settings, arrangement, south, quiet_rails, frame, remote, ohms, geometry, pdk):
    corner = CORNERS[case["corner"]]
    io, core = corner["io"], corner["core"]
    lines = [f"Furth-VP east and south edge SSN, {case['label']}"] + header(corner, pdk)
    lines += [
        f"vio board_iovdd 0 {io}",
        f"vcore core_vdd 0 {core}",
    ]

    # RING RAILS
    # Nodes at every east slot, every other I/O supply pad and the four corners, so that each segment lies on one edge.
    height = frame["north"] - frame["south"]
    width = frame["east"] - frame["west"]
    perimeter = 2 * height + 2 * width
    points = [(ring_position(frame, "east", 0, slot["y"]), slot["name"]) for slot in arrangement]
    points += [(ring_position(frame, pad["edge"], pad["x"], pad["y"]), pad["pad"]) for pad in remote]
    points += [(ring_position(frame, "south", pad["x"], pad["y"]), pad["name"]) for pad in south]
    if settings.rail != "resistive":
        points += [(0.0, "corner_se"), (height, "corner_ne"), (height + width, "corner_nw"), (2 * height + width, "corner_sw")]
    points.sort()
    segments = []
    for index, (position, name) in enumerate(points):
        following, next_name = points[(index + 1) % len(points)]
        length = (following - position) % perimeter
        end = position + length
        middle = (position + end) / 2 % perimeter
        for net in ("iovss", "iovdd"):
            outward = geometry["depth"] / 2 - geometry[net]["centre"]
            if middle < height:
                axis, span, sign, across = "y", (frame["south"] + position, frame["south"] + end), 1, frame["east"] + outward
            elif middle < height + width:
                base = frame["east"] - (position - height)
                axis, span, sign, across = "x", (base - length, base), -1, frame["north"] + outward
            elif middle < 2 * height + width:
                base = frame["north"] - (position - height - width)
                axis, span, sign, across = "y", (base - length, base), -1, frame["west"] - outward
            else:
                base = frame["west"] + (position - 2 * height - width) % perimeter
                axis, span, sign, across = "x", (base, base + length), 1, frame["south"] - outward
            segments.append({"net": net, "index": index, "start": name, "stop": next_name, "length": length,
                             "axis": axis, "span": span, "sign": sign, "across": across})
    inductance = rail_inductance(segments, geometry, settings.rail_thickness) if settings.rail != "resistive" else None
    for k, segment in enumerate(segments):
        prefix = "ss" if segment["net"] == "iovss" else "dd"
        index, name, next_name = segment["index"], segment["start"], segment["stop"]
        resistance = f"{ohms[segment['net']] * segment['length']:.6g}"
        if inductance:
            lines.append(f"r{prefix}_{index} {prefix}_{name} {prefix}_{index}_mid {resistance}")
            lines.append(f"l{prefix}_{index} {prefix}_{index}_mid {prefix}_{next_name} {inductance[k][k]:.6g}n")
        else:
            lines.append(f"r{prefix}_{index} {prefix}_{name} {prefix}_{next_name} {resistance}")
    if inductance:
        names = [f"l{'ss' if segment['net'] == 'iovss' else 'dd'}_{segment['index']}" for segment in segments]
        for i in range(len(segments)):
            for j in range(i + 1, len(segments)):
                coupling = inductance[i][j] / math.sqrt(inductance[i][i] * inductance[j][j])
                if abs(coupling) >= 1e-4:
                    lines.append(f"k_{names[i]}_{names[j]} {names[i]} {names[j]} {coupling:.6f}")

    # SUPPLY PADS
    supply_pads = [slot for slot in arrangement if slot["kind"] != "signal"]
    supply_pads += [{"name": pad["pad"], "kind": pad["net"]} for pad in remote]
    for pad in supply_pads:
        name = pad["name"]
        lines.append(f"x{name} 0 core_vdd ss_{name} dd_{name} {SUPPLY_CELLS[pad['kind']]}")
        die, board = (f"ss_{name}", "0") if pad["kind"] == "IOVSS" else (f"dd_{name}", "board_iovdd")
        lines += [
            f"lbond_{name} {die} bond_{name} {case['bond']:g}n",
            f"rbond_{name} bond_{name} {board} {settings.package_ohms}",
        ]

    # OUTPUT PADS AND BOARD NETS
    outputs = [dict(slot, link="ring") for slot in arrangement if slot["kind"] == "signal"]
    outputs += [dict(pad, link="sym") for pad in south]
    for edge, victims in EDGES.items():
        outputs.append({"name": victims["quiet"], "port": victims["quiet"], "rail": quiet_rails[edge], "link": victims["link"]})
    quiet_names = {victims["quiet"] for victims in EDGES.values()}
    falling = case["polarity"] == "fall"
    clock_high = case["clock"] == "fall"
    switching = []
    for slot in outputs:
        name = slot["name"]
        rail = slot.get("rail", name)
        # The trace is lumped in sections because ngspice's lossless line stalled the time step in these decks.
        sections, section_nh, section_pf = trace_sections(case["loads"][slot["link"]], settings.trace_ohms)
        nodes = [f"trace_{name}_{section}" for section in range(sections)] + [f"load_{name}"]
        lines += [
            f"x{name} 0 core_vdd ss_{rail} dd_{rail} c2p_{name} pad_{name} {OUTPUT_CELL}",
            f"lbond_{name} pad_{name} bond_{name} {case['bond']:g}n",
            f"rbond_{name} bond_{name} series_{name} {settings.package_ohms}",
            f"rseries_{name} series_{name} {nodes[0]} {settings.series_ohms}",
        ]
        for section in range(sections):
            lines += [
                f"ltrace_{name}_{section} {nodes[section]} {nodes[section + 1]} {section_nh:.6g}n",
                f"ctrace_{name}_{section} {nodes[section + 1]} 0 {section_pf:.6g}p",
            ]
        lines.append(f"cpin_{name} load_{name} 0 {PIN_PF:g}p")
        if name in quiet_names:
            source = f"dc {0 if falling else core}"
        else:
            if name == "clk":
                at, high = CLOCK_EDGE, clock_high
            elif name == "sclk":
                at, high = CLOCK_EDGE + case["delays"].get(SYMBOL_CLOCK, 0.0), clock_high
            else:
                at, high = CLOCK_EDGE + case["offset"] + case["delays"].get(slot["port"], 0.0), falling
            kind = "clock" if name in ("clk", "sclk") else "data"
            source = pwl(core, 0, at, C2P_RAMP) if high else pwl(0, core, at, C2P_RAMP)
            switching.append({"name": name, "port": slot["port"], "link": slot["link"], "kind": kind,
                              "direction": "fall" if high else "rise", "at": at})
            if kind == "clock" and case["clock"] == "period":
                source = pwl(0, core, at, C2P_RAMP, back=at + PERIOD / 2)
                switching.append({"name": name, "port": slot["port"], "link": slot["link"], "kind": kind,
                                  "direction": "fall", "at": at + PERIOD / 2})
        lines.append(f"vc2p_{name} c2p_{name} 0 {source}")

        # A nodeset at the starting state of each level shifter latch spares the operating point its gmin steps.
        if name in quiet_names:
            high = not falling
        shifted = {"i_n": 0 if high else core, "lvld": 0 if high else io, "lvld_n": io if high else 0}
        for gate in ("ngate", "pgate"):
            for node, value in shifted.items():
                lines.append(f".nodeset v(x{name}.xgatelu.x{gate}_levelup.{node})={value}")
            lines.append(f".nodeset v(x{name}.{gate})={0 if high else io}")
        for node in ("pad", "load"):
            lines.append(f".nodeset v({node}_{name})={io if high else 0}")

    stop = stop_of(case["corner"], case["clock"])
    window = f"from=0 to={stop:.4f}n"
    rail_nodes = [f"v(ss_{name}) v(dd_{name})" for edge in EDGES for name in sorted(case["rails"][edge])]
    # --settle runs a whole period on with the clocks held low, so that slow falling edges end inside the run;
    # the judgements still end at the period's end (judge).
    measures = [f"tran 20p {stop + settle_of(settings, case):.4f}n"]
    probes = []
    for edge, victims in EDGES.items():
        clock, quiet = victims["clock"], victims["quiet"]
        measures += [
            f"meas tran {edge}_bounce max v(ss_{clock}) {window}",
            f"meas tran {edge}_droop min v(dd_{clock}) {window}",
            f"meas tran {edge}_quiet_high max v(load_{quiet}) {window}",
            f"meas tran {edge}_quiet_low min v(load_{quiet}) {window}",
        ]
        probes += [f"v(load_{clock})", f"v(load_{quiet})"]
    probes += [f"v(load_{output['name']})" for output in switching if f"v(load_{output['name']})" not in probes]
    lines += control(pdk, measures + [
        "set wr_singlescale",
        "set wr_vecnames",
        f"wrdata {case['key']}.txt {' '.join(probes)} {' '.join(rail_nodes)}",
    ])
    return "\n".join(lines) + "\n", switching


def trace_sections(load_pf, ohms):
    """Sections, nH and pF of each section of the trace that carries a board load less the receiver's pin."""
    trace_pf = load_pf - PIN_PF
    if trace_pf <= 1e-9:
        return 0, 0.0, 0.0
    delay_ns = ohms * trace_pf * 1e-3
    sections = max(1, math.ceil(delay_ns / SECTION_NS - 1e-9))
    return sections, ohms * ohms * trace_pf * 1e-3 / sections, trace_pf / sections


# RUNS

def run_deck(ngspice, folder, key, deck_text, timeout):
    deck = os.path.join(folder, f"{key}.cir")
    log = os.path.join(folder, f"{key}.log")
    environment = dict(os.environ, HOME=folder, OMP_NUM_THREADS="1")
    started = time.time()

    # A stalled time step is tried again with the next settings, and so is one that crawls into the time-out, as a
    # slow deck did at the first gmin. Every other fault ends the deck.
    for attempt, settings in enumerate(ATTEMPTS):
        with open(deck, "w") as handle:
            handle.write(deck_text.replace(ATTEMPTS[0], settings))
        try:
            with open(log, "w") as output:
                result = subprocess.run([ngspice, "-b", deck], cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                        env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            if attempt == len(ATTEMPTS) - 1:
                raise CheckError(f"{key}: ngspice passed its time-out of {timeout:g} s at every setting (log {log})")
            continue
        text = open(log, errors="replace").read()
        if "Timestep too small" not in text or attempt == len(ATTEMPTS) - 1:
            break
    for pattern in (r"Timestep too small", r"simulation\(s\) aborted", r"[Ee]rror on line", r"Could not find",
                    r"Unknown model type", r"Can't find", r"unknown subckt", r"too few nodes", r"couldn't be loaded"):
        if re.search(pattern, text):
            raise CheckError(f"{key}: ngspice reported '{re.search(pattern, text).group(0)}' (log {log})")
    if result.returncode != 0 or "ssn-deck-complete" not in text:
        raise CheckError(f"{key}: ngspice ended with code {result.returncode} before the deck completed (log {log})")
    return text, time.time() - started, attempt


def measurement(text, name, key):
    match = re.search(rf"^{name}\s*=\s*(\S+)", text, re.MULTILINE)
    if not match:
        raise CheckError(f"{key}: measurement {name} is missing")
    try:
        return float(match.group(1))
    except ValueError:
        raise CheckError(f"{key}: measurement {name} = '{match.group(1)}' is not a number")


def read_waves(path, key, stop):
    if not os.path.isfile(path):
        raise CheckError(f"{key}: waveform file {path} is missing")
    lines = open(path).read().split("\n")
    names = lines[0].split()
    columns = [[] for _ in names]
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        try:
            values = [float(word) for word in line.split()]
        except ValueError:
            raise CheckError(f"{path}:{number}: unread line")
        if len(values) != len(names):
            raise CheckError(f"{path}:{number}: {len(values)} values for {len(names)} columns")
        for column, value in zip(columns, values):
            column.append(value)
    if not columns or not columns[0] or columns[0][-1] < stop * 1e-9 * (1 - 1e-6):
        raise CheckError(f"{key}: waveforms end before {stop:.3f} ns")
    return dict(zip(names, columns))


def crossings(times, values, level):
    found = []
    for index in range(1, len(values)):
        before, after = values[index - 1] - level, values[index] - level
        if (before < 0) != (after < 0):
            fraction = before / (before - after)
            found.append((times[index - 1] + fraction * (times[index] - times[index - 1]), "rise" if after > 0 else "fall"))
    return found


def bump_before(times, clock, sign, first):
    """Highest bump towards the new level before the edge's first crossing, where the clock then falls back 20 mV."""
    bump = None
    peak = sign * clock[0]
    for moment, value in zip(times, clock):
        if moment >= first:
            break
        peak = max(peak, sign * value)
        if sign * value < peak - 0.02:
            bump = peak if bump is None else max(bump, peak)
    return None if bump is None else sign * bump


def settled_after(times, clock, sign, last):
    """Lowest point back towards the old level after the edge's last crossing and its first peak."""
    after = None
    peak = None
    for moment, value in zip(times, clock):
        if moment <= last:
            continue
        if peak is None or sign * value > peak:
            peak = sign * value
        elif sign * value < peak - 0.02:
            after = sign * value if after is None else min(after, sign * value)
    return None if after is None else sign * after


def judge(case, edge, text, waves, thresholds, margin, io):
    """Verdicts of one edge's clock and quiet line in one run."""
    key = case["key"]
    victims = EDGES[edge]

    # The run goes on past the window, so its end is added by interpolation as the point at which a shorter run
    # would have stopped.
    end = stop_of(case["corner"], case["clock"]) * 1e-9
    times = waves["time"]
    count = sum(1 for moment in times if moment < end * (1 - 1e-9))
    if count < len(times):
        fraction = (end - times[count - 1]) / (times[count] - times[count - 1])
        waves = {name: values[:count] + [values[count - 1] + fraction * (values[count] - values[count - 1])]
                 for name, values in waves.items()}
    times = waves["time"]
    clock = waves[f"v(load_{victims['clock']})"]
    result = {
        "bounce": measurement(text, f"{edge}_bounce", key),
        "droop": io - measurement(text, f"{edge}_droop", key),
        "quiet_high": measurement(text, f"{edge}_quiet_high", key),
        "quiet_low": measurement(text, f"{edge}_quiet_low", key),
    }
    rails = [name[5:-1] for name in waves if name.startswith("v(ss_") and name[5:-1] in case["rails"][edge]]
    if not rails:
        raise CheckError(f"{key}: no rail waveforms of the {edge} edge")
    worst_ground = max(rails, key=lambda name: max(waves[f"v(ss_{name})"]))
    worst_power = min(rails, key=lambda name: min(waves[f"v(dd_{name})"]))
    result["edge_bounce"] = (max(waves[f"v(ss_{worst_ground})"]), worst_ground.replace("u_pad_", ""))
    result["edge_droop"] = (io - min(waves[f"v(dd_{worst_power})"]), worst_power.replace("u_pad_", ""))

    # A whole period splits at the clock's own falling c2p edge. Its falling crossings may come 1 ns before that
    # edge at the earliest.
    if case["clock"] == "period":
        rise = CLOCK_EDGE + (case["delays"].get(SYMBOL_CLOCK, 0.0) if victims["clock"] == "sclk" else 0.0)
        split = (rise + PERIOD / 2) * 1e-9
        bound = split - 1e-9

    failures = []
    result["crossing"] = True
    for label, level in (("VIL", thresholds["vil"]), ("VIH", thresholds["vih"])):
        found = crossings(times, clock, level)
        result[label] = found
        directions = [direction for _, direction in found]
        if case["clock"] == "period":
            clean = directions == ["rise", "fall"] and found[0][0] < bound <= found[1][0]
            wanted = f"rise, then fall after {bound * 1e9:.3f} ns"
        else:
            clean = len(found) == 1 and found[0][1] == case["clock"]
            wanted = f"once {case['clock']}"
        if not clean:
            failures.append(f"{victims['port']} crosses {label} {len(found)} times "
                            f"({','.join(directions) or 'never'}), not {wanted}")
            result["crossing"] = False

    # Margins of the clock edge: the worst bump towards the new level before it, and the worst point back towards
    # the old level after its first peak. A falling clock is judged on its mirror image. A whole period gives its
    # rising edge's margins from the first half, and its rebound from the second half after the first falling VIL
    # crossing, so that a rebound back over VIL shows its height.
    result["rebound"] = None
    if case["clock"] == "period":
        half = sum(1 for moment in times if moment < split)
        early = {label: [moment for moment, _ in result[label] if moment < split] for label in ("VIL", "VIH")}
        first = early["VIL"][0] if early["VIL"] else times[half - 1]
        last = early["VIH"][-1] if early["VIH"] else times[half - 1]
        result["bump"] = bump_before(times[:half], clock[:half], 1, first)
        result["after"] = settled_after(times[:half], clock[:half], 1, last)
        falling = [moment for moment, _ in result["VIL"] if moment >= split]
        result["rebound"] = settled_after(times[half:], clock[half:], -1, falling[0] if falling else times[-1])
    else:
        sign = 1 if case["clock"] == "rise" else -1
        first, last = ("VIL", "VIH") if sign > 0 else ("VIH", "VIL")
        first = result[first][0][0] if result[first] else times[-1]
        last = result[last][-1][0] if result[last] else times[-1]
        result["bump"] = bump_before(times, clock, sign, first)
        result["after"] = settled_after(times, clock, sign, last)

    if case["polarity"] == "fall":
        result["limit"] = thresholds["vil"] - margin
        result["quiet"] = result["quiet_high"]
        result["margin"] = result["limit"] - result["quiet"]
        if result["margin"] < 0:
            failures.append(f"{edge} quiet line held low reaches {result['quiet']:.3f} V above {result['limit']:.3f} V")
    else:
        result["limit"] = thresholds["vih"] + margin
        result["quiet"] = result["quiet_low"]
        result["margin"] = result["quiet"] - result["limit"]
        if result["margin"] < 0:
            failures.append(f"{edge} quiet line held high falls to {result['quiet']:.3f} V below {result['limit']:.3f} V")
    result["failures"] = failures
    return result


class Unfinished(ValueError):
    pass


def transition(times, values, start, end, after):
    """Times at which one edge crosses its start and end levels, and the widest time step that brackets either.

    The end is the first crossing of the end level after the output's c2p moves. The start is the last crossing of
    the start level before it, so a bounce that crosses the start level and returns before the edge is skipped and
    counted, not measured. Later ringing across either level does not count."""
    rising = end > start
    moved = next((index for index, moment in enumerate(times) if moment >= after), None)
    if moved is None:
        raise ValueError(f"the waveform ends before {after * 1e9:.3f} ns")

    def beyond(value, level):
        return value >= level if rising else value <= level

    finish = next((index for index in range(max(moved, 1), len(values))
                   if beyond(values[index], end) and not beyond(values[index - 1], end)), None)
    if finish is None:
        raise Unfinished(f"never reaches {end:.3f} V by the end of the run (last {values[-1]:.3f} V)")
    crossings_start = [index for index in range(max(moved, 1), finish + 1)
                       if beyond(values[index], start) and not beyond(values[index - 1], start)]
    if not crossings_start:
        raise ValueError(f"is past {start:.3f} V already when its c2p moves at {after * 1e9:.3f} ns")
    begin = crossings_start[-1]

    def moment(index, level):
        before, now = values[index - 1], values[index]
        return times[index - 1] + (level - before) / (now - before) * (times[index] - times[index - 1])

    step = max(times[begin] - times[begin - 1], times[finish] - times[finish - 1])
    return moment(begin, start), moment(finish, end), step, len(crossings_start) - 1


def measure_edges(case, switching, waves, io):
    """10-90 and 20-80 % transition of every switching output at its receiver's pin."""
    times = waves["time"]
    measured = []
    problems = []
    unfinished = []
    for output in switching:
        values = waves.get(f"v(load_{output['name']})")
        if values is None:
            problems.append(f"{case['key']}: no waveform at load_{output['name']}")
            continue
        entry = dict(output, key=case["key"], corner=case["corner"], load=case["load"])
        if case["clock"] == "period" and output["kind"] == "clock" and output["direction"] == "fall":
            # The level at the period's end, where the next rising c2p edge would start.
            end = stop_of(case["corner"], "period") * 1e-9
            index = next((index for index, moment in enumerate(times) if moment >= end), None)
            if index is None or index == 0:
                problems.append(f"{case['key']}: {output['port']} has no waveform at the period's end")
                continue
            fraction = (end - times[index - 1]) / (times[index] - times[index - 1])
            entry["at_period_end"] = values[index - 1] + fraction * (values[index] - values[index - 1])
        step = 0.0
        early = 0
        try:
            for low, high in TRANSITIONS:
                start, end = (low, high) if output["direction"] == "rise" else (high, low)
                begin, finish, widest, skipped = transition(times, values, start * io, end * io, output["at"] * 1e-9)
                entry[f"{round(low * 100)}-{round(high * 100)}"] = finish - begin
                step = max(step, widest)
                early = max(early, skipped)
        except Unfinished as error:
            unfinished.append(dict(entry, reason=str(error)))
            continue
        except ValueError as error:
            problems.append(f"{case['key']}: {output['port']} {output['direction']} at load_{output['name']} {error}")
            continue
        entry["step"] = step
        entry["early"] = early
        measured.append(entry)
    return measured, problems, unfinished


def parse_stagger(text):
    if not text:
        return 1, 0.0
    match = re.fullmatch(r"(\d+):([\d.]+)", text)
    if not match or int(match.group(1)) < 1:
        raise CheckError(f"--stagger {text} is not GROUPS:STEP_NS")
    return int(match.group(1)), float(match.group(2))


def group_delays(east, groups, step):
    # The outputs with the most slow-corner setup slack take the longest delay.
    slacks = {}
    for pad in east:
        if pad["port"] == CLOCK:
            continue
        try:
            slacks[pad["port"]] = float(pad["setup"])
        except ValueError:
            raise CheckError(f"setup slack '{pad['setup']}' of {pad['port']} is not a number")
    order = sorted(slacks, key=lambda port: -slacks[port])
    size = -(-len(order) // groups)
    delays = {port: (groups - 1 - index // size) * step for index, port in enumerate(order)}
    return delays, slacks


def parse_list(option, text, convert=str, allowed=None):
    try:
        values = [convert(word) for word in text.split(",") if word.strip()]
    except ValueError:
        raise CheckError(f"{option} {text} is not a list")
    if not values or (allowed and any(value not in allowed for value in values)):
        raise CheckError(f"{option} {text} is not a list of {', '.join(allowed) if allowed else 'values'}")
    return values


def load_cases(text, ring_lightest, symbol_lightest):
    """Board load of each link in each load case, pF."""
    cases = {}
    for name in parse_list("--loads", text):
        match = re.fullmatch(r"(\d+(?:\.\d+)?)pF", name)
        if name == "lightest":
            cases[name] = {"ring": ring_lightest, "sym": symbol_lightest}
        elif match:
            cases[name] = {"ring": float(match.group(1)), "sym": float(match.group(1))}
        else:
            raise CheckError(f"load case {name} is not lightest or a load such as 5pF")
        if min(cases[name].values()) < PIN_PF:
            raise CheckError(f"load case {name} is lighter than the receiver's pin ({PIN_PF:g} pF)")
    return cases


def south_neighbour(south):
    clock = next((pad for pad in south if pad["port"] == SYMBOL_CLOCK), None)
    if clock is None:
        raise CheckError(f"{SYMBOL_CLOCK} is not on the south edge")
    others = [pad for pad in south if pad is not clock]
    return min(others, key=lambda pad: (abs(pad["x"] - clock["x"]), pad["port"]))


def main():
    parser = argparse.ArgumentParser(
        description="Simultaneous switching of the east edge's ring outputs and the south edge's symbol outputs, "
                    "judged at the neighbour's input thresholds.")
    parser.add_argument("--out", required=True, help="build folder for decks, logs, waveforms and summary.tsv")
    parser.add_argument("--def", dest="layout", help="layout DEF whose pads are simulated")
    parser.add_argument("--pinout", help="study: pinout whose pads are simulated, in place of a layout")
    parser.add_argument("--arrivals", help="fast-corner c2p arrivals of the link outputs (scripts/pad_arrivals.tcl); "
                        "without it every data edge sits at the offset alone (study)")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--bonds", default="5,6.5", help="bond wire and package lead of every pad, nH, one case each")
    parser.add_argument("--package-ohms", type=float, default=0.15, help="bond wire and package lead of each pad, ohm")
    parser.add_argument("--rail", choices=("partial", "resistive"), default="partial",
                        help="ring rails with their partial inductance from the geometry, or resistive alone (study)")
    parser.add_argument("--trace-ohms", type=float, default=50.0)
    parser.add_argument("--series-ohms", type=float, default=33.0,
                        help="the card's series resistor at each link output pin, ohm")
    parser.add_argument("--loads", default="lightest,5pF,10pF",
                        help="load cases: lightest, or NpF for every output (a study for other values)")
    parser.add_argument("--ring-lightest-pf", type=float, default=4.0, help="ring outputs' board load in the lightest case")
    parser.add_argument("--sym-lightest-pf", type=float, default=2.0, help="symbol outputs' board load in the lightest case")
    parser.add_argument("--margin", type=float, default=0.1, help="noise margin of the quiet lines, V")
    parser.add_argument("--corners", default="fast,typ,slow")
    parser.add_argument("--polarities", default="fall,rise")
    parser.add_argument("--clock-edges", default="rise,fall",
                        help="edge of both link clocks that is judged: rise, fall, or period (rise, then fall half a "
                             "period later, over a whole period)")
    parser.add_argument("--offsets", default="-1,-0.5,0,0.5,1", help="data edge minus clock edge, ns")
    parser.add_argument("--bad", action="store_true", help="remove every IOVSS pad off the east edge")
    parser.add_argument("--stagger", help="study: GROUPS:STEP_NS, ring data and frame delayed in groups")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=900.0, help="per deck, s")
    parser.add_argument("--settle", type=float, default=0.0,
                        help="whole period only: ns that each run goes on after the period's end with the clocks held "
                             "low, so that slow falling edges end inside it; judgements still end at the period's end")
    # argparse takes a list such as -1,0,1 for an option, so each --offsets is joined to its value first.
    words = []
    for word in sys.argv[1:]:
        if words and words[-1] == "--offsets":
            words[-1] = f"--offsets={word}"
        else:
            words.append(word)
    arguments = parser.parse_args(words)

    started = time.time()
    try:
        corners = parse_list("--corners", arguments.corners, allowed=tuple(CORNERS))
        polarities = parse_list("--polarities", arguments.polarities, allowed=POLARITIES)
        clock_edges = parse_list("--clock-edges", arguments.clock_edges, allowed=CLOCK_EDGES)
        if arguments.settle < 0 or (arguments.settle and clock_edges != ["period"]):
            raise CheckError("--settle takes 0 ns or more, and only with --clock-edges period")
        offsets = parse_list("--offsets", arguments.offsets, float)
        bonds = parse_list("--bonds", arguments.bonds, float)
        loads = load_cases(arguments.loads, arguments.ring_lightest_pf, arguments.sym_lightest_pf)
        groups, step = parse_stagger(arguments.stagger)
        ngspice = shutil.which(arguments.ngspice)
        if not ngspice:
            raise CheckError(f"{arguments.ngspice} is not installed")
        pdk = os.path.join(arguments.pdk_root, "ihp-sg13g2")
        io_lef = os.path.join(pdk, "libs.ref", "sg13g2_io", "lef", "sg13g2_io.lef")
        for path in (io_lef, arguments.tech_lef, os.path.join(pdk, "libs.ref", "sg13g2_io", "spice", "sg13g2_io.spi")):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        folder = os.path.abspath(arguments.out)
        os.makedirs(folder, exist_ok=True)

        if bool(arguments.layout) == bool(arguments.pinout):
            raise CheckError("give exactly one of --def and --pinout")
        if arguments.layout:
            platform = os.path.dirname(arguments.tech_lef)
            signals, east, supplies = read_layout(arguments.layout, [io_lef, os.path.join(platform, "sg13g2_stdcell.lef")])
        else:
            signals, east, supplies = read_pinout(arguments.pinout)
        frame = ring_frame(signals, supplies)
        remote = [pad for pad in supplies if pad["edge"] != "east" and not (arguments.bad and pad["net"] == "IOVSS")]
        arrangement = east_arrangement(east, supplies)
        ohms, widths, sheet = rail_resistance(io_lef, arguments.tech_lef)
        geometry = rail_geometry(io_lef, OUTPUT_CELL)
        geometry["depth"] = read_sizes([io_lef])[OUTPUT_CELL][1]
        arguments.rail_thickness = read_stack_thickness(arguments.tech_lef)
        pitch = 81.0
        stagger, slacks = group_delays(east, groups, step) if groups > 1 else ({}, {})
        if arguments.layout and not arguments.arrivals:
            raise CheckError("a layout needs its arrivals (--arrivals)")
        arrivals = read_arrivals(arguments.arrivals, signals) if arguments.arrivals else {}
        south = [{"name": short_name(pad["port"]), "port": pad["port"], "x": pad["x"], "y": pad["y"]}
                 for pad in signals if pad["edge"] == "south" and pad["port"].startswith("sym_out_")]
        if len(south) != 12:
            raise CheckError(f"{len(south)} symbol outputs on the south edge, not 12")
        delays = {port: stagger.get(port, 0.0) + arrivals.get(port, 0.0) for port in set(stagger) | set(arrivals)}
        quiet_rails = {"east": next(slot["name"] for slot in arrangement if slot["port"] == QUIET_SLOT),
                       "south": south_neighbour(south)["name"]}
        rails = {"east": {slot["name"] for slot in arrangement},
                 "south": {pad["name"] for pad in south} | {pad["pad"] for pad in remote if pad["edge"] == "south"}}

        # MODEL
        print("Model")
        for net in ("iovss", "iovdd"):
            parts = ", ".join(f"{layer} {width:g} um at {sheet[layer]:g} ohm/sq" for layer, width in sorted(widths[net].items()))
            print(f"  {net} rail: {parts}: {ohms[net] * pitch * 1000:.2f} mohm per {pitch:g} um pitch")
        print("  east edge, south to north: " + " ".join(f"{slot['name']}@{slot['y']:g}" for slot in arrangement))
        print("  south symbol outputs, west to east: " + " ".join(
            f"{pad['name']}@{pad['x']:g}" for pad in sorted(south, key=lambda pad: pad["x"])))
        print("  other I/O supply pads on the ring rail: " + " ".join(f"{pad['pad']}@({pad['x']:g},{pad['y']:g})" for pad in remote))
        if arguments.rail == "partial":
            for net in ("iovss", "iovdd"):
                print(f"  {net} rail inductance: band {geometry[net]['width']:g} um wide at {geometry[net]['centre']:g} um "
                      f"from the pad's outer edge, stack {arguments.rail_thickness:.2f} um thick")
            print("  ring rails: partial self and mutual inductance of every segment (parallel filaments at the section's "
                  "geometric mean distance), corners as nodes")
            for length in (81.0, 1000.0):
                probe = [{"net": "iovss", "axis": "y", "span": (0.0, length), "sign": 1, "across": 0.0},
                         {"net": "iovdd", "axis": "y", "span": (0.0, length), "sign": 1,
                          "across": geometry["iovdd"]["centre"] - geometry["iovss"]["centre"]}]
                matrix = rail_inductance(probe, geometry, arguments.rail_thickness)
                print(f"  a straight {length:g} um of rail: IOVSS {matrix[0][0]:.3f} nH, IOVDD {matrix[1][1]:.3f} nH, "
                      f"mutual {matrix[0][1]:.3f} nH")
        else:
            print("  study: ring rails resistive alone")
        print(f"  every supply and signal bond {', '.join(f'{bond:g}' for bond in bonds)} nH (one case each) and "
              f"{arguments.package_ohms:g} ohm to an ideal board; the pads' core vdd and vss are ideal")
        print(f"  every link output and quiet line: {arguments.series_ohms:g} ohm in series between its bond and its trace")
        for name, load in loads.items():
            parts = []
            for link, label in (("ring", "ring"), ("sym", "symbol")):
                sections, section_nh, section_pf = trace_sections(load[link], arguments.trace_ohms)
                parts.append(f"{label} {load[link]:g} pF = {arguments.trace_ohms:g} ohm trace of "
                             f"{arguments.trace_ohms * (load[link] - PIN_PF) * 1e-3:g} ns in {sections} sections of "
                             f"{section_nh:.4g} nH and {section_pf:.4g} pF + {PIN_PF:g} pF pin")
            print(f"  load {name}: " + "; ".join(parts))
        ends = ", ".join(f"{stop_of(corner):.3f} ns at {corner}" for corner in corners)
        if clock_edges == ["period"]:
            ends = f"{stop_of(corners[0], 'period'):.3f} ns at every corner"
            if arguments.settle:
                ends += (f", run on {arguments.settle:g} ns after it with the clocks held low, where only the edges "
                         "are measured")
        print(f"  c2p ramps over {C2P_RAMP:g} ns; clock edge at {CLOCK_EDGE:g} ns; each run judged to its end, {ends}; "
              "edges at the receivers measured where they end inside the run")
        if "fall" in clock_edges:
            print("  falling clock: both clocks start high and fall at their edge, with the data at the same offsets as "
                  "for a rising one; in the design the data switch after the rising edge and the clock falls half a "
                  "period later, so this is harsher")
        if "period" in clock_edges:
            print(f"  whole period: both clocks rise at their edge and fall {PERIOD / 2:g} ns later, the data switch "
                  f"once at the offsets of a rising clock, and every corner runs and is judged to "
                  f"{stop_of('fast', 'period'):.3f} ns")
        print(f"  quiet lines: one more {OUTPUT_CELL} on the rails at the slot of {QUIET_SLOT} (east, beside clk) and of "
              f"{next(pad['port'] for pad in south if pad['name'] == quiet_rails['south'])} (south, beside sclk), "
              "each with the board net of its link")
        if arrivals:
            print(f"  c2p edges after ring_out_clk's, fast corner, from {arguments.arrivals}: "
                  + " ".join(f"{short_name(port)} {arrivals[port]:.3f}" for port in sorted(arrivals, key=arrivals.get)))
            if [corner for corner in corners if corner != "fast"]:
                print("  every corner takes these fast-corner arrivals; at the slow corner the groups lie about 2.3 times "
                      "further apart, so the fast arrivals bunch the edges more, the harsher case")
        if groups > 1:
            for delay in sorted(set(stagger.values()), reverse=True):
                ports = [short_name(port) for port, value in stagger.items() if value == delay]
                print(f"  delayed {delay:g} ns: {' '.join(ports)}")
            tightest = min(slacks, key=lambda port: slacks[port] - stagger[port])
            print(f"  least slow-corner setup slack left: {slacks[tightest] - stagger[tightest]:+.3f} ns ({tightest}), "
                  "from the pinout's slacks less the added delay")
        if arguments.bad:
            print("  bad input: every IOVSS pad off the east edge is removed")
        sys.stdout.flush()

        # RECEIVER THRESHOLDS
        thresholds = {}
        receivers = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {name: pool.submit(run_deck, ngspice, folder, f"receiver_{name}", receiver_deck(name, pdk), arguments.timeout)
                       for name in ("fast", "typ", "slow")}
            for name, future in futures.items():
                text, _, _ = future.result()
                receivers[name] = (measurement(text, "vil", f"receiver_{name}"), measurement(text, "vih", f"receiver_{name}"))
        thresholds["vil"] = min(values[0] for values in receivers.values())
        thresholds["vih"] = max(values[1] for values in receivers.values())
        print("Receiver (sg13g2_IOPadIn, unity gain points of pad to p2c): " + ", ".join(
            f"{name} {low:.3f}/{high:.3f} V" for name, (low, high) in receivers.items()))
        print(f"  VIL {thresholds['vil']:.3f} V, VIH {thresholds['vih']:.3f} V, quiet line margin {arguments.margin:g} V")
        sys.stdout.flush()

        # EDGE RUNS
        cases = []
        for corner in corners:
            for polarity in polarities:
                for clock_edge in clock_edges:
                    for load in loads:
                        for bond in bonds:
                            for offset in offsets:
                                key = f"{corner}_{polarity}_clk{clock_edge}_{load}_{bond:g}nH_{offset:+.2f}"
                                key = key.replace("+", "p").replace("-", "m").replace(".", "")
                                cases.append({"corner": corner, "polarity": polarity, "clock": clock_edge, "load": load,
                                              "loads": loads[load], "bond": bond, "offset": offset, "delays": delays,
                                              "rails": rails, "key": key,
                                              "label": f"{corner} corner, data {polarity}, clocks {clock_edge}, "
                                                       f"load {load}, bonds {bond:g} nH, offset {offset:+g} ns"})
        print(f"{len(cases)} runs on {arguments.jobs} jobs")
        sys.stdout.flush()
        results = {}
        edges = {}
        errors = []
        unmeasured = []
        unfinished = []

        def simulate(case):
            text, switching = edge_deck(case, arguments, arrangement, south, quiet_rails, frame, remote, ohms, geometry,
                                        pdk)
            text, seconds, attempt = run_deck(ngspice, folder, case["key"], text, arguments.timeout)
            waves = read_waves(os.path.join(folder, f"{case['key']}.txt"), case["key"],
                               stop_of(case["corner"], case["clock"]) + settle_of(arguments, case))
            judged = {}
            for edge in EDGES:
                judged[edge] = judge(case, edge, text, waves, thresholds, arguments.margin, CORNERS[case["corner"]]["io"])
                judged[edge]["seconds"] = seconds
                judged[edge]["attempt"] = attempt
            measured, problems, unfinished = measure_edges(case, switching, waves, CORNERS[case["corner"]]["io"])
            return judged, measured, problems, unfinished

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {case["key"]: pool.submit(simulate, case) for case in cases}
            for key, future in futures.items():
                try:
                    results[key], edges[key], problems, late = future.result()
                    unmeasured += problems
                    unfinished += late
                except CheckError as error:
                    errors.append(str(error))
                except Exception as error:
                    errors.append(f"{key}: {type(error).__name__}: {error}")
    except CheckError as error:
        print(f"SSN ERROR {error}")
        return 2

    # RUNS TABLE
    period = "period" in clock_edges
    wide = 6 if period else 5
    print()
    print(f"{'edge':5} {'corner':6} {'data':4} {'clock':{wide}} {'load':8} {'bond':>4} {'offset':>6} {'IOVSS':>6} {'IOVDD':>6} "
          f"{'worst IOVSS':>18} {'worst IOVDD':>18} {'clk VIL':>13} {'clk VIH':>13} {'bump':>5} {'after':>5} "
          + (f"{'rebound':>7} " if period else "") + f"{'quiet':>6} {'run':>4}  verdict")
    print(f"{'':5} {'':6} {'':4} {'':{wide}} {'':8} {'nH':>4} {'ns':>6} {'bounce':>6} {'droop':>6} {'on edge':>18} {'on edge':>18} "
          f"{'ns':>13} {'ns':>13} {'V':>5} {'V':>5} " + (f"{'V':>7} " if period else "") + f"{'V':>6} {'s':>4}")

    def timing(found):
        return ",".join(f"{moment * 1e9:.3f}{'' if direction == 'rise' else 'f'}" for moment, direction in found) or "none"

    def volts(value):
        return "-" if value is None else f"{value:.2f}"

    failures = []
    for case in cases:
        for edge in EDGES:
            lead = (f"{edge:5} {case['corner']:6} {case['polarity']:4} {case['clock']:{wide}} {case['load']:8} {case['bond']:>4g} "
                    f"{case['offset']:>+6.1f}")
            if case["key"] not in results:
                print(f"{lead}  no result")
                continue
            result = results[case["key"]][edge]
            verdict = "pass" if not result["failures"] else "FAIL: " + "; ".join(result["failures"])
            print(f"{lead} {result['bounce']:>6.3f} {result['droop']:>6.3f} "
                  f"{result['edge_bounce'][0]:>6.3f} {result['edge_bounce'][1]:>11} "
                  f"{result['edge_droop'][0]:>6.3f} {result['edge_droop'][1]:>11} "
                  f"{timing(result['VIL']):>13} {timing(result['VIH']):>13} {volts(result['bump']):>5} "
                  f"{volts(result['after']):>5} " + (f"{volts(result['rebound']):>7} " if period else "")
                  + f"{result['quiet']:>6.3f} {result['seconds']:>4.0f}"
                  f"{'r' * result['attempt'] or ' '} {verdict}")
            failures += [f"{case['key']} {edge}: {text}" for text in result["failures"]]
    print()
    if clock_edges != ["period"]:
        print("Criteria: each link clock at its load crosses VIL and VIH once each, in the direction of its edge, and "
              "never again in the window;")
    if period:
        print(f"{'  a' if clock_edges != ['period'] else 'Criteria: a'} whole period's clock at its load crosses VIL "
              "and VIH twice each, rising and then falling, the falling crossings no earlier than 1 ns before its "
              f"falling c2p edge ({PERIOD / 2:g} ns after its rising one), and never again;")
    print(f"  each quiet line stays below VIL - {arguments.margin:g} V when held low and above VIH + {arguments.margin:g} V "
          "when held high.")
    print("Bounce and droop are at the edge's clock slot, against the board supply. Bump is the rising clock's highest "
          "bump before its edge,")
    print("  after its lowest point after the edge's first peak, both at its load; a falling clock's bump is its lowest "
          "dip before the edge and after its highest point after the edge's first trough.")
    if period:
        print("  a whole period's bump and after are taken on its first half, up to the falling c2p edge, and its "
              "rebound is the highest point after the falling edge's first VIL crossing and trough, on the second half.")
    if any(result["attempt"] for judged in results.values() for result in judged.values()):
        print(f"  r: the run stalled and was repeated at gmin {GMIN[1]:g}; rr: it stalled again and was repeated at "
              f"gmin {GMIN[0]:g} with tighter tolerances ({ATTEMPTS[2].strip()}); rrr: it stalled a third time and was "
              f"repeated with looser ones ({ATTEMPTS[3].strip()}).")

    # SUMMARY
    columns = ["edge", "victim", "corner", "data", "clock", "load", "bond_nH", "runs", "peak_V", "criterion_V", "margin_V",
               "crossing", "bump_V", "after_V"] + (["rebound_V"] if period else []) + ["verdict"]
    rows = []
    for edge, victims in EDGES.items():
        for victim in ("quiet", "clock"):
            for corner in corners:
                for polarity in polarities:
                    for clock_edge in clock_edges:
                        for load in loads:
                            for bond in bonds:
                                group = [case for case in cases if (case["corner"], case["polarity"], case["clock"],
                                                                    case["load"], case["bond"])
                                         == (corner, polarity, clock_edge, load, bond)]
                                found = [results[case["key"]][edge] for case in group if case["key"] in results]
                                row = {"edge": edge, "victim": "quiet" if victim == "quiet" else victims["port"],
                                       "corner": corner, "data": polarity, "clock": clock_edge, "load": load,
                                       "bond_nH": f"{bond:g}", "runs": f"{len(found)}/{len(group)}", "peak_V": "-",
                                       "criterion_V": "-", "margin_V": "-", "crossing": "-", "bump_V": "-", "after_V": "-",
                                       "rebound_V": "-"}
                                if len(found) < len(group):
                                    row["verdict"] = "ERROR"
                                elif victim == "quiet":
                                    worst = min(found, key=lambda result: result["margin"])
                                    row.update(peak_V=f"{worst['quiet']:.3f}", criterion_V=f"{worst['limit']:.3f}",
                                               margin_V=f"{worst['margin']:+.3f}",
                                               verdict="pass" if worst["margin"] >= 0 else "FAIL")
                                else:
                                    # The worst of a falling clock is its lowest bump and its highest point after.
                                    # A whole period's rising edge counts as a rising clock's.
                                    worse = min if clock_edge == "fall" else max
                                    better = max if clock_edge == "fall" else min
                                    bad = sum(1 for result in found if not result["crossing"])
                                    bumps = [result["bump"] for result in found if result["bump"] is not None]
                                    afters = [result["after"] for result in found if result["after"] is not None]
                                    row.update(crossing="pass" if not bad else f"FAIL {bad}/{len(found)}",
                                               bump_V=f"{worse(bumps):.3f}" if bumps else "none",
                                               after_V=f"{better(afters):.3f}" if afters else "none",
                                               verdict="pass" if not bad else "FAIL")
                                    if clock_edge == "period":
                                        rebounds = [result["rebound"] for result in found if result["rebound"] is not None]
                                        row["rebound_V"] = f"{max(rebounds):.3f}" if rebounds else "none"
                                rows.append(row)
    widths = {column: max(len(column), *(len(row[column]) for row in rows)) for column in columns}
    print()
    print(f"Summary over the offsets {', '.join(f'{offset:+g}' for offset in offsets)} ns: the quiet line's worst peak "
          "(highest held low, lowest held high) and its margin to the criterion; the clock's crossings, worst bump "
          "before its edge and worst point after it" + (", and a whole period's highest rebound after its falling "
                                                        "edge" if period else ""))
    print("  ".join(column.ljust(widths[column]) for column in columns).rstrip())
    for row in rows:
        print("  ".join(row[column].ljust(widths[column]) for column in columns).rstrip())
    summary = os.path.join(folder, "summary.tsv")
    with open(summary, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in columns) + "\n")

    # EDGES AT THE RECEIVERS
    columns = ["corner", "load", "link", "kind", "direction", "runs", "edges", "unfinished"]
    for label in ("10-90", "20-80"):
        for extreme in ("slowest", "fastest"):
            columns += [f"{extreme}_{label}_ns", f"{extreme}_{label}_signal", f"{extreme}_{label}_run"]
    columns += ["widest_step_ps", "early_crossings"]
    rows = []
    for corner in corners:
        for load in loads:
            for link in ("ring", "sym"):
                for kind in ("data", "clock"):
                    for direction in ("rise", "fall"):
                        group = [case for case in cases if case["corner"] == corner and case["load"] == load
                                 and direction in ((case["polarity"],) if kind == "data"
                                                   else CLOCK_DIRECTIONS[case["clock"]])]
                        if not group:
                            continue
                        found = [entry for case in group for entry in edges.get(case["key"], [])
                                 if (entry["link"], entry["kind"], entry["direction"]) == (link, kind, direction)]
                        keys = {case["key"] for case in group}
                        late = [entry for entry in unfinished if entry["key"] in keys
                                and (entry["link"], entry["kind"], entry["direction"]) == (link, kind, direction)]
                        runs = len({entry["key"] for entry in found})
                        row = {"corner": corner, "load": load, "link": link, "kind": kind, "direction": direction,
                               "runs": f"{runs}/{len(group)}", "edges": str(len(found)), "unfinished": str(len(late)),
                               "widest_step_ps": "-", "early_crossings": "-"}
                        for label in ("10-90", "20-80"):
                            for extreme, pick in (("slowest", max), ("fastest", min)):
                                entry = pick(found, key=lambda item: item[label]) if found else None
                                row[f"{extreme}_{label}_ns"] = f"{entry[label] * 1e9:.3f}" if entry else "-"
                                row[f"{extreme}_{label}_signal"] = entry["port"] if entry else "-"
                                row[f"{extreme}_{label}_run"] = entry["key"] if entry else "-"
                        if found:
                            row["widest_step_ps"] = f"{max(entry['step'] for entry in found) * 1e12:.1f}"
                            row["early_crossings"] = str(sum(entry["early"] for entry in found))
                        else:
                            unmeasured.append(f"no {link} {kind} {direction} edge ends inside any run at {corner}, "
                                              f"load {load}")
                        rows.append(row)
    widths = {column: max(len(column), *(len(row[column]) for row in rows)) for column in columns}
    print()
    print("Edges at the receivers' pins (load nodes), 10-90 and 20-80 % of the corner's I/O supply: from the last "
          "crossing of the start level before the first crossing of the end level after the output's c2p moves,")
    print("  each crossing interpolated linearly between the simulator's time points; widest_step_ps is the widest step "
          "that brackets a crossing used, early_crossings the bounces across the start level that were skipped,")
    print("  unfinished the edges still moving when their run ended, which the figures leave out")
    print("  ".join(column.ljust(widths[column]) for column in columns).rstrip())
    for row in rows:
        print("  ".join(row[column].ljust(widths[column]) for column in columns).rstrip())
    if period:
        print()
        print("Falling clocks at their receivers' pins at the period's end, where the next rising c2p edge would "
              f"start ({stop_of(corners[0], 'period'):.3f} ns), lowest and highest over the runs, V"
              + (f"; each run went on {arguments.settle:g} ns after it with the clocks held low" if arguments.settle
                 else ""))
        for corner in corners:
            for load in loads:
                for link in ("ring", "sym"):
                    keys = {case["key"] for case in cases if case["corner"] == corner and case["load"] == load
                            and case["clock"] == "period"}
                    levels = [entry["at_period_end"] for key in keys
                              for entry in edges.get(key, []) + [item for item in unfinished if item["key"] == key]
                              if entry["link"] == link and "at_period_end" in entry]
                    if not keys:
                        continue
                    if not levels:
                        unmeasured.append(f"no {link} falling clock level at the period's end at {corner}, load {load}")
                        continue
                    print(f"  {corner:<5} {load:<9} {link:<5} {min(levels):.3f} to {max(levels):.3f} V "
                          f"({len(levels)} runs; 10 % of the I/O supply is {0.1 * CORNERS[corner]['io']:.2f} V)")
    table = os.path.join(folder, "edges.tsv")
    with open(table, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in columns) + "\n")

    # DECK TIMES
    for corner in corners:
        seconds = [results[case["key"]]["east"]["seconds"] for case in cases
                   if case["corner"] == corner and case["key"] in results]
        if seconds:
            print(f"{corner} corner: {len(seconds)} decks, {min(seconds):.0f} to {max(seconds):.0f} s, "
                  f"mean {sum(seconds) / len(seconds):.0f} s each")
    print(f"{len(cases)} runs in {time.time() - started:.0f} s on {arguments.jobs} jobs; summary in {summary}, edges in {table}")

    if unfinished:
        ends = "the fast and typical runs end half a period after the clock edge"
        if clock_edges == ["period"]:
            ends = f"a whole period ends at {stop_of(corners[0], 'period'):.3f} ns, where the next rising c2p edge starts"
        print(f"{len(unfinished)} edges still moving when their run ended, left out of the edges table ({ends}): "
              + "; ".join(f"{entry['key']}: {entry['port']} {entry['direction']} {entry['reason']}"
                          for entry in unfinished[:6])
              + ("; ..." if len(unfinished) > 6 else ""))
    if unmeasured:
        print(f"{len(unmeasured)} edges not measured: " + "; ".join(unmeasured))
    if errors or unmeasured:
        print(f"SSN ERROR {len(errors)} of {len(cases)} runs, {len(unmeasured)} edges unmeasured: "
              + "; ".join((errors + unmeasured)[:4]) + ("; ..." if len(errors) + len(unmeasured) > 4 else ""))
        return 2
    if failures:
        print(f"SSN FAIL {len(failures)} of {len(cases) * len(EDGES) * 3} judgements: " + "; ".join(failures[:4])
              + ("; ..." if len(failures) > 4 else ""))
        return 1
    print("SSN PASS")
    return 0


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:
        print(f"SSN ERROR {type(error).__name__}: {error}")
        code = 2
    sys.exit(code)
