#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import itertools
import math
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
try:
    import ssn
    from ssn import CheckError
except Exception as error:
    print(f"RECEIVERS ERROR scripts/ssn.py does not import: {type(error).__name__}: {error}")
    sys.exit(2)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RECEIVER_CELL = "sg13g2_IOPadIn"
RECEIVERS = "ring_in_clk,ring_in_frame,ring_in_data[12],ring_in_data[0]"
# Slowest edges at the ring inputs' pins, 10-90 % of the I/O supply, ns (interface notes, Pins)
INCOMING = {"clock": {"rise": 4.6, "fall": 4.5}, "data": {"rise": 4.45, "fall": 4.0}}
DIRECTIONS = ("rise", "fall")
VARIANTS = ("reverse", "kit")
P2C_PF = 0.06
OUTPUT_EDGE = 6.0  # ring_out_clk's c2p edge, ns
STOP = OUTPUT_EDGE + ssn.PERIOD
SETTLED = 0.3  # ns each side of the p2c edge, left out of the ripple
STORAGE_DIODES = ("darea", "dperim")  # dantenna's models with a transit time
# Two more solver settings after ssn.py's four: the slow corner's decks with rising data stalled at all of those
# once the receivers were in, and ran with looser tolerances at the first gmin or with the fourth's at a larger one.
ATTEMPTS = ssn.ATTEMPTS + ("gmin=1e-06 reltol=0.005 abstol=1e-9 vntol=1e-3 chgtol=1e-14 ",
                           "gmin=4e-06 reltol=0.002 abstol=1e-10 vntol=1e-4 chgtol=1e-15 ")
RAIL_LINE = re.compile(r"^(r(ss|dd)_\d+ |l(ss|dd)_\d+ |k_l(ss|dd)_\d+_l(ss|dd)_\d+ )")


class Model:
    pass


# INPUTS

def receiver_pads(signals, ports):
    found = {pad["port"]: pad for pad in signals}
    pads = []
    for port in ports:
        pad = found.get(port)
        if pad is None:
            raise CheckError(f"{port} has no pad in the layout")
        if pad["cell"] != RECEIVER_CELL or pad["edge"] != "west":
            raise CheckError(f"{port} is a {pad['cell']} on the {pad['edge']} edge, not a {RECEIVER_CELL} on the west")
        bit = re.fullmatch(r"ring_in_data\[(\d+)\]", port)
        short = f"rd{bit.group(1)}" if bit else {"ring_in_clk": "rclk", "ring_in_frame": "rframe"}.get(port, pad["pad"])
        pads.append(dict(pad, kind="clock" if port == "ring_in_clk" else "data", short=short))
    return pads


def storage_free_cells(pdk):
    """Deck-local copies of the input pad whose antenna diodes have no transit time.

    ngspice adds gmin to the junction current that the diffusion charge follows. With the kit's 700 ns transit
    time and the 1 uS gmin of these decks, every reverse-biased dantenna then stores about 0.7 pF that the junction
    does not have, and the one in the secondary protection sits between IOVSS and the input inverter's gate."""
    spice = open(os.path.join(pdk, "libs.ref", "sg13g2_io", "spice", "sg13g2_io.spi")).read()
    diodes = open(os.path.join(pdk, "libs.tech", "ngspice", "models", "diodes.lib")).read()

    def block(text, name):
        match = re.search(rf"^\.subckt {name} .*?^\.ends {name}\s*$", text, re.MULTILINE | re.DOTALL | re.IGNORECASE)
        if not match:
            raise CheckError(f"subcircuit {name} is not in the kit")
        return match.group(0)

    lines = []
    for model in STORAGE_DIODES:
        match = re.search(rf"^\.MODEL {model} D \((.*)\)\s*$", diodes, re.MULTILINE | re.IGNORECASE)
        if not match or not re.search(r"\btt=\S+", match.group(1)):
            raise CheckError(f"diode model {model} with a transit time is not in the kit")
        parameters = re.sub(r"\btt=\S+", "tt=0", match.group(1))
        lines.append(f".model rx_{model} D ({parameters})")
    antenna = block(diodes, "dantenna")
    for model in STORAGE_DIODES:
        antenna = re.sub(rf"\b{model}\b", f"rx_{model}", antenna)
    lines.append(re.sub(r"\bdantenna\b", "rx_dantenna", antenna))
    cells = ("sg13g2_DCNDiode", "sg13g2_SecondaryProtection", "sg13g2_LevelDown", RECEIVER_CELL)
    for cell in cells:
        text = block(spice, cell)
        for name in ("dantenna",) + cells:
            text = re.sub(rf"\b{name}\b", f"rx_{name}", text)
        lines.append(text)
    return lines


