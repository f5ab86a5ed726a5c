#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
try:
    from ssn import CORNERS, control, header
except Exception as error:
    print(f"PAD-DELAY ERROR scripts/ssn.py does not import: {type(error).__name__}: {error}")
    sys.exit(2)

CELL = "sg13g2_IOPadIn"
EDGES = (0.12, 0.6, 1.2, 2.4, 3.5, 4.0, 4.6, 5.0)  # 10-90 % of the I/O supply, ns
LOADS = (0.06, 0.09)  # p2c, pF
DIRECTIONS = ("rise", "fall")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
START = 1.0  # ns before the input edge begins
SETTLE = 4.0  # ns after the input edge ends
BAD_SCALE = 0.8

# Some decks stall their time step after the pad has settled (the slow corner's rising ramps up to 4 ns). Each
# stalled deck is run again at the next gmin. Going from 1e-6 to 4e-6 moved the slow corner's 3.5 ns delays by 0.01 ns.
GMIN = (1e-6, 4e-6, 1e-5)

# With --storage-free (a cross-check) the decks take copies of the pad whose antenna diodes have no transit time
# (scripts/ssn_receivers.py), and --gmin sets the first gmin; both are None by default.
SETTINGS = {"copies": None, "gmin": None}


class CheckError(Exception):
    pass


# LIBERTY

def groups(text, kind, argument=None):
    """Argument and body of every group KIND (...) { ... } in TEXT, at any depth."""
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{{", text):
        if argument is not None and match.group(1) != argument:
            continue
        depth = 1
        index = match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        if depth:
            raise CheckError(f"group {kind} ({match.group(1)}) is not closed")
        found.append((match.group(1), text[match.end():index - 1]))
    return found


def attribute(text, name, path):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^;\"]+)\"?\s*;", text, re.MULTILINE)
    if not match:
        raise CheckError(f"{path}: no {name}")
    return match.group(1).strip()


def numbers(text, path, what):
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise CheckError(f"{path}: {what} '{text.strip()}' is not a list of numbers")


def liberty_name(name, corner):
    def volts(value):
        text = f"{value:g}"
        return (text if "." in text else text + ".0").replace(".", "p")

    temperature = f"{corner['temperature']:g}".replace("-", "m")
    return f"sg13g2_io_{name}_{volts(corner['core'])}V_{volts(corner['io'])}V_{temperature}C.lib"


def read_liberty(path, corner):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    text = open(path).read().replace("\\\n", " ")

    # Corner and thresholds
    maps = dict(re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([-\d.eE+]+)\s*\)", text))
    found = {"core": maps.get("vdd"), "io": maps.get("iovdd"), "temperature": attribute(text, "nom_temperature", path)}
    for key, value in found.items():
        if value is None or abs(float(value) - corner[key]) > 1e-6:
            raise CheckError(f"{path}: {key} is {value}, the SPICE corner has {corner[key]:g}")
    for name, value in (("input_threshold_pct", 50), ("output_threshold_pct", 50), ("slew_lower_threshold_pct", 10),
                        ("slew_upper_threshold_pct", 90)):
        for direction in DIRECTIONS:
            if float(attribute(text, f"{name}_{direction}", path)) != value:
                raise CheckError(f"{path}: {name}_{direction} is not {value}")
    if float(attribute(text, "slew_derate_from_library", path)) != 1:
        raise CheckError(f"{path}: slew_derate_from_library is not 1")
    templates = {name: body for name, body in groups(text, "lu_table_template")}

    # Arc pad to p2c
    cells = groups(text, "cell", CELL)
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells {CELL}")
    pads = groups(cells[0][1], "pin", "pad")
    outputs = groups(cells[0][1], "pin", "p2c")
    if len(pads) != 1 or len(outputs) != 1:
        raise CheckError(f"{path}: {CELL} has no single pad and p2c pin")
    limit = float(attribute(pads[0][1], "max_transition", path))
    arcs = [body for _, body in groups(outputs[0][1], "timing") if attribute(body, "related_pin", path) == "pad"]
    if len(arcs) != 1:
        raise CheckError(f"{path}: {len(arcs)} timing arcs from pad to p2c")
    if attribute(arcs[0], "timing_sense", path) != "positive_unate":
        raise CheckError(f"{path}: the arc from pad to p2c is not positive_unate")

    tables = {}
    for kind in TABLES:
        found = groups(arcs[0], kind)
        if len(found) != 1:
            raise CheckError(f"{path}: {len(found)} {kind} tables from pad to p2c")
        template, body = found[0]
        if template not in templates:
            raise CheckError(f"{path}: {kind} uses the unknown template {template}")
        if (attribute(templates[template], "variable_1", path) != "input_net_transition"
                or attribute(templates[template], "variable_2", path) != "total_output_net_capacitance"):
            raise CheckError(f"{path}: template {template} is not indexed by input transition and load")
        values = {}
        for name in ("index_1", "index_2", "values"):
            pattern = rf"\b{name}\s*\(((?:\s*\"[^\"]*\"\s*,?)+)\)\s*;"
            match = re.search(pattern, body) or (re.search(pattern, templates[template]) if name != "values" else None)
            if not match:
                raise CheckError(f"{path}: {kind} has no {name}")
            values[name] = [numbers(row, path, f"{kind} {name}") for row in re.findall(r"\"([^\"]*)\"", match.group(1))]
        slews, loads = values["index_1"][0], values["index_2"][0]
        rows = values["values"]
        if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows) or len(slews) < 2 or len(loads) < 2:
            raise CheckError(f"{path}: {kind} is not {len(slews)} by {len(loads)}")
        tables[kind] = {"slews": slews, "loads": loads, "values": rows}
    return tables, limit


