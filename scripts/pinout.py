#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from port_clocks import FORWARDED, Unreadable, mode_of, read_report

EDGES = {"N": "north", "S": "south", "E": "east", "W": "west"}
SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}
TURNED = {"E", "W", "FE", "FW"}
BOND_REACH = 300.0


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words and words[0] == "MACRO":
                name = words[1]
            elif name and words and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": {}}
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
                design["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            for statement in statements(body):
                read_statement(design, section, statement)
            section = None
        else:
            body.append(line)
    for key in ("units", "die"):
        if key not in design:
            raise Unreadable(f"{path}: no {key.upper()}")
    return design


def read_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        raise Unreadable(f"unread {section} statement: {statement[:80]}")
    name = words[1]
    if section == "COMPONENTS":
        match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][name] = {"master": words[2], "at": match and (int(match.group(1)), int(match.group(2))),
                                      "orient": match and match.group(3)}
    elif section == "PINS":
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
        design["pins"][name] = {"net": net.group(1) if net else name,
                                "direction": direction.group(1).lower() if direction else "",
                                "at": place and (int(place.group(1)), int(place.group(2)))}
    elif section in ("NETS", "SPECIALNETS"):
        head = statement.split(" + ")[0]
        terminals = re.findall(r"\( (\S+) (\S+) \)", head)
        design["nets" if section == "NETS" else "special"][name] = terminals


def centre(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in TURNED:
        width, height = height, width
    x, y = component["at"]
    return (x / units + width / 2, y / units + height / 2)


def nearest_edge(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def along(edge, point):
    return point[1] if edge in ("west", "east") else point[0]


def read_interface(path):
    """The Pins table of the interface notes: port, direction, edge, clock and the timing text."""
    lines = open(path).read().splitlines()
    start = lines.index("Pins")
    borders = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
    if len(borders) < 3:
        raise Unreadable(f"{path}: no Pins table")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        parts = []
        for number, (begin, end) in enumerate(columns):
            stop = columns[number + 1][0] if number + 1 < len(columns) else len(line)
            parts.append(line[begin:stop].strip())
        return parts

    ports = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        port, direction, edge, clock, timing = cells(line)
        if not port:
            if not ports:
                raise Unreadable(f"{path}: a continuation line before any port: {line}")
            ports[-1]["timing"] += " " + timing
            continue
        if direction not in ("in", "out") or edge not in EDGES:
            raise Unreadable(f"{path}: unread Pins row: {line}")
        match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", port)
        if not match:
            raise Unreadable(f"{path}: unread port name {port}")
        name, high, low = match.groups()
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for bit in bits:
            ports.append({"port": bit, "direction": direction, "edge": EDGES[edge], "clock": clock, "timing": timing})
    return ports


def window(entry, periods):
    """The spec's delay window at the pin, in ns."""
    text = entry["timing"]
    match = re.search(r"(input|output) delay (\d+(?:\.\d+)?) to (\d+(?:\.\d+)?) ns", text)
    if match:
        return f"{match.group(1)} {match.group(2)} to {match.group(3)} ns"
    match = re.search(r"(input|output) delay (\d+) to (\d+)%", text)
    if match:
        clock = entry["clock"].split()[0]
        mode = "shift" if "shift" in entry["clock"] else "func"
        period = periods.get((mode, clock))
        share = f"{match.group(2)} to {match.group(3)}%"
        if period is None:
            return f"{match.group(1)} {share} of the {clock} period"
        return (f"{match.group(1)} {int(match.group(2)) * period / 100:g} to {int(match.group(3)) * period / 100:g} ns "
                f"({share} of {period:g})")
    return text


def slacks(report, port):
    record = report["ports"].get(port)
    if record is None:
        raise Unreadable(f"{report['path']}: port {port} was not timed")
    values = {}
    for delay, name in (("max", "setup"), ("min", "hold")):
        paths = record.get(delay)
        if paths is None:
            raise Unreadable(f"{report['path']}: port {port} has no {delay} report")
        values[name] = min(path["slack"] for path in paths) if paths else None
    return values


PATH_LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+){1,3})([v^] )?(.*)$")


def read_window_path(lines, where):
    """One output's path: launch and capture edges, the data and the forwarded clock at c2p and at the pins."""
    # The timer leaves out a zero uncertainty or reconvergence credit; the slack check below catches a line misread.
    path = {"sections": [{}, {}], "clock uncertainty": 0.0, "clock reconvergence pessimism": 0.0}
    section = 0
    for line in lines:
        if not line.strip() or set(line.strip()) == {"-"} or line.startswith(("Startpoint:", "Endpoint:", "Path Group:")):
            continue
        if line.startswith("Path Type:"):
            path["type"] = line.split()[2]
            continue
        if line.lstrip().startswith("(") or line.split() in (["Cap", "Delay", "Time", "Description"], ["Delay", "Time", "Description"]):
            continue
        match = PATH_LINE.match(line)
        if not match:
            raise Unreadable(f"{where}: unread line: {line.strip()}")
        numbers = [float(value) for value in match.group(1).split()]
        transition = (match.group(2) or "").strip()
        text = match.group(3).strip()
        here = path["sections"][section]
        if text == "data arrival time":
            path.setdefault("arrival", numbers[-1])
            section = 1
        elif text == "data required time":
            path["required"] = numbers[-1]
        elif re.fullmatch(r"slack \((MET|VIOLATED)\)", text):
            path["slack"] = numbers[-1]
        elif match_edge := re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", text):
            here["clock"] = (match_edge.group(1), match_edge.group(2), numbers[-1])
        elif text in ("clock uncertainty", "clock reconvergence pessimism", "output external delay"):
            path[text] = numbers[0]
        elif text.endswith(" (out)"):
            here["port"] = (text.split()[0], transition, numbers[-1])
        elif re.fullmatch(r"u_pad_\w+/c2p \(\S+\)", text):
            here["c2p"] = numbers[-1]
        elif re.fullmatch(r"\S+/pad \(\S+\)", text) and len(numbers) == 3:
            here["load"] = numbers[0]
    missing = [key for key in ("type", "arrival", "required", "slack", "clock uncertainty", "clock reconvergence pessimism",
                               "output external delay") if key not in path]
    for side, section in zip(("launch", "capture"), path["sections"]):
        missing += [f"{side} {key}" for key in ("clock", "port", "c2p", "load") if key not in section]
    if missing:
        raise Unreadable(f"{where}: the path lacks {', '.join(missing)}")
    return path