# DECKS

def rail_ladder(frame, arrangement, remote, south, west, geometry, ohms, thickness):
    """ssn.py's ring rails, with a node at every pad of WEST as well."""
    height = frame["north"] - frame["south"]
    width = frame["east"] - frame["west"]
    perimeter = 2 * height + 2 * width
    points = [(ssn.ring_position(frame, "east", 0, slot["y"]), slot["name"]) for slot in arrangement]
    points += [(ssn.ring_position(frame, pad["edge"], pad["x"], pad["y"]), pad["pad"]) for pad in remote]
    points += [(ssn.ring_position(frame, "south", pad["x"], pad["y"]), pad["name"]) for pad in south]
    points += [(ssn.ring_position(frame, "west", pad["x"], pad["y"]), pad["pad"]) for pad in west]
    points += [(0.0, "corner_se"), (height, "corner_ne"), (height + width, "corner_nw"),
               (2 * height + width, "corner_sw")]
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
                axis, span, sign = "y", (frame["south"] + position, frame["south"] + end), 1
                across = frame["east"] + outward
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
    inductance = ssn.rail_inductance(segments, geometry, thickness)
    lines = []
    for k, segment in enumerate(segments):
        prefix = "ss" if segment["net"] == "iovss" else "dd"
        index, name, next_name = segment["index"], segment["start"], segment["stop"]
        resistance = f"{ohms[segment['net']] * segment['length']:.6g}"
        lines.append(f"r{prefix}_{index} {prefix}_{name} {prefix}_{index}_mid {resistance}")
        lines.append(f"l{prefix}_{index} {prefix}_{index}_mid {prefix}_{next_name} {inductance[k][k]:.6g}n")
    names = [f"l{'ss' if segment['net'] == 'iovss' else 'dd'}_{segment['index']}" for segment in segments]
    for i in range(len(segments)):
        for j in range(i + 1, len(segments)):
            coupling = inductance[i][j] / math.sqrt(inductance[i][i] * inductance[j][j])
            if abs(coupling) >= 1e-4:
                lines.append(f"k_{names[i]}_{names[j]} {names[i]} {names[j]} {coupling:.6f}")
    return lines


def ramp(direction, io, middle, duration):
    """A linear edge over the whole swing, 50 % at MIDDLE and DURATION from 10 to 90 %, ns."""
    whole = duration / 0.8
    start, stop = (0.0, io) if direction == "rise" else (io, 0.0)
    begin = middle - whole / 2
    if begin <= 0.2:
        raise CheckError(f"an incoming edge would begin at {begin:.3f} ns, before the deck has settled")
    return f"pwl(0 {start:g} {begin:.4f}n {start:g} {begin + whole:.4f}n {stop:g})"


def offset_tag(offset):
    return f"{offset:+g}".replace("+", "p").replace("-", "m").replace(".", "")


