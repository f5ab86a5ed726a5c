#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20.0
TOLERANCE = 0.006
REACH = 5.0


class Unreadable(Exception):
    pass


def statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_tech(path):
    layers = {}
    order = []
    limits = {}
    vias = {}
    layer = None
    via = None
    current = None
    for number, line in enumerate(open(path, errors="replace"), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
        elif layer and words[0] == "TYPE":
            layers[layer] = words[1].rstrip(";")
            if layers[layer] in ("ROUTING", "CUT"):
                order.append(layer)
        elif layer and words[0] == "DCCURRENTDENSITY":
            # Only the single average figure is known here; a table by width or temperature is not.
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise Unreadable(f"{path}:{number}: DCCURRENTDENSITY of {layer} is not one average figure: {line.strip()}")
            limits[layer] = float(words[2])
        elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = {"cuts": 0, "cut": None, "boxes": []}
            current = None
        elif via and words[0] == "LAYER":
            current = words[1].rstrip(";")
        elif via and words[0] == "RECT" and current:
            box = [float(value) for value in words[1:5]]
            if layers.get(current) == "CUT":
                vias[via]["cuts"] += 1
                vias[via]["cut"] = current
            vias[via]["boxes"].append((current, box))
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
    return layers, order, limits, vias


def read_macros(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in open(path, errors="replace"):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and pin is None and words[0] == "CLASS":
                masters[name]["class"] = words[1].rstrip(";")
            elif name and pin is None and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = []
            elif pin and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif pin and words[0] == "RECT":
                values = [float(value) for value in words[1:5] if value != "MASK"]
                masters[name]["pins"][pin].append((layer, values))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def transform(box, size, orient, origin):
    width, height = size
    corners = [(box[0], box[1]), (box[2], box[3])]
    moved = []
    for x, y in corners:
        x, y = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]
        moved.append((x + origin[0], y + origin[1]))
    (x0, y0), (x1, y1) = moved
    return [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]


def read_def(path, tech_vias, layers):
    units = None
    vias = dict(tech_vias)
    components = {}
    nets = {}
    section = None
    text = open(path)
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and section is None:
            section = words[0]
            body = []
        elif section and words[0] == "END" and len(words) > 1 and words[1] == section:
            for statement in statements(body):
                if section == "VIAS":
                    read_via(statement, vias, units, layers)
                elif section == "COMPONENTS":
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components[name] = (master, (int(x) / units, int(y) / units), orient)
                elif section == "SPECIALNETS":
                    read_special(statement, nets, vias, units)
            section = None
        elif section:
            body.append(line)
    if units is None:
        raise Unreadable(f"{path}: no UNITS")
    return components, nets, vias


def read_via(statement, vias, units, layers):
    name = statement.split()[1]
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*\+ LAYERS (\S+) (\S+) (\S+) .*\+ CUTSPACING (\d+) (\d+) "
                     r".*\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement)
    if rule:
        cut_x, cut_y, bottom, cut, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y = rule.groups()
        rows, columns = 1, 1
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
        if rowcol:
            rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
        width = (columns * int(cut_x) + (columns - 1) * int(space_x)) / units
        height = (rows * int(cut_y) + (rows - 1) * int(space_y)) / units
        boxes = [(cut, [-width / 2, -height / 2, width / 2, height / 2])]
        for layer, enclosure_x, enclosure_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y)):
            grow_x, grow_y = int(enclosure_x) / units, int(enclosure_y) / units
            boxes.append((layer, [-width / 2 - grow_x, -height / 2 - grow_y, width / 2 + grow_x, height / 2 + grow_y]))
        vias[name] = {"cuts": rows * columns, "cut": cut, "boxes": boxes}
        return
    boxes = []
    cuts = 0
    cut = None
    for layer, *values in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
        box = [int(value) / units for value in values]
        boxes.append((layer, [min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])]))
        if layers.get(layer) == "CUT":
            cuts += 1
            cut = layer
    if not boxes:
        raise Unreadable(f"via {name} has neither a rule nor rectangles")
    vias[name] = {"cuts": cuts, "cut": cut, "boxes": boxes}