def read_windows(path):
    """A report of scripts/output_windows.tcl: each link output's change after its forwarded clock's edge at the pins."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "DONE":
        raise Unreadable(f"{path} is incomplete: the timing session did not finish")
    report = {"path": path, "loads": {}, "clocks": {}, "ports": {}}
    index = 0
    while index < len(lines) - 1:
        words = lines[index].split()
        if words and words[0] in ("LAYOUT", "CONSTRAINTS", "CORNER", "PARASITICS", "TREE_BUFFERS", "DELAY"):
            report[words[0].lower()] = " ".join(words[1:])
        elif words and words[0] == "LOAD" and len(words) == 3:
            report["loads"][words[1]] = float(words[2])
        elif words and words[0] == "CLOCK" and len(words) == 3:
            report["clocks"][words[1]] = float(words[2])
        elif words and words[0] == "PORT" and len(words) == 2:
            end = lines.index("END PORT", index)
            report["ports"][words[1]] = read_window_path(lines[index + 1:end], f"{path}, port {words[1]}")
            index = end
        else:
            raise Unreadable(f"{path}:{index + 1}: unread line: {lines[index]}")
        index += 1
    for key in ("layout", "constraints", "corner", "parasitics", "tree_buffers", "delay"):
        if key not in report:
            raise Unreadable(f"{path}: no {key.upper()} line")
    if report["delay"] != {"slow": "max", "fast": "min"}.get(report["corner"]):
        raise Unreadable(f"{path}: {report['delay']} paths at the {report['corner']} corner")
    if not report["ports"]:
        raise Unreadable(f"{path}: no port was timed")
    for port, record in report["ports"].items():
        change(report, port, record)
    return report


def change(report, port, record):
    """The data pin's change after the forwarded clock's edge at its pin, without and with the uncertainty."""
    where = f"{report['path']}, port {port}"
    (launch_clock, _, launch_edge), (clock, clock_edge, capture_edge) = record["sections"][0]["clock"], record["sections"][1]["clock"]
    name, transition, arrival = record["sections"][0]["port"]
    clock_port, _, clock_arrival = record["sections"][1]["port"]
    period = report["clocks"].get(clock)
    if name != port or clock_port != clock or clock_edge != "rise" or record["type"] != report["delay"]:
        raise Unreadable(f"{where}: the path ends at {name} against {clock_port} ({clock} {clock_edge}, {record['type']})")
    if transition not in ("^", "v"):
        raise Unreadable(f"{where}: no transition at the pin")
    if period is None or report["loads"].get(clock) is None:
        raise Unreadable(f"{where}: no period or load for {clock}")
    # The capturing edge is the forwarded edge one period after the launch at the slow corner, the same one at the fast.
    cycles = 1 if report["delay"] == "max" else 0
    if abs(capture_edge - launch_edge - cycles * period) > 0.001:
        raise Unreadable(f"{where}: {clock} captures at {capture_edge:g} ns, {launch_clock} launches at {launch_edge:g}")
    for side in record["sections"]:
        if abs(side["load"] - report["loads"][clock]) > 0.001:
            raise Unreadable(f"{where}: a pad drives {side['load']:g} pF, not the {report['loads'][clock]:g} pF set")
    clock_at_pin = clock_arrival - capture_edge + record["clock reconvergence pessimism"]
    record["period"] = period
    record["data_at_pin"] = arrival - launch_edge
    record["clock_at_pin"] = clock_at_pin
    record["transition"] = {"^": "rise", "v": "fall"}[transition]
    record["change"] = arrival - launch_edge - clock_at_pin
    record["margin"] = record["change"] - record["clock uncertainty"]
    record["c2p_offset"] = (record["sections"][0]["c2p"] - launch_edge) - (record["sections"][1]["c2p"] - capture_edge)
    # The window must give back the slack that the timer reported.
    external = record["output external delay"]
    slack = (cycles * period + external - record["margin"]) if cycles else (record["margin"] - external)
    if abs(slack - record["slack"]) > 0.0006:
        raise Unreadable(f"{where}: the change {record['margin']:.4f} ns gives a slack of {slack:.4f}, the report {record['slack']:.4f}")


RECEIVED = ("ring_in_clk", "sym_in_clk")
SETTINGS = ("slowest", "fastest", "constraints")
EDGE_COLUMNS = {("rise", "min"): 0, ("rise", "max"): 1, ("fall", "min"): 2, ("fall", "max"): 3}
TRANSITIONS = {"^": "rise", "v": "fall"}
PLAIN_LINES = ("clock network delay (propagated)", "clock source latency", "clock uncertainty",
               "clock reconvergence pessimism", "library setup time", "library hold time")


def finite(text, where):
    value = float(text)
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text} is not a number")
    return value


def read_input_paths(lines, where):
    """The paths from one input pin: edges, input delay, the slews at the data and clock pins, and the slack."""
    paths = []
    path = None
    section = 0
    for line in lines:
        stripped = line.strip()
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "sections": [{}, {}]}
            section = 0
            paths.append(path)
            continue
        if path is None:
            raise Unreadable(f"{where}: unread line outside a path: {stripped}")
        if not stripped or set(stripped) == {"-"} or stripped.startswith("(") or stripped.split() == ["Slew", "Delay", "Time", "Description"]:
            continue
        if line.startswith(("Endpoint:", "Path Type:")):
            path[line.split(":")[0].lower()] = line.split()[-1]
            continue
        if line.startswith("Path Group:"):
            continue
        match = PATH_LINE.match(line)
        if not match:
            raise Unreadable(f"{where}: unread line: {stripped}")
        numbers = [float(value) for value in match.group(1).split()]
        transition = (match.group(2) or "").strip()
        text = match.group(3).strip()
        here = path["sections"][section]
        if text == "data arrival time":
            path.setdefault("arrival", numbers[-1])
            section = 1
        elif text == "data required time":
            path.setdefault("required", numbers[-1])
        elif re.fullmatch(r"slack \((MET|VIOLATED)\)", text):
            path["slack"] = numbers[-1]
        elif match_edge := re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", text):
            here["clock"] = (match_edge.group(1), match_edge.group(2), numbers[-1])
        elif text == "input external delay":
            path["input delay"] = numbers[0]
        elif text.endswith(" (in)"):
            if len(numbers) != 3:
                raise Unreadable(f"{where}: no slew at the pin: {stripped}")
            here["port"] = (text.split()[0], TRANSITIONS.get(transition), numbers[0])
        elif text not in PLAIN_LINES and not re.fullmatch(r"\S+ \(\S+\)", text):
            raise Unreadable(f"{where}: unread line: {stripped}")
    if not paths:
        raise Unreadable(f"{where}: no path")
    for path in paths:
        missing = [key for key in ("endpoint", "path type", "arrival", "required", "slack", "input delay") if key not in path]
        for side, part in zip(("launch", "capture"), path["sections"]):
            missing += [f"{side} {key}" for key in ("clock", "port") if key not in part]
        if missing:
            raise Unreadable(f"{where}: the path from {path['start']} lacks {', '.join(missing)}")
    return paths


def read_inputs(path):
    """A report of scripts/input_windows.tcl: the paths from each link input at one corner and edge setting."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "DONE":
        raise Unreadable(f"{path} is incomplete: the timing session did not finish")
    report = {"path": path, "edges": {}, "clocks": {}, "ports": {}, "margins": {}}
    index = 0
    while index < len(lines) - 1:
        words = lines[index].split()
        where = f"{path}:{index + 1}"
        if words and words[0] in ("LAYOUT", "CONSTRAINTS", "CORNER", "PARASITICS", "TREE_BUFFERS", "DELAY", "PATHS"):
            report[words[0].lower()] = " ".join(words[1:])
        elif words and words[0] == "EDGES" and len(words) == 2:
            report["setting"] = words[1]
        elif words and words[0] == "EDGE" and len(words) == 6:
            report["edges"][words[1]] = tuple(finite(value, where) for value in words[2:])
        elif words and words[0] == "CLOCK" and len(words) == 3:
            report["clocks"][words[1]] = finite(words[2], where)
        elif words and words[0] == "PAD_MARGIN" and len(words) == 3:
            report["margins"][words[1]] = finite(words[2], where)
        elif words and words[0] == "PORT" and len(words) == 3 and words[2] in ("rise", "fall"):
            if "END PORT" not in lines[index:]:
                raise Unreadable(f"{where}: no END PORT after {lines[index]}")
            if words[2] in report["ports"].get(words[1], {}):
                raise Unreadable(f"{where}: a second section for {words[1]} {words[2]}")
            end = lines.index("END PORT", index)
            report["ports"].setdefault(words[1], {})[words[2]] = read_input_paths(lines[index + 1:end], f"{path}, port {words[1]} {words[2]}")
            index = end
        else:
            raise Unreadable(f"{where}: unread line: {lines[index]}")
        index += 1
    for key in ("layout", "constraints", "corner", "parasitics", "tree_buffers", "delay", "paths", "setting"):
        if key not in report:
            raise Unreadable(f"{path}: no {key.upper()} line")
    if report["delay"] != {"slow": "max", "fast": "min"}.get(report["corner"]):
        raise Unreadable(f"{path}: {report['delay']} paths at the {report['corner']} corner")
    if report["setting"] not in SETTINGS:
        raise Unreadable(f"{path}: unknown edge setting {report['setting']}")
    if not report["ports"]:
        raise Unreadable(f"{path}: no port was timed")
    report["worst"] = {port: requirement(report, port, record) for port, record in report["ports"].items()}
    return report