def receiver_deck(case, model, pdk):
    corner = ssn.CORNERS[case["corner"]]
    io = corner["io"]
    outputs = {"corner": case["corner"], "polarity": case["polarity"], "clock": "rise", "load": case["load"],
               "loads": model.loads[case["load"]], "bond": case["bond"], "offset": 0.0, "delays": model.arrivals,
               "rails": model.rails, "key": case["key"], "label": case["label"]}

    # The outputs' c2p edges move later so that the earliest incoming edge begins after the deck has settled. ssn.py
    # reads CLOCK_EDGE as it writes a deck, and every deck here takes the same value.
    ssn.CLOCK_EDGE = OUTPUT_EDGE
    try:
        text, switching = ssn.edge_deck(outputs, model.settings, model.arrangement, model.south, model.quiet_rails,
                                        model.frame, model.remote, model.ohms, model.geometry, pdk)
    except (TypeError, KeyError) as error:
        raise CheckError(f"ssn.edge_deck no longer takes these arguments: {type(error).__name__}: {error}")
    netlist, found, _ = text.partition("\n.control\n")
    lines = netlist.splitlines()
    clock = next((line for line in lines if line.startswith("vc2p_clk ")), "")
    if not found or f" {OUTPUT_EDGE:.4f}n " not in clock:
        raise CheckError(f"ssn.py's deck does not move ring_out_clk's c2p at {OUTPUT_EDGE:g} ns: '{clock}'")

    # RING RAILS
    rails = [line for line in lines if RAIL_LINE.match(line)]
    if not rails or rails != model.ssn_ladder:
        raise CheckError("ssn.py's ring rails differ from this script's copy of them (rail_ladder)")
    at = lines.index(rails[0])
    lines = [line for line in lines if not RAIL_LINE.match(line)]
    lines[at:at] = model.ladder

    # EAST IOVSS BONDS
    if model.east_iovss_nh is not None:
        changed = 0
        for index, line in enumerate(lines):
            match = re.fullmatch(r"lbond_(\S+) (ss_\S+) (\S+) \S+n", line)
            if match and match.group(1) in model.east_iovss:
                lines[index] = f"lbond_{match.group(1)} {match.group(2)} {match.group(3)} {model.east_iovss_nh:g}n"
                changed += 1
        if changed != len(model.east_iovss):
            raise CheckError(f"{changed} of {len(model.east_iovss)} east IOVSS bonds found in ssn.py's deck")

    # QUIET REFERENCE
    if case["quiet"]:
        held = 0
        for index, line in enumerate(lines):
            match = re.fullmatch(r"(vc2p_\S+ \S+ 0) pwl\(0 (\S+) .*\)", line)
            if match:
                lines[index] = f"{match.group(1)} dc {match.group(2)}"
                held += 1
        if held != len(switching):
            raise CheckError(f"{case['key']}: {held} c2p sources held for {len(switching)} switching outputs")

    # RECEIVERS
    lines.append(f"* {RECEIVER_CELL} at the west slots, each pad driven through its bond")
    if "reverse" in case["variants"]:
        lines += model.storage_free
    probes = []
    receivers = []
    for pad in model.receivers:
        # The bad input takes the receiver's core ground from the IOVSS rail, so that its threshold rides the bounce.
        ground = f"ss_{pad['pad']}" if model.bad else "0"
        for direction, variant, offset in itertools.product(DIRECTIONS, case["variants"], case["offsets"]):
            name = f"{pad['short']}_{direction}_{variant}_{offset_tag(offset)}"
            cell = RECEIVER_CELL if variant == "kit" else f"rx_{RECEIVER_CELL}"
            source = ramp(direction, io, OUTPUT_EDGE + offset, INCOMING[pad["kind"]][direction])
            lines += [
                f"x{name} {ground} core_vdd ss_{pad['pad']} dd_{pad['pad']} p2c_{name} pad_{name} {cell}",
                f"cp2c_{name} p2c_{name} {ground} {P2C_PF:g}p",
                f"lbond_{name} pad_{name} bond_{name} {case['bond']:g}n",
                f"rbond_{name} bond_{name} source_{name} {model.settings.package_ohms}",
                f"vin_{name} source_{name} 0 {source}",
            ]
            probes += [f"v(pad_{name})", f"v(p2c_{name})"]
            receivers.append({"name": name, "port": pad["port"], "kind": pad["kind"], "direction": direction,
                              "variant": variant, "slot": pad["pad"], "offset": offset})
    rail_nodes = [f"v(ss_{pad['pad']}) v(dd_{pad['pad']})" for pad in model.receivers]
    lines += ssn.control(pdk, [
        f"tran 20p {STOP:.4f}n",
        "set wr_singlescale",
        "set wr_vecnames",
        f"wrdata {case['key']}.txt {' '.join(probes)} {' '.join(rail_nodes)}",
    ])
    return "\n".join(lines) + "\n", receivers


# RUNS

