"""Space beside wide TopMetal2 lines in a GDS (the kit's rule TM2.bR).

The kit's design rules: the space of TopMetal2 lines, where at least one
line is wider than 5.0 um and their parallel run is more than 50.0 um, is
5.0 um at least; shapes inside an inductor's IND region are not checked.
The three figures are read from the kit's rule values at run time.

The check reads TopMetal2's drawing layer flat, takes the parts of it wider
than the width limit (an opening: sized in by half the limit and out again),
finds every pair of facing edges closer than the space limit whose
projection onto each other is longer than the run limit (between shapes and
within one shape), and keeps a pair if at least one of its two edges lies on
a wide part over more than the run limit. Each pair is a marker.

--self-test draws a layout of known cases, runs the check on it and fails
unless exactly the cases that break the rule are marked.

Exit 0: no marker. Exit 1: markers, or the self-test's cases not as known.
Any error (no GDS, no top cell, no TopMetal2, no rule values) exits with an
error, never 0.
"""

import argparse
import json
import os
import sys

import klayout.db as db

# The kit's layer numbers (layer table): TopMetal2 drawing and IND drawing.
TOPMETAL2 = (134, 0)
IND = (27, 0)
RULE_FILE = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"


def rule_values(path):
    with open(path) as handle:
        rules = json.load(handle)
    # The values may sit at the top level or in a section of the file.
    found = {}
    stack = [rules]
    while stack:
        item = stack.pop()
        if isinstance(item, dict):
            for key, value in item.items():
                if key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr") and isinstance(value, (int, float)):
                    found[key] = float(value)
                else:
                    stack.append(value)
    missing = [key for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr") if key not in found]
    if missing:
        raise SystemExit(f"error: rule values {', '.join(missing)} not in {path}")
    return found["TM2_bR"], found["TM2_bR_w"], found["TM2_bR_cr"]


def markers(layout, cell, space_um, width_um, run_um):
    dbu = layout.dbu
    space = round(space_um / dbu)
    half = round(width_um / dbu / 2)
    run = round(run_um / dbu)

    tm2_index = layout.find_layer(*TOPMETAL2)
    if tm2_index is None:
        raise SystemExit("error: the layout has no TopMetal2 drawing layer")
    tm2 = db.Region(cell.begin_shapes_rec(tm2_index))
    tm2.merge()
    if tm2.is_empty():
        raise SystemExit("error: TopMetal2 drawing layer is empty")
    ind_index = layout.find_layer(*IND)
    ind = db.Region(cell.begin_shapes_rec(ind_index)) if ind_index is not None else db.Region()

    # Parts wider than the limit: a line of exactly the limit vanishes.
    wide = (tm2 - ind).sized(-half).sized(half)
    wide_edges = wide.edges()

    pairs = tm2.space_check(space, False, db.Region.Projection, None, run + 1, None)
    found = []
    for pair in pairs.each():
        on_wide = 0
        for edge in (pair.first, pair.second):
            part = db.Edges([edge]) & wide_edges
            on_wide = max(on_wide, part.length())
        if on_wide > run:
            box = pair.bbox()
            found.append({
                "x": box.center().x * dbu,
                "y": box.center().y * dbu,
                "space": pair.distance() * dbu,
                "run": min(pair.first.length(), pair.second.length()) * dbu,
            })
    found.sort(key=lambda item: (round(item["y"], 3), round(item["x"], 3)))
    return found, tm2.count(), wide.count()


def self_test(space_um, width_um, run_um):
    """Known cases: (name, marked) with shapes in um."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wide_space_cases")
    tm2 = layout.layer(*TOPMETAL2)
    ind = layout.layer(*IND)
    cases = []

    def line(x, y, w, h):
        top.shapes(tm2).insert(db.DBox(x, y, x + w, y + h))

    wide = width_um * 2
    narrow = width_um * 0.8
    short = run_um * 0.8
    long = run_um * 2
    close = space_um * 0.6
    y = 0.0
    # wide against wide, too close over a long run
    line(0, y, long, wide); line(0, y + wide + close, long, wide); cases.append(("wide-wide", True, y))
    y += 100
    # wide against narrow, too close over a long run
    line(0, y, long, wide); line(0, y + wide + close, long, narrow); cases.append(("wide-narrow", True, y))
    y += 100
    # a notch between two wide arms of one shape
    line(0, y, wide, wide * 2 + close)
    line(wide, y, long, wide); line(wide, y + wide + close, long, wide)
    cases.append(("notch", True, y))
    y += 100
    # wide against wide, too close, but the run is short
    line(0, y, short, wide); line(0, y + wide + close, short, wide); cases.append(("short run", False, y))
    y += 100
    # narrow against narrow, too close over a long run
    line(0, y, long, narrow); line(0, y + narrow + close, long, narrow); cases.append(("narrow-narrow", False, y))
    y += 100
    # exactly the width limit, too close over a long run
    line(0, y, long, width_um); line(0, y + width_um + close, long, width_um)
    cases.append(("at width limit", False, y))
    y += 100
    # wide against wide at exactly the space limit
    line(0, y, long, wide); line(0, y + wide + space_um, long, wide); cases.append(("at space limit", False, y))
    y += 100
    # wide against wide, too close, inside an inductor's region
    line(0, y, long, wide); line(0, y + wide + close, long, wide)
    top.shapes(ind).insert(db.DBox(-1, y - 1, long + 1, y + 2 * wide + close + 1))
    cases.append(("inside IND", False, y))
    y += 100
    # wide against wide, too close, the run just over the limit
    line(0, y, run_um + 1, wide); line(0, y + wide + close, run_um + 1, wide)
    cases.append(("run just over", True, y))

    found, _, _ = markers(layout, top, space_um, width_um, run_um)
    marked_rows = {round(item["y"] // 100) for item in found}
    wrong = []
    for index, (name, expected, row_y) in enumerate(cases):
        marked = round(row_y // 100) in marked_rows
        print(f"  case {name:16s} expected {'marker' if expected else 'clean':6s} got {'marker' if marked else 'clean'}")
        if marked != expected:
            wrong.append(name)
    expected_count = sum(1 for _, expected, _ in cases if expected)
    if len(found) != expected_count:
        wrong.append(f"{len(found)} markers for {expected_count} marked cases")
    return wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--top", default="furth_chip")
    parser.add_argument("--report")
    parser.add_argument("--rules", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), RULE_FILE))
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()

    space_um, width_um, run_um = rule_values(arguments.rules)
    # The kit's width value is the line width itself (its own deck halves it to size).
    print(f"TM2.bR: space {space_um} um beside a line wider than {width_um} um over a run of more than {run_um} um")

    if arguments.self_test:
        wrong = self_test(space_um, width_um, run_um)
        if wrong:
            print("FAIL self-test: " + "; ".join(wrong))
            return 1
        print("PASS self-test: the marked cases and only they are marked")
        return 0

    if not arguments.gds:
        raise SystemExit("error: --gds is required")
    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.top)
    if cell is None:
        raise SystemExit(f"error: no cell {arguments.top} in {arguments.gds}")
    found, shapes, wide = markers(layout, cell, space_um, width_um, run_um)
    lines = [f"gds {arguments.gds} top {arguments.top}",
             f"TopMetal2 shapes (merged) {shapes}, wide parts {wide}",
             f"markers {len(found)}"]
    for item in found:
        lines.append(f"TM2.bR at ({item['x']:.2f}, {item['y']:.2f}) space {item['space']:.2f} um run {item['run']:.2f} um")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    if found:
        print(f"FAIL TM2.bR: {len(found)} markers")
        return 1
    print("PASS TM2.bR: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