def requirement(report, port, record):
    """The worst setup or hold requirement at the pin over the port's rising and falling data and its registers."""
    delay = report["delay"]
    worst = None
    for edge in ("rise", "fall"):
        paths = record.get(edge)
        if paths is None:
            raise Unreadable(f"{report['path']}: port {port} has no {edge} paths")
        if len(paths) >= int(report["paths"]):
            raise Unreadable(f"{report['path']}: {port} reached the limit of {report['paths']} paths; raise PORT_PATHS")
        for path in paths:
            where = f"{report['path']}, port {port} {edge} to {path['endpoint']}"
            (launch_clock, launch_edge, launch), (clock, clock_edge, capture) = (part["clock"] for part in path["sections"])
            name, transition, slew = path["sections"][0]["port"]
            clock_port, clock_transition, clock_slew = path["sections"][1]["port"]
            if (path["start"], name, transition, path["path type"]) != (port, port, edge, delay):
                raise Unreadable(f"{where}: the path starts at {name} ({transition}, {path['path type']})")
            if (launch_clock, clock_port) != (clock, clock) or (launch_edge, clock_edge, clock_transition) != ("rise", "rise", "rise"):
                raise Unreadable(f"{where}: {launch_clock} {launch_edge} launches, {clock} {clock_edge} captures through its pin {clock_port}")
            period = report["clocks"].get(clock)
            if period is None:
                raise Unreadable(f"{where}: no period for {clock}")
            # The setup check captures one period after the launch, the hold check on the same edge.
            cycles = 1 if delay == "max" else 0
            if abs(capture - launch - cycles * period) > 0.001:
                raise Unreadable(f"{where}: {clock} captures at {capture:g} ns after a launch at {launch:g}")
            # The slews at the pins must be the edges that the report says were set.
            early = {"max": "min", "min": "max"}[delay]
            for pin, pin_edge, pin_delay, seen in ((port, edge, delay, slew), (clock, "rise", early, clock_slew)):
                if pin not in report["edges"]:
                    raise Unreadable(f"{report['path']}: no EDGE line for {pin}")
                wanted = report["edges"][pin][EDGE_COLUMNS[(pin_edge, pin_delay)]]
                if abs(seen - wanted) > 0.0005:
                    raise Unreadable(f"{where}: {pin} has a {pin_edge} edge of {seen:g} ns, not the {wanted:g} ns set for {pin_delay} paths")
            check = path["required"] - path["arrival"] if delay == "max" else path["arrival"] - path["required"]
            if abs(check - path["slack"]) > 0.0006:
                raise Unreadable(f"{where}: required {path['required']:.4f} and arrival {path['arrival']:.4f} do not give the slack {path['slack']:.4f}")
            if delay == "max":
                # The part of the input delay that stands for the pad is not the board's.
                value = capture - launch - (path["input delay"] - report["margins"].get(clock, 0.0)) - path["slack"]
            else:
                value = path["input delay"] - path["slack"]
            if worst is None or value > worst["requirement"]:
                worst = {"requirement": value, "slack": path["slack"], "clock": clock, "period": period,
                         "input delay": path["input delay"], "transition": edge, "register": path["endpoint"]}
    return worst


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border]