def run_deck(ngspice, folder, key, text, timeout, first):
    """ssn.py's run_deck with two more solver settings, from FIRST on: a stalled time step or a time-out takes the
    next."""
    deck = os.path.join(folder, f"{key}.cir")
    log = os.path.join(folder, f"{key}.log")
    environment = dict(os.environ, HOME=folder, OMP_NUM_THREADS="1")
    started = time.time()
    for attempt in range(first, len(ATTEMPTS)):
        with open(deck, "w") as handle:
            handle.write(text.replace(ATTEMPTS[0], ATTEMPTS[attempt]))
        try:
            with open(log, "w") as output:
                result = subprocess.run([ngspice, "-b", deck], cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                                        env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            if attempt == len(ATTEMPTS) - 1:
                raise CheckError(f"{key}: ngspice passed its time-out of {timeout:g} s at every setting (log {log})")
            continue
        output = open(log, errors="replace").read()
        if "Timestep too small" not in output:
            break
    for pattern in (r"Timestep too small", r"simulation\(s\) aborted", r"[Ee]rror on line", r"Could not find",
                    r"Unknown model type", r"Can't find", r"unknown subckt", r"too few nodes", r"couldn't be loaded"):
        if re.search(pattern, output):
            raise CheckError(f"{key}: ngspice reported '{re.search(pattern, output).group(0)}' (log {log})")
    if result.returncode != 0 or "ssn-deck-complete" not in output:
        raise CheckError(f"{key}: ngspice ended with code {result.returncode} before the deck completed (log {log})")
    return time.time() - started, attempt


def run_pair(pair, model, pdk, ngspice, folder, timeout):
    """A switching deck and its quiet reference, both at the same solver settings.

    The reference takes the settings that its switching deck needed, and the switching deck runs again if the
    reference needed later ones, because gmin alone moved the delays by 10 to 15 ps on a trial."""
    corner = ssn.CORNERS[pair[0]["corner"]]
    decks = [receiver_deck(case, model, pdk) for case in pair]
    seconds = 0.0
    attempt = 0
    used = {}
    while len(used) < len(pair) or len(set(used.values())) > 1:
        for case, (text, _) in zip(pair, decks):
            if used.get(case["key"]) != attempt:
                spent, used[case["key"]] = run_deck(ngspice, folder, case["key"], text, timeout, attempt)
                seconds += spent
                attempt = max(attempt, used[case["key"]])
    results = {}
    for case, (_, receivers) in zip(pair, decks):
        waves = ssn.read_waves(os.path.join(folder, f"{case['key']}.txt"), case["key"], STOP)
        results[case["key"]] = judge(case, receivers, waves, corner["io"], corner["core"], model.bad)
    return results, seconds, attempt


# JUDGEMENT

def judge(case, receivers, waves, io, core, grounded):
    """Crossings, delay and ripple of each receiver's p2c, against its own ground where that is the I/O rail."""
    results = []
    times = waves["time"]
    for receiver in receivers:
        name = receiver["name"]
        pad, p2c = waves.get(f"v(pad_{name})"), waves.get(f"v(p2c_{name})")
        if pad is None or p2c is None:
            raise CheckError(f"{case['key']}: no waveform of {name}")
        ground = waves[f"v(ss_{receiver['slot']})"]
        if grounded:
            p2c = [value - level for value, level in zip(p2c, ground)]
        entering = [moment for moment, direction in ssn.crossings(times, pad, io / 2)
                    if direction == receiver["direction"]]
        if not entering:
            raise CheckError(f"{case['key']}: the pad of {name} never crosses {io / 2:g} V {receiver['direction']}")
        leaving = ssn.crossings(times, p2c, core / 2)
        result = dict(receiver, key=case["key"], crossings=len(leaving), delay=None, ripple=None,
                      bounce=max(ground), droop=io - min(waves[f"v(dd_{receiver['slot']})"]))
        if len(leaving) == 1 and leaving[0][1] == receiver["direction"]:
            moment = leaving[0][0]
            result["delay"] = moment - entering[0]
            before = [value for when, value in zip(times, p2c) if when < moment - SETTLED * 1e-9]
            after = [value for when, value in zip(times, p2c) if when > moment + SETTLED * 1e-9]
            low, high = (before, after) if receiver["direction"] == "rise" else (after, before)
            result["ripple"] = max(max(low, default=0.0), core - min(high, default=core))
        results.append(result)
    return results


# REPORT

def table(rows, columns, path):
    widths = {column: max(len(column), *(len(row[column]) for row in rows)) for column in columns}
    print("  ".join(column.ljust(widths[column]) for column in columns).rstrip())
    for row in rows:
        print("  ".join(row[column].ljust(widths[column]) for column in columns).rstrip())
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in columns) + "\n")