def segment(axis, value):
    """Lower index and fraction along the axis, clamped to the first or last pair so that values outside extrapolate."""
    index = 0
    while index < len(axis) - 2 and value >= axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, slew, load):
    i, x = segment(table["slews"], slew)
    j, y = segment(table["loads"], load)
    values = table["values"]
    return ((1 - x) * (1 - y) * values[i][j] + x * (1 - y) * values[i + 1][j]
            + (1 - x) * y * values[i][j + 1] + x * y * values[i + 1][j + 1])


# INPUT EDGES

def read_waveform(path):
    if not os.path.isfile(path):
        raise CheckError(f"waveform {path} is missing")
    points = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or line.lstrip().startswith(("#", "*")):
            continue
        try:
            values = [float(word) for word in words]
        except ValueError:
            if not points and number == 1:
                continue
            raise CheckError(f"{path}:{number}: unread line")
        if len(values) != 2:
            raise CheckError(f"{path}:{number}: {len(values)} values, not time and voltage")
        if points and values[0] <= points[-1][0]:
            raise CheckError(f"{path}:{number}: time does not increase")
        points.append(tuple(values))
    if len(points) < 3 or points[0][0] < 0:
        raise CheckError(f"{path}: no waveform from time 0 on")
    return points


def crossings(times, values, level):
    found = []
    for index in range(1, len(values)):
        before, after = values[index - 1] - level, values[index] - level
        if (before < 0) != (after < 0):
            fraction = before / (before - after)
            found.append((times[index - 1] + fraction * (times[index] - times[index - 1]), "rise" if before < 0 else "fall"))
    return found


def input_edge(times, values, io):
    """Direction and 10-90 % time of the edge in a waveform, from the last crossing of the start level before the
    first crossing of the end level."""
    direction = "rise" if values[-1] > values[0] else "fall"
    low, high = 0.1 * io, 0.9 * io
    start, end = (low, high) if direction == "rise" else (high, low)
    finish = [moment for moment, way in crossings(times, values, end) if way == direction]
    if not finish:
        raise CheckError(f"the waveform never crosses {end:.2f} V {direction}")
    begin = [moment for moment, way in crossings(times, values, start) if way == direction and moment < finish[0]]
    if not begin:
        raise CheckError(f"the waveform does not cross {start:.2f} V {direction} before {end:.2f} V")
    return direction, (finish[0] - begin[-1]) * 1e9