def output_windows(links, loads, paragraph):
    def load_name(load):
        values = [value for _, value in load]
        return f"{values[0]:g} pF" if len(set(values)) == 1 else "/".join(f"{value:g}" for value in values) + " pF"

    def cell(record):
        return f"{record['margin']:+.3f} {record['transition']}"

    names = ", ".join(f"{load_name(load)} ({', '.join(f'{clock} {value:g}' for clock, value in load)})" for load in loads)
    text = ["Output windows", "--------------", ""]
    text += paragraph("Each data and frame output of the two links changes within a window that is counted from "
                      "its forwarded clock's rising edge at the pins, the edge made by the same clk edge that "
                      "launched the data. The earliest change is the minimum path at the fast corner and the latest "
                      "the maximum path at the slow corner. Both carry the derates and the reconvergence credit of "
                      "the constraints, and the clock uncertainty is taken off the earliest and added to the latest. "
                      "The hold slack at the pins is then the earliest change less the minimum output delay, and the "
                      "setup slack the period less the maximum output delay and the latest change. The receiver sees the data valid "
                      "from the latest change to one period plus the earliest change after the edge.")
    text += paragraph(f"Every output of a link and its forwarded clock see the same load: {names}. A data line "
                      "lighter than its clock changes earlier than the table gives. The word after each value is "
                      "the data's transition at the pin. The c2p offset is the data's arrival at the pad's input "
                      "less the forwarded clock's at its pad's input, at the fast corner into the heavier load. "
                      "The layout sets the ring's groups by this offset.")
    header = ["port", "clock", "c2p offset fast"]
    for load in loads:
        header += [f"earliest fast {load_name(load)}", f"latest slow {load_name(load)}"]
    body = []
    for row in links:
        line = [row["port"], row["clock"], f"{row['windows'][('fast', loads[-1])]['c2p_offset']:+.3f}"]
        for load in loads:
            line += [cell(row["windows"][("fast", load)]), cell(row["windows"][("slow", load)])]
        body.append(line)
    text += rst_table(header, body) + [""]

    # Whole links
    header = ["clock", "load", "earliest change", "latest change", "data valid after the edge"]
    body = []
    for clock in FORWARDED:
        ports = [row for row in links if row["clock"] == clock]
        if not ports:
            continue
        for load in loads:
            earliest = min(row["windows"][("fast", load)]["margin"] for row in ports)
            latest = max(row["windows"][("slow", load)]["margin"] for row in ports)
            period = ports[0]["windows"][("slow", load)]["period"]
            body.append([clock, f"{dict(load)[clock]:g} pF", f"{earliest:+.3f}", f"{latest:+.3f}", f"{latest:.3f} to {period + earliest:.3f}"])
    text += paragraph("Over each link, in ns after the forwarded clock's edge at the pins:")
    return text + rst_table(header, body) + [""]