def report(cases, results, errors, judged, offsets, folder):
    references = {}
    for case in cases:
        if case["quiet"]:
            for result in results.get(case["key"], []):
                references[(case["corner"], case["polarity"], case["load"], case["bond"], result["name"])] = result
    rows = []
    failures = []
    for case in cases:
        for result in results.get(case["key"], []):
            row = dict(result, corner=case["corner"], polarity=case["polarity"], load=case["load"], bond=case["bond"],
                       quiet=case["quiet"], push=None)
            if result["crossings"] != 1:
                row["verdict"] = f"FAIL: p2c crosses {result['crossings']} times"
            elif result["delay"] is None:
                row["verdict"] = "FAIL: p2c crosses once, against the incoming edge"
            elif case["quiet"]:
                row["verdict"] = "pass"
            else:
                base = references.get((case["corner"], case["polarity"], case["load"], case["bond"], result["name"]))
                if base is None or base["delay"] is None:
                    row["verdict"] = "ERROR: no clean reference"
                else:
                    row["push"] = result["delay"] - base["delay"]
                    row["verdict"] = "pass"
            if result["variant"] == judged and row["verdict"] != "pass":
                (failures if row["verdict"].startswith("FAIL") else errors).append(
                    f"{case['key']} {result['name']}: {row['verdict']}")
            rows.append(row)

    # RUNS
    print()
    print(f"{'corner':6} {'data':4} {'load':8} {'bond':>4} {'offset':>6} {'receiver':16} {'edge':4} {'variant':7} "
          f"{'IOVSS':>6} {'IOVDD':>6} {'p2c':>5} {'delay':>6} {'push':>6} {'ripple':>6}  verdict")
    print(f"{'':6} {'':4} {'':8} {'nH':>4} {'ns':>6} {'':16} {'':4} {'':7} {'bounce':>6} {'droop':>6} {'edges':>5} "
          f"{'ns':>6} {'ps':>6} {'V':>6}")
    for row in rows:
        offset = f"{row['offset']:+.1f}{'q' if row['quiet'] else ''}"
        delay = "-" if row["delay"] is None else f"{row['delay'] * 1e9:.3f}"
        push = "-" if row["push"] is None else f"{row['push'] * 1e12:+.1f}"
        ripple = "-" if row["ripple"] is None else f"{row['ripple']:.3f}"
        print(f"{row['corner']:6} {row['polarity']:4} {row['load']:8} {row['bond']:>4g} {offset:>6} {row['port']:16} "
              f"{row['direction']:4} {row['variant']:7} {row['bounce']:>6.3f} {row['droop']:>6.3f} "
              f"{row['crossings']:>5} {delay:>6} {push:>6} {ripple:>6}  {row['verdict']}")
    print("  offset: the incoming edge's 50 % point after ring_out_clk's c2p edge, q for the quiet reference; "
          "bounce and droop at the receiver's slot against the board")
    columns = ["corner", "polarity", "load", "bond", "offset", "quiet", "port", "direction", "variant", "bounce",
               "droop", "crossings", "delay", "push", "ripple", "verdict"]
    with open(os.path.join(folder, "runs.tsv"), "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join("" if row[column] is None else str(row[column]) for column in columns) + "\n")

    # SUMMARY
    print()
    print(f"Summary over the offsets {', '.join(f'{offset:+g}' for offset in offsets)} ns: p2c edges in each run (one "
          "is required), the quiet reference's delay from pad 50 % to p2c 50 % and its spread over the offsets, the "
          "least and the most push-out (delay less the reference's) with the offset of the larger, the worst ripple "
          "on p2c, and the worst bounce and droop at the receiver's slot")
    summary = []
    bonds = list(dict.fromkeys(case["bond"] for case in cases))
    for corner, polarity, load in dict.fromkeys((case["corner"], case["polarity"], case["load"]) for case in cases):
        for port, direction, variant in dict.fromkeys((row["port"], row["direction"], row["variant"]) for row in rows):
            group = [row for row in rows if (row["corner"], row["polarity"], row["load"], row["port"], row["direction"],
                                             row["variant"]) == (corner, polarity, load, port, direction, variant)]
            switching = [row for row in group if not row["quiet"]]
            delays = [row["delay"] for row in group if row["quiet"] and row["delay"] is not None]
            pushes = [row["push"] for row in switching if row["push"] is not None]
            worst = max(switching, key=lambda row: abs(row["push"]) if row["push"] is not None else -1, default=None)
            ripples = [row["ripple"] for row in group if row["ripple"] is not None]
            expected = len(offsets) * len(bonds)
            verdict = "pass"
            if any(row["verdict"].startswith("FAIL") for row in group):
                verdict = "FAIL"
            if len(switching) < expected or len(delays) < expected or any(row["verdict"].startswith("ERROR")
                                                                          for row in group):
                verdict = "ERROR"
            summary.append({
                "corner": corner, "data": polarity, "load": load, "receiver": port, "edge": direction,
                "variant": variant if variant != judged else f"{variant}*", "runs": f"{len(switching)}/{expected}",
                "p2c_edges": ",".join(str(count) for count in sorted({row["crossings"] for row in group})),
                "reference_ns": f"{sum(delays) / len(delays) * 1e9:.3f}" if delays else "-",
                "spread_ps": f"{(max(delays) - min(delays)) * 1e12:.1f}" if delays else "-",
                "push_min_ps": f"{min(pushes) * 1e12:+.1f}" if pushes else "-",
                "push_max_ps": f"{max(pushes) * 1e12:+.1f}" if pushes else "-",
                "at_ns": f"{worst['offset']:+g}" if pushes else "-",
                "ripple_V": f"{max(ripples):.3f}" if ripples else "-",
                "bounce_V": f"{max(row['bounce'] for row in switching):.3f}" if switching else "-",
                "droop_V": f"{max(row['droop'] for row in switching):.3f}" if switching else "-",
                "verdict": verdict,
            })
    if summary:
        table(summary, list(summary[0]), os.path.join(folder, "summary.tsv"))
        if len({row["variant"] for row in rows}) > 1:
            print("  * judged; the other variant is listed only")

    # WORST PUSH-OUT
    print()
    print(f"Push-out of the judged receivers ({judged}) by corner and incoming edge, ps")
    for corner in dict.fromkeys(case["corner"] for case in cases):
        for direction in DIRECTIONS:
            found = [row for row in rows if row["corner"] == corner and row["direction"] == direction
                     and row["variant"] == judged and row["push"] is not None]
            if found:
                latest = max(found, key=lambda row: row["push"])
                earliest = min(found, key=lambda row: row["push"])
                print(f"  {corner:5} {direction:4}: latest {latest['push'] * 1e12:+.1f} ({latest['port']}, data "
                      f"{latest['polarity']}, {latest['load']}, {latest['offset']:+g} ns), earliest "
                      f"{earliest['push'] * 1e12:+.1f} ({earliest['port']}, data {earliest['polarity']}, "
                      f"{earliest['load']}, {earliest['offset']:+g} ns)")
    return failures


def main():
    parser = argparse.ArgumentParser(
        description="The west edge's ring inputs receiving their slowest edges while the chip's own link outputs "
                    "switch on the same I/O rails, against the same receivers with the outputs held quiet.")
    parser.add_argument("--out", required=True, help="folder for decks, logs, waveforms and the tables")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout DEF")
    parser.add_argument("--arrivals", required=True, help="fast-corner c2p arrivals of the link outputs")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--receivers", default=RECEIVERS, help="ring input ports simulated, each at its own slot")
    parser.add_argument("--corners", default="fast,slow")
    parser.add_argument("--polarities", default="fall,rise", help="direction of the chip's own data outputs")
    parser.add_argument("--loads", default="lightest,10pF", help="board loads of the chip's own outputs")
    parser.add_argument("--bonds", default="6.5", help="every bond, nH, one case each")
    parser.add_argument("--offsets", default="-2,-1,0,1,2,3,4,6",
                        help="incoming edge's 50 %% point after ring_out_clk's c2p edge, ns")
    parser.add_argument("--offsets-per-deck", type=int, default=8,
                        help="offsets simulated side by side in one deck, with a receiver of its own each")
    parser.add_argument("--variants", default="reverse",
                        help="receiver cells: reverse (antenna diodes without transit time) and kit (the kit's cell "
                             "as is); reverse is judged where given and kit is then listed beside it")
    parser.add_argument("--package-ohms", type=float, default=0.15)
    parser.add_argument("--series-ohms", type=float, default=33.0)
    parser.add_argument("--trace-ohms", type=float, default=50.0)
    parser.add_argument("--bad", action="store_true",
                        help="receivers' core ground on the I/O rail at their slot, and every IOVSS pad off the east "
                             "edge removed")
    parser.add_argument("--remove-remote-iovss", action="store_true", help="study: every IOVSS pad off the east edge "
                        "removed, as ssn.py --bad")
    parser.add_argument("--east-iovss-nh", type=float, help="study: the east IOVSS pads' bonds, nH")
    parser.add_argument("--jobs", type=int, default=4, help="pairs of decks run at a time")
    parser.add_argument("--timeout", type=float, default=2400.0, help="per deck and solver setting, s")
    arguments = parser.parse_args()

    started = time.time()
    try:
        corners = ssn.parse_list("--corners", arguments.corners, allowed=tuple(ssn.CORNERS))
        polarities = ssn.parse_list("--polarities", arguments.polarities, allowed=ssn.POLARITIES)
        offsets = ssn.parse_list("--offsets", arguments.offsets, float)
        bonds = ssn.parse_list("--bonds", arguments.bonds, float)
        variants = ssn.parse_list("--variants", arguments.variants, allowed=VARIANTS)
        judged = "reverse" if "reverse" in variants else "kit"
        if arguments.offsets_per_deck < 1:
            raise CheckError("--offsets-per-deck must be 1 or more")
        batches = [offsets[index:index + arguments.offsets_per_deck]
                   for index in range(0, len(offsets), arguments.offsets_per_deck)]
        ngspice = shutil.which(arguments.ngspice)
        if not ngspice:
            raise CheckError(f"{arguments.ngspice} is not installed")
        pdk = os.path.join(arguments.pdk_root, "ihp-sg13g2")
        io_lef = os.path.join(pdk, "libs.ref", "sg13g2_io", "lef", "sg13g2_io.lef")
        for path in (io_lef, arguments.tech_lef, arguments.layout, arguments.arrivals):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        folder = os.path.abspath(arguments.out)
        os.makedirs(folder, exist_ok=True)

        # LAYOUT AND RAILS
        model = Model()
        model.loads = ssn.load_cases(arguments.loads, 4.0, 2.0)
        model.bad = arguments.bad
        without = arguments.bad or arguments.remove_remote_iovss
        platform = os.path.dirname(arguments.tech_lef)
        lefs = [io_lef, os.path.join(platform, "sg13g2_stdcell.lef")]
        signals, east, supplies = ssn.read_layout(arguments.layout, lefs)
        model.frame = ssn.ring_frame(signals, supplies)
        model.remote = [pad for pad in supplies if pad["edge"] != "east" and not (without and pad["net"] == "IOVSS")]
        model.arrangement = ssn.east_arrangement(east, supplies)
        model.ohms, _, _ = ssn.rail_resistance(io_lef, arguments.tech_lef)
        model.geometry = ssn.rail_geometry(io_lef, ssn.OUTPUT_CELL)
        model.geometry["depth"] = ssn.read_sizes([io_lef])[ssn.OUTPUT_CELL][1]
        model.settings = argparse.Namespace(rail="partial", rail_thickness=ssn.read_stack_thickness(arguments.tech_lef),
                                            package_ohms=arguments.package_ohms, series_ohms=arguments.series_ohms,
                                            trace_ohms=arguments.trace_ohms)
        model.arrivals = ssn.read_arrivals(arguments.arrivals, signals)
        model.south = [{"name": ssn.short_name(pad["port"]), "port": pad["port"], "x": pad["x"], "y": pad["y"]}
                       for pad in signals if pad["edge"] == "south" and pad["port"].startswith("sym_out_")]
        if len(model.south) != 12:
            raise CheckError(f"{len(model.south)} symbol outputs on the south edge, not 12")
        model.quiet_rails = {"east": next(slot["name"] for slot in model.arrangement if slot["port"] == ssn.QUIET_SLOT),
                             "south": ssn.south_neighbour(model.south)["name"]}
        model.rails = {"east": {slot["name"] for slot in model.arrangement},
                       "south": {pad["name"] for pad in model.south}
                       | {pad["pad"] for pad in model.remote if pad["edge"] == "south"}}
        model.receivers = receiver_pads(signals, ssn.parse_list("--receivers", arguments.receivers))
        model.east_iovss = [slot["name"] for slot in model.arrangement if slot["kind"] == "IOVSS"]
        model.east_iovss_nh = arguments.east_iovss_nh
        if model.east_iovss_nh is not None and not model.east_iovss:
            raise CheckError("no IOVSS pad on the east edge")
        ladder = (model.frame, model.arrangement, model.remote, model.south)
        rails = (model.geometry, model.ohms, model.settings.rail_thickness)
        model.ssn_ladder = rail_ladder(*ladder, [], *rails)
        model.ladder = rail_ladder(*ladder, model.receivers, *rails)
        model.storage_free = storage_free_cells(pdk) if "reverse" in variants else []

        # MODEL
        source = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ssn.py")
        edited = subprocess.run(["git", "-C", REPOSITORY, "status", "--porcelain", "--", "scripts/ssn.py"],
                                capture_output=True, text=True).stdout.strip()
        print(f"Model: ssn.py's deck (ssn.py sha256 {hashlib.sha256(open(source, 'rb').read()).hexdigest()[:12]}"
              f"{', edited since its last commit' if edited else ''}) with receivers on its ring rails")
        west = [pad for pad in signals if pad["edge"] == "west"]
        print(f"  west edge: {len(west)} signal pads and {sum(1 for pad in supplies if pad['edge'] == 'west')} I/O "
              "supply pads; a rail node at each receiver")
        print("  receivers: " + ", ".join(f"{pad['port']} ({pad['pad']}, y {pad['y']:g} um)"
                                          for pad in model.receivers))
        print(f"  each {RECEIVER_CELL} on the rails at its slot with its core supply ideal, p2c {P2C_PF:g} pF, the pad "
              f"driven through a bond and {arguments.package_ohms:g} ohm by an ideal linear edge from 0 to the I/O "
              "supply")
        print("  incoming edges, 10-90 %: " + "; ".join(
            f"{kind} rise {edges['rise']:g} ns, fall {edges['fall']:g} ns" for kind, edges in INCOMING.items()))
        print(f"  the chip's outputs as in ssn.py with rising clocks and the data at their arrivals (offset 0); "
              f"ring_out_clk's c2p at {OUTPUT_EDGE:g} ns; every run to {STOP:.3f} ns and judged over all of it")
        print(f"  incoming edges' 50 % point after ring_out_clk's c2p: {', '.join(f'{o:+g}' for o in offsets)} ns, "
              f"{arguments.offsets_per_deck} side by side in a deck")
        if "reverse" in variants:
            print(f"  reverse{' (judged)' if judged == 'reverse' else ''}: dantenna's models without their 700 ns "
                  "transit time, which stores gmin times that, 0.7 pF, in every junction at these decks' 1 uS")
        if "kit" in variants:
            print(f"  kit{' (judged)' if judged == 'kit' else ' (listed)'}: the kit's {RECEIVER_CELL} as is")
        if model.bad:
            print("  bad input: the receivers' core ground and p2c load on the IOVSS rail at their slot, p2c judged "
                  "against it, and every IOVSS pad off the east edge removed")
        elif arguments.remove_remote_iovss:
            print("  study: every IOVSS pad off the east edge removed")
        if model.east_iovss_nh is not None:
            print(f"  study: the bonds of {', '.join(model.east_iovss)} at {model.east_iovss_nh:g} nH")
        sys.stdout.flush()

        # CASES
        cases = []
        for corner, polarity, load, bond, batch in itertools.product(corners, polarities, model.loads, bonds, batches):
            stem = f"{corner}_{polarity}_{load}_{bond:g}nH".replace(".", "") + "_" + "_".join(map(offset_tag, batch))
            span = ", ".join(f"{offset:+g}" for offset in batch)
            group = {"corner": corner, "polarity": polarity, "load": load, "bond": bond, "variants": variants,
                     "offsets": batch}
            cases.append(dict(group, quiet=False, key=stem,
                              label=f"{corner} corner, data {polarity}, load {load}, bonds {bond:g} nH, "
                                    f"incoming edges {span} ns after ring_out_clk's c2p"))
            cases.append(dict(group, quiet=True, key=f"{stem}_quiet",
                              label=f"{corner} corner, outputs quiet, load {load}, bonds {bond:g} nH, "
                                    f"incoming edges {span} ns after ring_out_clk's c2p"))
        pairs = [cases[index:index + 2] for index in range(0, len(cases), 2)]
        print(f"{len(cases)} decks in {len(pairs)} pairs on {arguments.jobs} jobs")
        sys.stdout.flush()

        results, times, errors = {}, {}, []
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {pair[0]["key"]: pool.submit(run_pair, pair, model, pdk, ngspice, folder, arguments.timeout)
                       for pair in pairs}
            for key, future in futures.items():
                try:
                    found, seconds, attempt = future.result()
                    results.update(found)
                    times[key] = (seconds, attempt)
                except CheckError as error:
                    errors.append(str(error))
                except Exception as error:
                    errors.append(f"{key}: {type(error).__name__}: {error}")
    except CheckError as error:
        print(f"RECEIVERS ERROR {error}")
        return 2

    failures = report(cases, results, errors, judged, offsets, folder)

    # DECK TIMES
    for corner in corners:
        spent = [times[pair[0]["key"]] for pair in pairs if pair[0]["corner"] == corner and pair[0]["key"] in times]
        if spent:
            seconds = [value for value, _ in spent]
            settings = ", ".join(f"{ATTEMPTS[attempt].strip()} in {sum(1 for _, used in spent if used == attempt)}"
                                 for attempt in sorted({used for _, used in spent}))
            print(f"{corner} corner: {len(spent)} pairs, {min(seconds):.0f} to {max(seconds):.0f} s, mean "
                  f"{sum(seconds) / len(seconds):.0f} s a pair; solver settings {settings}")
    print(f"{len(cases)} decks in {time.time() - started:.0f} s on {arguments.jobs} jobs; tables in {folder}")

    if errors:
        print(f"RECEIVERS ERROR {len(errors)}: " + "; ".join(errors[:4]) + ("; ..." if len(errors) > 4 else ""))
        return 2
    if failures:
        print(f"RECEIVERS FAIL {len(failures)} receivers: " + "; ".join(failures[:4])
              + ("; ..." if len(failures) > 4 else ""))
        return 1
    print("RECEIVERS PASS")
    return 0


if __name__ == "__main__":
    try:
        code = main()
    except Exception as error:
        print(f"RECEIVERS ERROR {type(error).__name__}: {error}")
        code = 2
    sys.exit(code)