# DECKS

def deck(point, pdk, gmin):
    corner = CORNERS[point["corner"]]
    io, core = corner["io"], corner["core"]
    lines = [f"Furth-VP input pad delay, {point['label']}"]
    lines += [line for line in header(corner, pdk) if not line.startswith(".option")]
    cell = CELL
    if SETTINGS["copies"]:
        lines += SETTINGS["copies"]
        cell = f"rx_{CELL}"
    lines += [
        f".option gmin={gmin:g} rshunt=1e9 klu method=gear",
        f"vdd vdd 0 {core}",
        f"viovdd iovdd 0 {io}",
        f"xpad 0 vdd 0 iovdd p2c pad {cell}",
        f"cload p2c 0 {point['load']:g}p",
    ]
    if point["waveform"]:
        points = point["waveform"]
        if points[0][0] > 0:
            points = [(0.0, points[0][1])] + points
        lines.append("vpad pad 0 pwl(")
        lines += [f"+ {moment:.6e} {value:.6g}" for moment, value in points]
        lines.append("+ )")
        stop = points[-1][0] * 1e9 + SETTLE
    else:
        ramp = point["edge"] / 0.8
        first, last = (0, io) if point["direction"] == "rise" else (io, 0)
        lines.append(f"vpad pad 0 pwl(0 {first} {START:g}n {first} {START + ramp:.6f}n {last})")
        stop = START + ramp + SETTLE
    lines += control(pdk, [
        f"tran 1p {stop:.4f}n 0 2p",
        "set wr_singlescale",
        "set wr_vecnames",
        f"wrdata {point['key']}.txt v(pad) v(p2c)",
        "echo pad-delay-complete",
    ])
    return "\n".join(lines) + "\n", stop