def input_requirements(inputs, receivers, timed):
    """Each link input's worst requirement at every corner and edge setting, checked against the port timing."""
    if not receivers:
        raise Unreadable("the interface notes name no link input")
    found = {}
    for report in inputs:
        key = (report["corner"], report["setting"])
        if mode_of(report) != "func":
            raise Unreadable(f"{report['path']}: timed with {report['constraints']}, not the functional constraints")
        if key in found:
            raise Unreadable(f"{report['path']} and {found[key]['path']} both time the {key[1]} edges at the {key[0]} corner")
        found[key] = report
    for corner in ("slow", "fast"):
        for setting in SETTINGS:
            report = found.get((corner, setting))
            if report is None:
                raise Unreadable(f"no input report for the {setting} edges at the {corner} corner")
            for row in receivers:
                record = report["worst"].get(row["port"])
                if record is None:
                    raise Unreadable(f"{report['path']}: port {row['port']} was not timed")
                if record["clock"] != row["clock"]:
                    raise Unreadable(f"{report['path']}: {row['port']} is timed against {record['clock']}, not {row['clock']}")
                row.setdefault("inputs", {})[(corner, setting)] = record

    # Every setting and corner must start from the same board edges.
    written = found[("slow", "constraints")]["edges"]
    for (corner, setting), report in found.items():
        for pin, (rise_fastest, rise_slowest, fall_fastest, fall_slowest) in written.items():
            wanted = {"constraints": (rise_fastest, rise_slowest, fall_fastest, fall_slowest),
                      "slowest": (rise_slowest, rise_slowest, fall_slowest, fall_slowest),
                      "fastest": (rise_fastest, rise_fastest, fall_fastest, fall_fastest)}[setting]
            used = report["edges"].get(pin)
            if used is None or max(abs(a - b) for a, b in zip(used, wanted)) > 1e-6:
                raise Unreadable(f"{report['path']}: {pin} has the edges {used}, not the {setting} of {written[pin]}")

    # The constraints' edges must give back the port timing's own slacks.
    for corner, name in (("slow", "setup"), ("fast", "hold")):
        report = timed.get(("func", corner))
        if report is None:
            raise Unreadable(f"no functional port timing at the {corner} corner to hold the input requirements against")
        for row in receivers:
            signoff = slacks(report, row["port"])[name]
            own = row["inputs"][(corner, "constraints")]["slack"]
            if signoff is None or abs(signoff - own) > 0.0006:
                raise Unreadable(f"{row['port']}: the constraints' edges give a {name} slack of {own:+.4f} ns, "
                                 f"{report['path']} gives {signoff}")


