#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

NUMBER = r"(-?\d+(?:\.\d+)?(?:e[-+]?\d+)?)"
CLOCK_EDGE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock (\S+) \((rise|fall) edge\)$")
NETWORK = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock network delay \((propagated|ideal)\)$")
SLACK = re.compile(rf"^\s*{NUMBER}\s+slack \((MET|VIOLATED)\)$")
ARRIVAL = re.compile(rf"^\s*{NUMBER}\s+data arrival time$")
MAX_DELAY = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+max_delay$")
FORWARDED = ("ring_out_clk", "sym_out_clk")


class Unreadable(Exception):
    pass


def read_paths(lines, where):
    paths = []
    path = None
    for line in lines:
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "clocks": [], "networks": [], "max_delay": False}
            paths.append(path)
        elif path is None:
            if line.strip() and line.strip() != "No paths found.":
                raise Unreadable(f"{where}: unread line outside a path: {line.strip()}")
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif match := CLOCK_EDGE.match(line):
            # A name ending in a quote is the clock inverted, for registers on its falling edge.
            name, edge = match.group(3), match.group(4)
            if name.endswith("'"):
                name, edge = name[:-1], {"rise": "fall", "fall": "rise"}[edge]
            path["clocks"].append((name, edge, float(match.group(2))))
        elif match := NETWORK.match(line):
            path["networks"].append((float(match.group(1)), match.group(3)))
        elif match := SLACK.match(line):
            path["slack"] = float(match.group(1))
        elif (match := ARRIVAL.match(line)) and "arrival" not in path:
            path["arrival"] = float(match.group(1))
        elif MAX_DELAY.match(line):
            path["max_delay"] = True
    for path in paths:
        missing = [key for key in ("end", "slack", "arrival") if key not in path]
        if missing:
            raise Unreadable(f"{where}: the path from {path['start']} lacks {', '.join(missing)}")
        if not path["max_delay"] and (len(path["clocks"]) != 2 or len(path["networks"]) != 2):
            raise Unreadable(f"{where}: the path from {path['start']} to {path['end']} has "
                             f"{len(path['clocks'])} clock edges and {len(path['networks'])} network delays")
    return paths