def run(ngspice, folder, point, pdk, timeout):
    deck_path = os.path.join(folder, f"{point['key']}.cir")
    log = os.path.join(folder, f"{point['key']}.log")
    environment = dict(os.environ, HOME=folder, OMP_NUM_THREADS="1")
    started = time.time()
    for gmin in ((SETTINGS["gmin"],) if SETTINGS["gmin"] else ()) + GMIN:
        text, stop = deck(point, pdk, gmin)
        with open(deck_path, "w") as handle:
            handle.write(text)
        try:
            with open(log, "w") as output:
                result = subprocess.run([ngspice, "-b", deck_path], cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                        env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{point['key']}: ngspice passed its time-out of {timeout:g} s (log {log})")
        text = open(log, errors="replace").read()
        if "Timestep too small" not in text:
            break
    for pattern in (r"Timestep too small", r"simulation\(s\) aborted", r"[Ee]rror on line", r"Could not find",
                    r"Unknown model type", r"Can't find", r"unknown subckt", r"too few nodes", r"couldn't be loaded"):
        found = re.search(pattern, text)
        if found:
            raise CheckError(f"{point['key']}: ngspice reported '{found.group(0)}' (log {log})")
    if result.returncode != 0 or "pad-delay-complete" not in text:
        raise CheckError(f"{point['key']}: ngspice ended with code {result.returncode} before the deck completed (log {log})")
    waves = read_waves(os.path.join(folder, f"{point['key']}.txt"), point["key"], stop)
    return waves, gmin, time.time() - started


def read_waves(path, key, stop):
    if not os.path.isfile(path):
        raise CheckError(f"{key}: waveform file {path} is missing")
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["time", "v(pad)", "v(p2c)"]:
        raise CheckError(f"{path}: columns are not time, v(pad), v(p2c)")
    columns = ([], [], [])
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        try:
            values = [float(word) for word in line.split()]
        except ValueError:
            raise CheckError(f"{path}:{number}: unread line")
        if len(values) != 3:
            raise CheckError(f"{path}:{number}: {len(values)} values for 3 columns")
        for column, value in zip(columns, values):
            column.append(value)
    if not columns[0] or columns[0][-1] < stop * 1e-9 * (1 - 1e-6):
        raise CheckError(f"{key}: waveforms end before {stop:.3f} ns")
    return columns


# MEASUREMENT

def measure(point, waves):
    corner = CORNERS[point["corner"]]
    io, core = corner["io"], corner["core"]
    times, pad, p2c = waves
    direction = point["direction"]

    # The delay starts at the input's first 50 % crossing in the direction of its edge.
    starts = [moment for moment, way in crossings(times, pad, io / 2) if way == direction]
    if not starts:
        raise CheckError(f"{point['key']}: the pad never crosses {io / 2:g} V {direction}")
    _, slew = input_edge(times, pad, io)
    found = {level: crossings(times, p2c, level * core) for level in (0.1, 0.5, 0.9)}
    if not all(found.values()):
        raise CheckError(f"{point['key']}: p2c does not cross 10, 50 and 90 % of {core:g} V")
    clean = all(len(items) == 1 and items[0][1] == direction for items in found.values())
    return {
        "slew": slew,
        "delay": (found[0.5][0][0] - starts[0]) * 1e9,
        "transition": abs(found[0.9][0][0] - found[0.1][0][0]) * 1e9,
        "crossings": "/".join(str(len(found[level])) for level in (0.1, 0.5, 0.9)),
        "clean": clean,
    }


def main():
    parser = argparse.ArgumentParser(
        description=f"Delay of the kit's {CELL} from pad to p2c in SPICE against its Liberty tables, with ramps to 5 ns.")
    parser.add_argument("--out", required=True, help="folder for decks, logs, waveforms and results.tsv")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--edges", default=",".join(f"{edge:g}" for edge in EDGES), help="10-90 %% ramps, ns")
    parser.add_argument("--loads", default=",".join(f"{load:g}" for load in LOADS), help="p2c loads, pF")
    parser.add_argument("--tolerance", type=float, default=0.05, help="delay above the Liberty that passes, ns")
    parser.add_argument("--tolerance-share", type=float, default=0.05,
                        help="the same as a share of the Liberty delay; the larger of the two applies")
    parser.add_argument("--waveform", action="append", default=[], metavar="CORNER:FILE",
                        help="a measured input edge, two columns of time (s) and voltage (V), run at CORNER "
                             "beside a ramp of its 10-90 %% time")
    parser.add_argument("--bad", action="store_true", help=f"compare against the Liberty delays scaled by {BAD_SCALE:g}")
    parser.add_argument("--storage-free", action="store_true",
                        help="cross-check: copies of the pad whose antenna diodes have no transit time")
    parser.add_argument("--gmin", type=float, help="cross-check: first gmin to try, before the usual ones")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=300.0, help="per deck, s")
    arguments = parser.parse_args()

    started = time.time()
    try:
        corners = [name for name in arguments.corners.split(",") if name]
        if not corners or any(name not in CORNERS for name in corners):
            raise CheckError(f"--corners {arguments.corners} is not a list of {', '.join(CORNERS)}")
        try:
            edges = [float(word) for word in arguments.edges.split(",") if word]
            loads = [float(word) for word in arguments.loads.split(",") if word]
        except ValueError:
            raise CheckError("--edges and --loads take lists of numbers")
        if not edges or not loads or min(edges + loads) <= 0:
            raise CheckError("--edges and --loads need positive values")
        if not 1 <= arguments.jobs <= 4:
            raise CheckError("--jobs must lie between 1 and 4")
        ngspice = shutil.which(arguments.ngspice)
        if not ngspice:
            raise CheckError(f"{arguments.ngspice} is not installed")
        pdk = os.path.join(arguments.pdk_root, "ihp-sg13g2")
        if not os.path.isfile(os.path.join(pdk, "libs.ref", "sg13g2_io", "spice", "sg13g2_io.spi")):
            raise CheckError(f"{pdk}: the I/O cells' SPICE netlist is missing")
        if arguments.gmin is not None and arguments.gmin <= 0:
            raise CheckError("--gmin must be positive")
        SETTINGS["gmin"] = arguments.gmin
        if arguments.storage_free:
            try:
                from ssn_receivers import storage_free_cells
                SETTINGS["copies"] = storage_free_cells(pdk)
            except Exception as error:
                raise CheckError(f"--storage-free: the pad's copies could not be made: {type(error).__name__}: {error}")
            print("cross-check: the pad's antenna diodes without transit time")
        if arguments.gmin:
            print(f"cross-check: gmin {arguments.gmin:g} first")
        folder = os.path.abspath(arguments.out)
        os.makedirs(folder, exist_ok=True)

        # LIBERTY TABLES
        liberty = {}
        for name in corners:
            path = os.path.join(pdk, "libs.ref", "sg13g2_io", "lib", liberty_name(name, CORNERS[name]))
            liberty[name] = read_liberty(path, CORNERS[name])
            print(f"{name}: {os.path.basename(path)}, input transition {liberty[name][0]['cell_fall']['slews'][0]:g} to "
                  f"{liberty[name][0]['cell_fall']['slews'][-1]:g} ns, max_transition {liberty[name][1]:g} ns")

        # POINTS
        points = []
        for name in corners:
            for direction in DIRECTIONS:
                for edge in edges:
                    for load in loads:
                        key = f"{name}_{direction}_{edge:g}ns_{load:g}pF".replace(".", "p")
                        points.append({"corner": name, "direction": direction, "edge": edge, "load": load, "key": key,
                                       "waveform": None, "source": "ramp",
                                       "label": f"{name} corner, {direction}, {edge:g} ns ramp, {load:g} pF"})
        for number, item in enumerate(arguments.waveform, 1):
            name, _, path = item.partition(":")
            if name not in corners or not path:
                raise CheckError(f"--waveform {item} is not CORNER:FILE with a corner of --corners")
            waveform = read_waveform(path)
            times = [moment for moment, _ in waveform]
            values = [value for _, value in waveform]
            try:
                direction, slew = input_edge(times, values, CORNERS[name]["io"])
            except CheckError as error:
                raise CheckError(f"{path}: {error}")
            for load in loads:
                base = {"corner": name, "direction": direction, "edge": round(slew, 3), "load": load}
                points.append(dict(base, key=f"wave{number}_{name}_{load:g}pF".replace(".", "p"), waveform=waveform,
                                   source=f"file {number}", label=f"{name} corner, {os.path.basename(path)}, {load:g} pF"))
                points.append(dict(base, key=f"wave{number}_ramp_{name}_{load:g}pF".replace(".", "p"), waveform=None,
                                   source=f"ramp {number}",
                                   label=f"{name} corner, {direction}, {slew:.3f} ns ramp, {load:g} pF"))
            print(f"waveform {number}: {path}, {name} corner, {direction}, 10-90 % in {slew:.3f} ns")
        print(f"{len(points)} decks on {arguments.jobs} jobs")
        sys.stdout.flush()

        # RUNS
        results = {}
        errors = []

        def simulate(point):
            waves, gmin, seconds = run(ngspice, folder, point, pdk, arguments.timeout)
            return dict(measure(point, waves), gmin=gmin, seconds=seconds)

        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {point["key"]: pool.submit(simulate, point) for point in points}
            for key, future in futures.items():
                try:
                    results[key] = future.result()
                except CheckError as error:
                    errors.append(str(error))
                except Exception as error:
                    errors.append(f"{key}: {type(error).__name__}: {error}")
    except CheckError as error:
        print(f"PAD-DELAY ERROR {error}")
        return 2

    # COMPARISON
    scale = BAD_SCALE if arguments.bad else 1.0
    columns = ["corner", "direction", "source", "edge_ns", "load_pF", "range", "spice_ns", "liberty_ns", "difference_ns",
               "allowed_ns", "p2c_transition_ns", "liberty_transition_ns", "crossings", "gmin", "verdict"]
    rows = []
    failures = []
    early = []
    for point in points:
        row = {column: "-" for column in columns}
        row.update(corner=point["corner"], direction=point["direction"], source=point["source"],
                   edge_ns=f"{point['edge']:g}", load_pF=f"{point['load']:g}")
        tables = liberty[point["corner"]][0]
        row["range"] = "inside" if point["edge"] <= tables[f"cell_{point['direction']}"]["slews"][-1] + 1e-9 else "beyond"
        result = results.get(point["key"])
        if result is None:
            row["verdict"] = "ERROR"
            rows.append(row)
            continue
        library = scale * lookup(tables[f"cell_{point['direction']}"], result["slew"], point["load"])
        allowed = max(arguments.tolerance, arguments.tolerance_share * abs(library))
        difference = result["delay"] - library
        problems = []
        if difference > allowed:
            problems.append(f"{difference:+.3f} ns over the Liberty")
        if not result["clean"]:
            problems.append(f"p2c crosses 10/50/90 % {result['crossings']} times")
        if difference < -allowed:
            # The timer would put this edge at p2c too late: a clock's capturing edge, or early data for hold.
            early.append((difference, point))
            problems.append(f"{-difference:.3f} ns under the Liberty")
        row.update(spice_ns=f"{result['delay']:.3f}", liberty_ns=f"{library:.3f}", difference_ns=f"{difference:+.3f}",
                   allowed_ns=f"{allowed:.3f}", p2c_transition_ns=f"{result['transition']:.3f}",
                   liberty_transition_ns=f"{lookup(tables[point['direction'] + '_transition'], result['slew'], point['load']):.3f}",
                   crossings=result["crossings"], gmin=f"{result['gmin']:g}",
                   verdict="pass" if not problems else "FAIL: " + ", ".join(problems))
        if point["source"] == "ramp" and abs(result["slew"] - point["edge"]) > 0.005:
            errors.append(f"{point['key']}: the ramp measures {result['slew']:.3f} ns, not {point['edge']:g} ns")
        failures += [f"{point['label']}: {problem}" for problem in problems]
        rows.append(row)

    widths = {column: max(len(column), *(len(row[column]) for row in rows)) for column in columns}
    print()
    print("  ".join(column.ljust(widths[column]) for column in columns).rstrip())
    for row in rows:
        print("  ".join(row[column].ljust(widths[column]) for column in columns).rstrip())
    table = os.path.join(folder, "results.tsv")
    with open(table, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in columns) + "\n")

    print()
    print("Delay from the pad's 50 % of the I/O supply to p2c's 50 % of the core supply; p2c transition 10-90 % of the "
          "core supply. The Liberty is interpolated bilinearly in input transition and load and extrapolated")
    print(f"  linearly from the last two index points beyond the table. A point fails when SPICE differs from the Liberty "
          f"by more than {arguments.tolerance:g} ns or {arguments.tolerance_share * 100:g} % of it, whichever is larger,")
    print("  either way, or when p2c crosses 10, 50 or 90 % of the core supply other than once in the input's direction.")
    if arguments.bad:
        print(f"  bad input: every Liberty delay is scaled by {BAD_SCALE:g}")
    if early:
        worst, point = min(early, key=lambda item: item[0])
        print(f"Faster than the Liberty by more than the tolerance: {len(early)} of {len(points)} points, at most "
              f"{-worst:.3f} ns ({point['label']}): the timer puts these edges at p2c too late.")
    print(f"{len(points)} decks in {time.time() - started:.0f} s on {arguments.jobs} jobs; table in {table}")

    for error in errors:
        print(f"error: {error}")
    if errors:
        print(f"PAD-DELAY ERROR {len(errors)} of {len(points)} decks: " + "; ".join(errors[:4])
              + ("; ..." if len(errors) > 4 else ""))
        return 2
    if failures:
        print(f"PAD-DELAY FAIL {len(failures)} of {len(points)} points: " + "; ".join(failures[:4])
              + ("; ..." if len(failures) > 4 else ""))
        return 1
    beyond = sum(1 for row in rows if row["range"] == "beyond")
    print(f"PAD-DELAY PASS {len(points)} points, {beyond} beyond the tables, each within the tolerance of the Liberty, "
          "p2c switching once in each")
    return 0


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:
        print(f"PAD-DELAY ERROR {type(error).__name__}: {error}")
        code = 2
    sys.exit(code)