def input_section(receivers, inputs, paragraph):
    def pins(names):
        return list(dict.fromkeys(re.sub(r"\[\d+\]", "[*]", name) for name in names))

    def spoken(items):
        return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]

    def span(low, high):
        return f"{low:g} to {high:g} ns"

    written = next(report for report in inputs if (report["corner"], report["setting"]) == ("slow", "constraints"))
    clocks = [clock for clock in RECEIVED if any(row["clock"] == clock for row in receivers)]
    delays = []
    edges = []
    for clock in clocks:
        ports = [row for row in receivers if row["clock"] == clock]
        latest = sorted({row["inputs"][("slow", "constraints")]["input delay"] for row in ports})
        earliest = sorted({row["inputs"][("fast", "constraints")]["input delay"] for row in ports})
        delays.append(f"{clock} {'/'.join(f'{value:g}' for value in earliest)} to {'/'.join(f'{value:g}' for value in latest)} ns")
        groups = {}
        for pin in [row["port"] for row in ports] + [clock]:
            groups.setdefault(written["edges"][pin], []).append(pin)
        for (rise_fastest, rise_slowest, fall_fastest, fall_slowest), names in groups.items():
            if (rise_fastest, rise_slowest) == (fall_fastest, fall_slowest):
                values = f"{span(rise_fastest, rise_slowest)} rising and falling"
            else:
                values = f"{span(rise_fastest, rise_slowest)} rising and {span(fall_fastest, fall_slowest)} falling"
            edges.append(f"- {spoken(pins(names))}: {values}")
    periods = sorted({record["period"] for row in receivers for record in row["inputs"].values()})
    sources = sorted({f"{report['corner']}: {report['parasitics']}" for report in inputs})

    text = ["Input requirements", "------------------", ""]
    text += paragraph("Each data and frame input of the two links is captured on the rising edge of its link clock, "
                      "which the sender drives beside the data. The setup requirement is the time for which the "
                      "data must be stable at its pin before that edge at the clock's pin, and the hold requirement "
                      "the time for which it must stay stable after the edge. A negative hold requirement lets the "
                      "data change that long before the edge.")
    text += paragraph("Both are read from the functional constraints' own paths through the pads, with their derates, "
                      "uncertainties and reconvergence credit. The setup requirement is the period less the maximum "
                      "input delay and the setup slack at the slow corner, and the hold requirement is the minimum "
                      "input delay less the hold slack at the fast corner. Each is the worst over rising and falling "
                      "data and over every register behind the pin. The input delays in the reports are "
                      f"{spoken(delays)}, in a period of {'/'.join(f'{value:g}' for value in periods)} ns. "
                      + "".join(f"Of {clock}'s maximum input delay, {value:g} ns is the input pad's change as "
                                "simulated against its Liberty, the data's less the clock's (constraints notes, Link "
                                "inputs with the pad as simulated), and is left out of the setup requirement. "
                                for clock, value in sorted(written["margins"].items()))
                      + "Parasitics: " + "; ".join(sources) + ".")
    text += paragraph("The pads' delays depend on the board's edges, so every link was timed at three settings of its "
                      "data, frame and clock pins. These are all pins at the slowest edge, all at the fastest, and the "
                      "edges as the constraints set them, the slowest on late paths and the fastest on early ones, "
                      "which is what sign-off times. Each corner and setting was a timing session of its own "
                      "(``scripts/input_windows.tcl``). The edges, 20 to 80% times read back from the reports, are:")
    text += edges + [""]
    text += paragraph("The two slack columns are the sign-off slacks behind the constraints columns. All figures are in ns.")
    header = ["port", "clock"] + [f"{name} {setting}" for name in ("setup", "hold") for setting in SETTINGS] + ["setup slack", "hold slack"]
    body = []
    for row in receivers:
        line = [row["port"], row["clock"]]
        line += [f"{row['inputs'][('slow', setting)]['requirement']:+.3f}" for setting in SETTINGS]
        line += [f"{row['inputs'][('fast', setting)]['requirement']:+.3f}" for setting in SETTINGS]
        line += [f"{row['inputs'][('slow', 'constraints')]['slack']:+.3f}", f"{row['inputs'][('fast', 'constraints')]['slack']:+.3f}"]
        body.append(line)
    text += rst_table(header, body) + [""]

    # Whole links
    header = ["clock", "edges", "setup", "hold", "stable for"]
    body = []
    for clock in clocks:
        ports = [row for row in receivers if row["clock"] == clock]
        for setting in SETTINGS:
            setup = max(row["inputs"][("slow", setting)]["requirement"] for row in ports)
            hold = max(row["inputs"][("fast", setting)]["requirement"] for row in ports)
            body.append([clock, setting, f"{setup:+.3f}", f"{hold:+.3f}", f"{setup + hold:.3f}"])
    text += paragraph("Over each link, the worst pin sets how long the data must be stable around the clock's edge:")
    return text + rst_table(header, body) + [""]


def point(value):
    return f"({value[0]:.2f}, {value[1]:.2f})"