def read_report(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    report = {"path": path, "clocks": {}, "ports": {}}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "DONE":
        raise Unreadable(f"{path} is incomplete: the timing session did not finish")
    index = 0
    while index < len(lines) - 1:
        words = lines[index].split()
        if words and words[0] in ("LAYOUT", "CONSTRAINTS", "CORNER", "PARASITICS", "TREE_BUFFERS", "PATHS"):
            report[words[0].lower()] = " ".join(words[1:])
        elif words and words[0] == "CLOCK" and len(words) == 3:
            report["clocks"][words[1]] = float(words[2])
        elif words and words[0] == "PORT" and len(words) == 4:
            port, direction, delay = words[1:]
            end = lines.index("END PORT", index)
            record = report["ports"].setdefault(port, {"direction": direction})
            record[delay] = read_paths(lines[index + 1:end], f"{path}, port {port} {delay}")
            index = end
        else:
            raise Unreadable(f"{path}:{index + 1}: unread line: {lines[index]}")
        index += 1
    for key in ("layout", "constraints", "corner", "parasitics", "tree_buffers", "paths"):
        if key not in report:
            raise Unreadable(f"{path}: no {key.upper()} line")
    if not report["ports"]:
        raise Unreadable(f"{path}: no port was timed")
    return report


def mode_of(report):
    return os.path.splitext(os.path.basename(report["constraints"]))[0]


def port_registers(report):
    """Each register on a port's paths: the first after an input, the last before an output."""
    ports = report["ports"]
    rows = []
    for port, record in sorted(ports.items()):
        if record["direction"] not in ("input", "output"):
            continue
        paths = [path for path in record.get("max", []) if not path["max_delay"]]
        if len(record.get("max", [])) >= int(report["paths"]):
            raise Unreadable(f"{report['path']}: {port} reached the limit of {report['paths']} paths; raise PORT_PATHS")
        seen = set()
        for path in paths:
            if record["direction"] == "input":
                pin, (clock, edge, _), (insertion, kind) = path["end"], path["clocks"][1], path["networks"][1]
                budget = path["clocks"][0][0]
            else:
                pin, (clock, edge, _), (insertion, kind) = path["start"], path["clocks"][0], path["networks"][0]
                budget = path["clocks"][1][0]
            # The report names a register by its instance, a macro by its pin.
            if pin in ports:
                continue
            register = pin.rsplit("/", 1)[0]
            if (register, clock) in seen:
                continue
            seen.add((register, clock))
            rows.append({"port": port, "direction": record["direction"], "register": register, "clock": clock,
                         "edge": edge, "budget": budget, "insertion": insertion, "kind": kind})
    return rows


def judge(report, bar_share, bar_ns):
    rows = port_registers(report)
    groups = defaultdict(dict)
    for row in rows:
        groups[(row["direction"], row["budget"], row["clock"])].setdefault(row["register"], row)
    faults = []
    summary = []
    for (direction, budget, clock), registers in sorted(groups.items()):
        period = report["clocks"].get(clock)
        if not period:
            raise Unreadable(f"{report['path']}: clock {clock} has no period")
        mean = sum(row["insertion"] for row in registers.values()) / len(registers)
        bar = max(bar_share * period, bar_ns)
        worst = max(registers.values(), key=lambda row: abs(row["insertion"] - mean))
        for row in rows:
            if (row["direction"], row["budget"], row["clock"]) == (direction, budget, clock):
                row["mean"] = mean
                row["skew"] = row["insertion"] - mean
                row["bar"] = bar
        ports = sorted({row["port"] for row in rows if (row["direction"], row["budget"], row["clock"]) == (direction, budget, clock)})
        summary.append((direction, budget, clock, len(ports), len(registers), mean,
                        min(row["insertion"] for row in registers.values()),
                        max(row["insertion"] for row in registers.values()), worst, bar))
        for row in registers.values():
            if abs(row["insertion"] - mean) > bar:
                faults.append(f"{mode_of(report)} {report['corner']}: {row['register']} ({row['port']}, {clock}) "
                              f"arrives at {row['insertion']:.3f} ns, {row['insertion'] - mean:+.3f} from the mean "
                              f"{mean:.3f} of its group, beyond {bar:.3f}")
    return rows, summary, faults


def forwarded(report):
    lines = []
    for clock in FORWARDED:
        if clock not in report["ports"]:
            continue
        captures = []
        launches = []
        arrivals = []
        earliest = []
        for port, record in report["ports"].items():
            if record["direction"] != "output":
                continue
            for path in record.get("max", []):
                if not path["max_delay"] and path["clocks"][1][0] == clock:
                    captures.append(path["networks"][1][0])
                    launches.append(path["networks"][0][0])
                    arrivals.append(path["arrival"])
            for path in record.get("min", []):
                if not path["max_delay"] and path["clocks"][1][0] == clock:
                    earliest.append(path["arrival"])
        if not captures:
            lines.append(f"{clock}: no data port is timed against it")
            continue
        first = min(earliest or arrivals)
        lines.append(f"{clock} at its pin {max(captures):.3f} ns after clk, its data registers at {min(launches):.3f} to "
                     f"{max(launches):.3f} ns, their data at the pins {first:.3f} to {max(arrivals):.3f} ns: the data changes "
                     f"{first - max(captures):+.3f} to {max(arrivals) - min(captures):+.3f} ns after the forwarded edge "
                     f"of the same clk edge, and the next forwarded edge captures it")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at the port registers against the mean of each port group.")
    parser.add_argument("reports", nargs="+", help="reports of scripts/port_clocks.tcl, one for each mode and corner")
    parser.add_argument("--table", required=True, help="TSV of every port register")
    parser.add_argument("--share", type=float, default=0.03, help="bar as a share of the period")
    parser.add_argument("--ns", type=float, default=0.5, help="bar in ns; the wider of the two binds")
    arguments = parser.parse_args()

    everything = []
    faults = []
    try:
        reports = [read_report(path) for path in arguments.reports]
        for report in reports:
            if int(report["tree_buffers"]) == 0:
                raise Unreadable(f"{report['layout']} has no clock tree")
            rows, summary, found = judge(report, arguments.share, arguments.ns)
            if not rows:
                raise Unreadable(f"{report['path']}: no port register found")
            faults += found
            print(f"{mode_of(report)} at the {report['corner']} corner, parasitics {report['parasitics']}, {report['layout']}")
            print(f"  {'dir':6} {'port clock':13} {'reg clock':12} {'ports':>5} {'regs':>5} {'mean':>7} {'min':>7} {'max':>7} "
                  f"{'worst':>7} {'bar':>6}")
            for direction, budget, clock, ports, registers, mean, low, high, worst, bar in summary:
                print(f"  {direction:6} {budget:13} {clock:12} {ports:5d} {registers:5d} {mean:7.3f} {low:7.3f} {high:7.3f} "
                      f"{worst['insertion'] - mean:+7.3f} {bar:6.3f}")
            for line in forwarded(report):
                print(f"  forwarded {line}")
            for row in rows:
                everything.append((mode_of(report), report["corner"], row))
    except (Unreadable, OSError, ValueError) as error:
        print(f"ERROR port_clocks: {error}")
        print("PORT-CLOCKS ERROR")
        return 2

    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w") as stream:
        stream.write("mode\tcorner\tport\tdirection\tport_clock\tregister\tclock\tlatency\tinsertion_ns\tmean_ns\tskew_ns\tbar_ns\n")
        for mode, corner, row in everything:
            stream.write(f"{mode}\t{corner}\t{row['port']}\t{row['direction']}\t{row['budget']}\t{row['register']}\t{row['clock']}\t"
                         f"{row['kind']}\t{row['insertion']:.4f}\t{row['mean']:.4f}\t{row['skew']:+.4f}\t{row['bar']:.3f}\n")
    for fault in faults[:20]:
        print(f"PORT-CLOCKS over: {fault}")
    if faults:
        print(f"PORT-CLOCKS FAIL {len(faults)} port registers beyond the bar")
        return 1
    print(f"PORT-CLOCKS PASS {len(everything)} port registers in {len(arguments.reports)} reports, each within its bar")
    return 0


if __name__ == "__main__":
    sys.exit(main())