def read_special(statement, nets, vias, units):
    words = statement.split()
    net = words[1]
    record = nets.setdefault(net, {"wires": [], "vias": [], "pins": [], "terminals": []})
    head = statement.split(" + ")[0]
    record["pins"] += re.findall(r"\( \* (\S+) \)", head)
    record["terminals"] += [(component, pin) for component, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                            if component not in ("*", "PIN")]
    for part in re.split(r"\+ ROUTED | NEW ", statement)[1:]:
        tokens = part.split()
        layer = tokens[0]
        width = int(tokens[1]) / units if re.fullmatch(r"\d+", tokens[1]) else 0.0
        points = []
        last = None
        index = 0
        while index < len(tokens):
            if tokens[index] == "(":
                x = tokens[index + 1]
                y = tokens[index + 2]
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                last = (x, y)
                points.append(last)
                index += 4
                continue
            if tokens[index] in vias and last:
                record["vias"].append((tokens[index], last))
            index += 1
        half = width / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            record["wires"].append((layer, [min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half]))
        if len(points) == 1 and width and not any(token in vias for token in tokens):
            x, y = points[0]
            record["wires"].append((layer, [x - half, y - half, x + half, y + half]))


class Shapes:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box, item):
        for column in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for row in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.bins[(layer, column, row)].append((box, item))

    def at(self, layer, x, y):
        for box, item in self.bins.get((layer, int(x // BIN), int(y // BIN)), []):
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                yield box, item


def net_shapes(net, record, components, masters, vias):
    metals = Shapes()
    arrays = Shapes()
    for layer, box in record["wires"]:
        metals.add(layer, box, None)
    for name, (x, y) in record["vias"]:
        via = vias[name]
        for layer, box in via["boxes"]:
            moved = [box[0] + x, box[1] + y, box[2] + x, box[3] + y]
            metals.add(layer, moved, None)
        array = {"name": name, "at": (x, y), "cuts": via["cuts"], "segments": []}
        for layer, box in via["boxes"]:
            if via["cuts"] and layer == via["cut"]:
                arrays.add(layer, [box[0] + x, box[1] + y, box[2] + x, box[3] + y], array)
    terminals = [(component, pin) for component in components for pin in record["pins"]] + record["terminals"]
    for component, pin in terminals:
        if component not in components:
            raise Unreadable(f"{net} joins {component}, which is no component")
        master, origin, orient = components[component]
        view = masters.get(master)
        if not view:
            continue
        for layer, box in view["pins"].get(pin, []):
            metals.add(layer, transform(box, view["size"], orient, origin), None)
    return metals, arrays


def nearest_array(arrays, cut, start, end):
    """The solver puts a via's nodes on the nearest nodes of its two layers, often outside the cuts."""
    best = None
    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
    reach = int(REACH // BIN) + 1
    seen = set()
    for column in range(int(middle[0] // BIN) - reach, int(middle[0] // BIN) + reach + 1):
        for row in range(int(middle[1] // BIN) - reach, int(middle[1] // BIN) + reach + 1):
            for box, array in arrays.bins.get((cut, column, row), []):
                if id(array) in seen:
                    continue
                seen.add(id(array))
                distance = sum(math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3])) for x, y in (start, end))
                if distance <= 2 * REACH and (best is None or distance < best[0]):
                    best = (distance, array)
    return best[1] if best else None


def cut_between(bottom, top, order, layers):
    if bottom not in order or top not in order:
        return None
    low, high = sorted((order.index(bottom), order.index(top)))
    between = [layer for layer in order[low + 1:high] if layers[layer] == "CUT"]
    return between[0] if len(between) == 1 and high - low == 2 else None


def width_along(metals, layer, start, end, horizontal):
    """The widest shape across the current's main direction that holds both ends, or else the narrower end's."""
    def across(box):
        return box[3] - box[1] if horizontal else box[2] - box[0]

    def holds(box, point):
        return box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE

    at_start = [box for box, _ in metals.at(layer, *start)]
    both = [across(box) for box in at_start if holds(box, end)]
    if both:
        return max(both)
    at_end = [box for box, _ in metals.at(layer, *end)]
    if not at_start or not at_end:
        return 0.0
    return min(max(across(box) for box in at_start), max(across(box) for box in at_end))


def read_currents(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise Unreadable(f"{path}: header {header} is not {HEADER}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != 7:
                    raise ValueError(f"{len(row)} fields")
                values = [float(row[index]) for index in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError("a value that is not finite")
            except ValueError as error:
                raise Unreadable(f"{path}:{number}: {error}: {','.join(row)}")
            rows.append((number, row[0], values[0], values[1], row[3], values[2], values[3], abs(values[4])))
    if not rows:
        raise Unreadable(f"{path}: no segments")
    return rows


def judge(path, net, record, components, masters, vias, layers, order, limits):
    metals, arrays = net_shapes(net, record, components, masters, vias)
    rows = read_currents(path)
    results = []
    unmatched = []
    for number, layer0, x0, y0, layer1, x1, y1, amperes in rows:
        for layer in (layer0, layer1):
            if layer not in layers:
                raise Unreadable(f"{path}:{number}: layer {layer} is not in the technology LEF")
        if layer0 == layer1:
            horizontal = abs(x1 - x0) >= abs(y1 - y0)
            width = width_along(metals, layer0, (x0, y0), (x1, y1), horizontal)
            if width <= 0:
                unmatched.append(f"{path}:{number}: no {layer0} shape of {net} holds ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                continue
            results.append({"layer": layer0, "line": number, "at": ((x0 + x1) / 2, (y0 + y1) / 2),
                            "amperes": amperes, "measure": width, "density": amperes * 1e3 / width})
        else:
            cut = cut_between(layer0, layer1, order, layers)
            if cut is None:
                unmatched.append(f"{path}:{number}: {layer0} and {layer1} are not joined by one cut layer")
                continue
            found = nearest_array(arrays, cut, (x0, y0), (x1, y1))
            if found is None:
                unmatched.append(f"{path}:{number}: no {cut} array of {net} within {REACH:g} um of ({x0:g}, {y0:g})")
                continue
            entry = {"layer": cut, "line": number, "at": found["at"], "amperes": amperes, "array": found}
            found["segments"].append(entry)
            results.append(entry)
    # The solver splits an array of cuts into several resistors; each stands for an equal share of the cuts.
    for entry in results:
        if "array" in entry:
            array = entry["array"]
            if array["cuts"] < 1:
                unmatched.append(f"{path}:{entry['line']}: via {array['name']} has no cuts")
                continue
            share = array["cuts"] / len(array["segments"])
            entry["measure"] = share
            entry["density"] = entry["amperes"] * 1e3 / share
    for entry in results:
        if "density" in entry:
            limit = limits.get(entry["layer"])
            entry["limit"] = limit
            entry["ratio"] = entry["density"] / limit if limit else None
    return results, unmatched


def main():
    parser = argparse.ArgumentParser(description="Holds each supply grid segment and via to the technology LEF's DC current limit.")
    parser.add_argument("--current", nargs="+", required=True, help="NET.current.csv files written by sign-off's ir check")
    parser.add_argument("--def", dest="layout", required=True, help="the DEF that the ir check read")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro and pad LEFs, for their supply pins")
    parser.add_argument("--report", required=True, help="TSV of the worst segment of each net and layer")
    parser.add_argument("--worst", type=int, default=10, help="segments listed from the top")
    arguments = parser.parse_args()

    try:
        for path in [arguments.layout, arguments.tech_lef] + arguments.lef + arguments.current:
            if not os.path.isfile(path):
                raise Unreadable(f"{path} is missing")
        layers, order, limits, tech_vias = read_tech(arguments.tech_lef)
        masters = read_macros(arguments.lef)
        components, nets, vias = read_def(arguments.layout, tech_vias, layers)
        rows = []
        faults = []
        for path in arguments.current:
            net = os.path.basename(path)[:-len(".current.csv")] if path.endswith(".current.csv") else None
            if net not in nets:
                raise Unreadable(f"{path}: {net} is no supply net of {arguments.layout}")
            results, unmatched = judge(path, net, nets[net], components, masters, vias, layers, order, limits)
            if unmatched:
                raise Unreadable(f"{len(unmatched)} segments cannot be judged; the first: {unmatched[0]}")
            unlimited = sorted({entry["layer"] for entry in results if entry["limit"] is None})
            if unlimited:
                raise Unreadable(f"{path}: the technology LEF gives no DCCURRENTDENSITY for {', '.join(unlimited)}")
            for entry in results:
                entry["net"] = net
            rows += results
            over = [entry for entry in results if entry["ratio"] > 1]
            for entry in sorted(over, key=lambda entry: -entry["ratio"])[:arguments.worst]:
                unit = "um" if layers[entry["layer"]] == "ROUTING" else "cuts"
                faults.append(f"{net} {entry['layer']} at ({entry['at'][0]:.3f}, {entry['at'][1]:.3f}), line {entry['line']}: "
                              f"{entry['amperes'] * 1e3:.4g} mA over {entry['measure']:.3g} {unit} is "
                              f"{entry['density']:.4g} against {entry['limit']:g}")
            if len(over) > arguments.worst:
                faults.append(f"{net}: {len(over) - arguments.worst} more segments over their limit")
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"ERROR grid_current: {error}")
        print("GRID-CURRENT ERROR")
        return 2

    # WORST BY LAYER
    worst = {}
    for entry in rows:
        key = (entry["net"], entry["layer"])
        if key not in worst or entry["ratio"] > worst[key]["ratio"]:
            worst[key] = entry
    counts = defaultdict(int)
    for entry in rows:
        counts[(entry["net"], entry["layer"])] += 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as stream:
        stream.write("net\tlayer\tsegments\tworst_mA\tmeasure\tunit\tdensity\tlimit\tratio\tx_um\ty_um\n")
        print(f"{'net':6} {'layer':10} {'segments':>9} {'worst mA':>10} {'width or cuts':>14} {'density':>9} {'limit':>6} {'ratio':>7}  at")
        for (net, layer), entry in sorted(worst.items(), key=lambda item: (item[0][0], order.index(item[0][1]))):
            unit = "um" if layers[layer] == "ROUTING" else "cuts"
            stream.write(f"{net}\t{layer}\t{counts[(net, layer)]}\t{entry['amperes'] * 1e3:.6g}\t{entry['measure']:.4g}\t{unit}\t"
                         f"{entry['density']:.6g}\t{entry['limit']:g}\t{entry['ratio']:.4f}\t{entry['at'][0]:.3f}\t{entry['at'][1]:.3f}\n")
            print(f"{net:6} {layer:10} {counts[(net, layer)]:9d} {entry['amperes'] * 1e3:10.4g} {entry['measure']:9.3g} {unit:4} "
                  f"{entry['density']:9.4g} {entry['limit']:6g} {entry['ratio']:7.3f}  ({entry['at'][0]:.1f}, {entry['at'][1]:.1f})")
    print("limits: DCCURRENTDENSITY AVERAGE of the technology LEF, mA per um of width or per cut, one figure for every temperature")
    for fault in faults:
        print(f"GRID-CURRENT over: {fault}")
    if faults:
        print(f"GRID-CURRENT FAIL {len(rows)} segments of {len(arguments.current)} nets, some over their limit")
        return 1
    print(f"GRID-CURRENT PASS {len(rows)} segments of {len(arguments.current)} nets, worst at "
          f"{max(entry['ratio'] for entry in rows):.3f} of its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