def main():
    parser = argparse.ArgumentParser(description="Pinout with each pad's I/O timing; every port of the interface notes has one pad on its edge.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the pads' and bond pads' LEFs")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--timing", nargs="*", default=[], help="reports of scripts/port_clocks.tcl; none for a layout without a clock tree")
    parser.add_argument("--windows", nargs="*", default=[],
                        help="reports of scripts/output_windows.tcl, one for each corner and load; needed with --timing")
    parser.add_argument("--inputs", nargs="*", default=[],
                        help="reports of scripts/input_windows.tcl, one for each corner and edge setting; needed with --timing")
    parser.add_argument("--rst", help="pinout document to write")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--command", default="make pinout", help="the command named in the document")
    arguments = parser.parse_args()

    faults = []
    try:
        for path in [arguments.layout, arguments.interface] + arguments.lef:
            if not os.path.isfile(path):
                raise Unreadable(f"{path} is missing")
        interface = read_interface(arguments.interface)
        sizes = read_sizes(arguments.lef)
        design = read_def(arguments.layout)
        # Before the clock tree every register's clock arrives at once, and no slack means anything.
        reports = [report for report in map(read_report, arguments.timing) if int(report["tree_buffers"]) > 0]
        units = design["units"]
        die = [value / units for value in design["die"]]
        components = design["components"]
        bonds = {name for name, component in components.items() if component["master"].startswith("bondpad")}
        pads = {name: component for name, component in components.items() if component["master"].startswith("sg13g2_IOPad")}
        for name in list(pads) + list(bonds):
            if components[name]["at"] is None:
                raise Unreadable(f"pad {name} is not placed")
            if components[name]["master"] not in sizes:
                raise Unreadable(f"no LEF gives the size of {components[name]['master']}")
        if not pads:
            raise Unreadable(f"{arguments.layout} has no pads")
        windows = [report for report in map(read_windows, arguments.windows) if int(report["tree_buffers"]) > 0]
        if reports and not windows:
            raise Unreadable("no report of the output windows")
        inputs = [report for report in map(read_inputs, arguments.inputs) if int(report["tree_buffers"]) > 0]
        if reports and not inputs:
            raise Unreadable("no report of the input requirements")
        timed = {(mode_of(report), report["corner"]): report for report in reports}
        periods = {(mode_of(report), clock): period for report in reports for clock, period in report["clocks"].items()}
    except (Unreadable, OSError, ValueError) as error:
        print(f"ERROR pinout: {error}")
        print("PINOUT ERROR")
        return 2

    def bond_of(pad, net_terminals):
        """The bond pad on the pad's net that lies nearest to it."""
        here = centre(components[pad], sizes, units)
        near = [(abs(here[0] - centre(components[bond], sizes, units)[0]) + abs(here[1] - centre(components[bond], sizes, units)[1]), bond)
                for bond, _ in net_terminals if bond in bonds]
        near = [entry for entry in near if entry[0] <= BOND_REACH]
        if not near:
            faults.append(f"pad {pad} has no bond pad on its net within {BOND_REACH:g} um")
            return None
        return centre(components[min(near)[1]], sizes, units)

    # SIGNAL PADS
    rows = []
    served = set()
    for entry in interface:
        port = entry["port"]
        pin = design["pins"].get(port)
        if pin is None:
            faults.append(f"port {port} is not in the layout")
            continue
        # A routed layout may carry the pad nets as special nets.
        terminals = design["nets"].get(pin["net"], []) + design["special"].get(pin["net"], [])
        on_net = [component for component, _ in terminals if component in pads]
        served.update(on_net)
        if len(on_net) != 1:
            faults.append(f"port {port} has {len(on_net)} pads: {', '.join(on_net) or 'none'}")
            continue
        pad = on_net[0]
        master = components[pad]["master"]
        here = centre(components[pad], sizes, units)
        edge = nearest_edge(here, die)
        if edge != entry["edge"]:
            faults.append(f"pad {pad} of {port} stands on the {edge} edge, not the {entry['edge']}")
        if entry["direction"] == "in" and master != "sg13g2_IOPadIn":
            faults.append(f"input {port} has the pad {master}")
        if entry["direction"] == "out" and not re.match(r"sg13g2_IOPad(Tri)?Out", master):
            faults.append(f"output {port} has the pad {master}")
        if pin["at"] and nearest_edge((pin["at"][0] / units, pin["at"][1] / units), die) != entry["edge"]:
            faults.append(f"the pin of {port} stands on the {nearest_edge((pin['at'][0] / units, pin['at'][1] / units), die)} edge")
        bond = bond_of(pad, terminals)
        row = {"pad": pad, "port": port, "direction": entry["direction"], "edge": edge, "cell": master, "x": here[0], "y": here[1],
               "bond_x": bond[0] if bond else "", "bond_y": bond[1] if bond else "", "clock": entry["clock"],
               "window": window(entry, periods)}
        mode = "shift" if "shift" in entry["clock"] else "func"
        for corner in ("slow", "fast"):
            report = timed.get((mode, corner))
            if not reports:
                values = {"setup": "not timed yet", "hold": "not timed yet"}
            elif report is None:
                faults.append(f"no {mode} report at the {corner} corner for {port}")
                values = {"setup": "", "hold": ""}
            else:
                try:
                    values = slacks(report, port)
                except Unreadable as error:
                    print(f"ERROR pinout: {error}")
                    print("PINOUT ERROR")
                    return 2
                if entry["clock"] in ("(clock)", "static"):
                    values = {name: "clock" if entry["clock"] == "(clock)" else "static" for name in values}
                elif entry["clock"] == "async":
                    values = {"setup": "untimed" if values["setup"] is None else f"{values['setup']:+.3f} max delay",
                              "hold": "async"}
                else:
                    values = {name: "untimed" if value is None else f"{value:+.3f}" for name, value in values.items()}
            row[f"setup_{corner}"] = values["setup"]
            row[f"hold_{corner}"] = values["hold"]
        rows.append(row)

    # EVERY PAD A PORT OR A SUPPLY
    supplies = []
    for pad, component in sorted(pads.items()):
        if pad in served:
            continue
        net = SUPPLIES.get(component["master"])
        if net is None:
            faults.append(f"pad {pad} ({component['master']}) serves no port of the interface notes")
            continue
        terminals = design["special"].get(net, [])
        if not terminals:
            faults.append(f"supply pad {pad} has no net {net} in the layout")
            continue
        here = centre(component, sizes, units)
        bond = bond_of(pad, terminals)
        supplies.append({"pad": pad, "net": net, "edge": nearest_edge(here, die), "cell": component["master"], "x": here[0], "y": here[1],
                         "bond_x": bond[0] if bond else "", "bond_y": bond[1] if bond else ""})

    # OUTPUT WINDOWS
    # A window that can't be given stops the pinout before it writes anything.
    links = [row for row in rows if row["clock"] in FORWARDED]
    loads = sorted({tuple(sorted(report["loads"].items())) for report in windows}, key=lambda load: sum(value for _, value in load))
    try:
        for load in loads:
            for corner in ("fast", "slow"):
                found = [report for report in windows if (report["corner"], tuple(sorted(report["loads"].items()))) == (corner, load)]
                if len(found) != 1:
                    raise Unreadable(f"{len(found)} output window reports at the {corner} corner into {dict(load)} pF")
                for row in links:
                    record = found[0]["ports"].get(row["port"])
                    if record is None:
                        raise Unreadable(f"{found[0]['path']}: port {row['port']} was not timed")
                    if record["sections"][1]["clock"][0] != row["clock"]:
                        raise Unreadable(f"{found[0]['path']}: {row['port']} is timed against {record['sections'][1]['clock'][0]}")
                    row.setdefault("windows", {})[(corner, load)] = record
    except Unreadable as error:
        print(f"ERROR pinout: {error}")
        print("PINOUT ERROR")
        return 2

    # INPUT REQUIREMENTS
    receivers = [row for row in rows if row["direction"] == "in" and row["clock"] in RECEIVED]
    try:
        if inputs:
            input_requirements(inputs, receivers, timed)
    except Unreadable as error:
        print(f"ERROR pinout: {error}")
        print("PINOUT ERROR")
        return 2

    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows.sort(key=lambda row: (order[row["edge"]], along(row["edge"], (row["x"], row["y"]))))
    supplies.sort(key=lambda row: (order[row["edge"]], along(row["edge"], (row["x"], row["y"]))))

    # CSV
    os.makedirs(os.path.dirname(os.path.abspath(arguments.csv)), exist_ok=True)
    with open(arguments.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["pad", "port_or_net", "direction", "edge", "cell", "pad_x_um", "pad_y_um", "bond_x_um", "bond_y_um",
                         "clock", "window", "setup_slow_ns", "hold_slow_ns", "setup_fast_ns", "hold_fast_ns"])
        for row in rows:
            writer.writerow([row["pad"], row["port"], row["direction"], row["edge"], row["cell"], f"{row['x']:.3f}", f"{row['y']:.3f}",
                             f"{row['bond_x']:.3f}" if row["bond_x"] != "" else "", f"{row['bond_y']:.3f}" if row["bond_y"] != "" else "",
                             row["clock"], row["window"], row["setup_slow"], row["hold_slow"], row["setup_fast"], row["hold_fast"]])
        for row in supplies:
            writer.writerow([row["pad"], row["net"], "supply", row["edge"], row["cell"], f"{row['x']:.3f}", f"{row['y']:.3f}",
                             f"{row['bond_x']:.3f}" if row["bond_x"] != "" else "", f"{row['bond_y']:.3f}" if row["bond_y"] != "" else "",
                             "", "", "", "", "", ""])

    # DOCUMENT
    if arguments.rst:
        write_rst(arguments, rows, supplies, reports, die, windows and (links, loads), inputs and (receivers, inputs))

    for fault in faults:
        print(f"PINOUT fault: {fault}")
    if faults:
        print(f"PINOUT FAIL {len(faults)} faults among {len(pads)} pads")
        return 1
    print(f"PINOUT PASS {len(rows)} signal pads, one for each port on its edge, and {len(supplies)} supply pads")
    return 0


