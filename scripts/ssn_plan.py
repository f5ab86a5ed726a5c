#!/usr/bin/env python3
"""Study: make ssn's decks on a layout's arrivals, with each stagger group moved to a planned time.

A study, not a check, and not in make: it judges a stagger plan before a
layout is built for it. The arrivals of the layout (scripts/pad_arrivals.tcl)
are read as make ssn reads them; every output is taken to its group by its
offset from its own link clock, and moved by the planned time less the old
one. The rest is scripts/ssn.py with the arguments given, so the verdict and
summary are its own. Times are ns after each link's forwarded clock at the
pads' c2p pins, fast corner.

    OLD='{"ring":[0.62,1.36],"sym":[0.99,1.485,1.98]}' \
    PLAN='{"ring":[0.70,1.36],"sym":[0.80,1.40,2.00]}' \
    python3 scripts/ssn_plan.py --def build/flow/final.def --arrivals ARRIVALS \
      --out build/ssn/plan --corners fast --bonds 6.5 --loads 10pF,lightest --clock-edges rise
"""
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ssn

PLAN = json.loads(os.environ["PLAN"])
OLD = json.loads(os.environ["OLD"])
read_layout_arrivals = ssn.read_arrivals


def group(value, targets):
    """The group whose old target lies nearest the offset, by the midpoints between targets."""
    for index in range(len(targets) - 1):
        if value < (targets[index] + targets[index + 1]) / 2:
            return index
    return len(targets) - 1


def planned_arrivals(path, signals):
    offsets = read_layout_arrivals(path, signals)
    if ssn.SYMBOL_CLOCK not in offsets:
        raise ssn.CheckError(f"{path}: no arrival of {ssn.SYMBOL_CLOCK}")
    symbol_clock = offsets[ssn.SYMBOL_CLOCK]
    moved = dict(offsets)
    for port, value in offsets.items():
        if port.startswith("ring_out_"):
            index = group(value, OLD["ring"])
            moved[port] = value + PLAN["ring"][index] - OLD["ring"][index]
        elif port.startswith("sym_out_") and port != ssn.SYMBOL_CLOCK:
            index = group(value - symbol_clock, OLD["sym"])
            moved[port] = value + PLAN["sym"][index] - OLD["sym"][index]
    print("planned c2p edges after ring_out_clk's: "
          + " ".join(f"{ssn.short_name(port)} {value:.3f}" for port, value in sorted(moved.items(), key=lambda item: item[1])))
    return moved


ssn.read_arrivals = planned_arrivals

if __name__ == "__main__":
    sys.exit(ssn.main())