def write_rst(arguments, rows, supplies, reports, die, windows, inputs):
    def paragraph(words):
        return textwrap.wrap(words, 100, break_long_words=False, break_on_hyphens=False) + [""]

    text = ["Furth-VP pinout", "===============", ""]
    text += paragraph(f"Generated by ``{arguments.command}`` (``scripts/pinout.py``) from ``{arguments.layout}``; "
                      "do not edit it by hand. ``build/signoff_scripts/pinout.csv`` holds the same rows.")
    text += paragraph(f"The die is {die[2] - die[0]:g} x {die[3] - die[1]:g} um with its origin at the lower left corner, "
                      "and centres are in um on the die. Pads run from south to north on the west and east edges and "
                      "from west to east on the south and north edges.")
    if reports:
        sources = sorted({f"{report['corner']}: {report['parasitics']}" for report in reports})
        text += paragraph("Windows are the interface notes' delays at the pin, counted from the rising edge of the clock "
                          "named. Slacks are the worst of all paths through the pad, setup and hold, in the functional "
                          "mode or, for the scan pins, in scan shift, with the derates and uncertainties of the "
                          "constraints; a negative slack misses the window. ``clock`` marks a clock pin, ``static`` "
                          "a pin held by case analysis, ``async`` a pin bounded by a maximum delay alone, and "
                          "``untimed`` a pin that the mode holds constant. Parasitics: " + "; ".join(sources) + ".")
    else:
        text += paragraph("Windows are the interface notes' delays at the pin, counted from the rising edge of the clock "
                          "named. The layout has no clock tree yet, so no pad is timed.")
    text += ["Signal pads", "-----------", ""]
    header = ["pad", "port", "dir", "edge", "cell", "pad centre", "bond pad centre", "clock", "window at the pin",
              "setup slow", "hold slow", "setup fast", "hold fast"]
    body = [[row["pad"], row["port"], row["direction"], row["edge"], row["cell"], point((row["x"], row["y"])),
             point((row["bond_x"], row["bond_y"])) if row["bond_x"] != "" else "none", row["clock"], row["window"],
             row["setup_slow"], row["hold_slow"], row["setup_fast"], row["hold_fast"]] for row in rows]
    text += rst_table(header, body) + [""]
    if windows:
        links, loads = windows
        text += output_windows(links, loads, paragraph)
    if inputs:
        text += input_section(*inputs, paragraph)
    text += ["Supply pads", "-----------", ""]
    header = ["pad", "net", "edge", "cell", "pad centre", "bond pad centre"]
    body = [[row["pad"], row["net"], row["edge"], row["cell"], point((row["x"], row["y"])),
             point((row["bond_x"], row["bond_y"])) if row["bond_x"] != "" else "none"] for row in supplies]
    text += rst_table(header, body) + [""]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.rst)), exist_ok=True)
    with open(arguments.rst, "w") as stream:
        stream.write("\n".join(text))


if __name__ == "__main__":
    sys.exit(main())
