#!/usr/bin/env python3
"""Bounded timing views of a partition, for the top's boundary ECO (make top-eco-bounds).

A view that write_timing_model writes (flow/common/write_views.tcl) gives each output one
clock-to-output arc, the latest path's, and the top's timer reads it for hold as well as for setup.
For hold that is the wrong path: the lane's out_last is reached 214 ps after its clock pin by its
earliest path at the fast corner and 251 ps by its latest. And a partition's own check closes each
output to its written budget, while the top captures where its tree puts the register, so a
partition's own slack can stand well above the flat slack at the same output.

From the arrivals and slacks that flow/common/view_bounds.tcl measures in the views' own session,
each corner gets two views of the same cell:
  NAME_CORNER.lib        late: each arc moved later by the partition's own setup slack at that
                         output over TARGET ps, so the top closes as if the partition used its
                         output budget to within TARGET ps;
  NAME_CORNER_early.lib  early: each arc moved to the earliest path, and earlier by the partition's
                         own hold slack over TARGET ps.
Closed on both, the top's setup and hold at a partition's output are no worse than flat, and the
partition's own slack is at most TARGET ps better than flat (the requirements allow 20 ps).
Slacks are counted from the mean clock arrival at the partition's registers, as its budgets are.
This file is a generator: the views it writes are build products.
"""
import argparse
import math
import pathlib
import re
import sys


def read_bounds(path):
    mean = None
    rows = {}
    for line in path.read_text().splitlines():
        if line.startswith("# mean "):
            mean = float(line.split()[2])
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"bounded views: unparsed line in {path}: {line}")
        port, edge = fields[0], fields[1]
        values = [math.inf if value == "INF" else float(value) for value in fields[2:]]
        rows[(port, edge)] = values
    if mean is None:
        sys.exit(f"bounded views: no mean clock arrival in {path}")
    if not rows:
        sys.exit(f"bounded views: no output in {path}")
    return mean, rows


ARC = re.compile(r'(    pin\("(?P<pin>[^"]+)"\) \{\n      direction : output;\n(?:.*\n)*?)'
                 r'(?=    pin\(|    \}\n  \}\n|    bus\(|\Z)')
TABLE = re.compile(r'(        (?P<kind>cell_rise|cell_fall)\(template_\d+\) \{\n          index_1\("[^"]*"\);\n'
                   r'          values\(")(?P<values>[^"]*)("\);)')


def shifted(text, shifts, which):
    """the arcs of every output pin in text moved by shifts[(pin, edge)][which] ps"""
    moved = set()

    def pin_block(match):
        block = match.group(1)
        pin = match.group("pin")
        if "timing_type : rising_edge;" not in block:
            return block

        def table(table_match):
            edge = "rise" if table_match.group("kind") == "cell_rise" else "fall"
            key = (pin, edge)
            if key not in shifts:
                sys.exit(f"bounded views: no arrivals for {pin} {edge}")
            delta = shifts[key][which]
            moved.add(key)
            values = [float(value) + delta for value in table_match.group("values").split(",")]
            if min(values) < 0:
                sys.exit(f"bounded views: {pin} {edge} would get a negative delay ({min(values):.1f} ps)")
            return table_match.group(1) + ",".join(f"{value:.5f}" for value in values) + table_match.group(4)

        return TABLE.sub(table, block)

    return ARC.sub(pin_block, text), moved


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--views", type=pathlib.Path, required=True, help="folder of the written views")
    parser.add_argument("--bounds", type=pathlib.Path, required=True, help="view_bounds.tcl's file")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--target", type=float, default=15.0, help="ps of own slack over flat that is kept")
    args = parser.parse_args()

    view = args.views / f"{args.level}_{args.corner}.lib"
    text = view.read_text()
    mean, rows = read_bounds(args.bounds)
    shifts = {}
    for (port, edge), (arrival_min, arrival_max, slack_min, slack_max) in rows.items():
        if math.isinf(arrival_min) or math.isinf(arrival_max):
            continue
        own_hold = slack_min - mean
        own_setup = slack_max + mean
        late = max(0.0, own_setup - args.target) if not math.isinf(own_setup) else 0.0
        early = -(arrival_max - arrival_min) - (max(0.0, own_hold - args.target) if not math.isinf(own_hold) else 0.0)
        shifts[(port, edge)] = (late, early)

    args.out.mkdir(parents=True, exist_ok=True)
    name = f"{args.level}_{args.corner}"
    for which, suffix in ((0, ""), (1, "_early")):
        result, moved = shifted(text, shifts, which)
        arcs = text.count("timing_type : rising_edge;")
        if len(moved) != 2 * arcs:
            sys.exit(f"bounded views: {view} has {arcs} clock-to-output arcs, {len(moved)} edges were moved")
        result = result.replace(f"library ({name}) {{", f"library ({name}{suffix}) {{", 1)
        header = (f"/* generated by flow/common/bounded_views.py from {view.name} and {args.bounds.name}: "
                  f"{'late' if which == 0 else 'early'} arcs, target {args.target:g} ps */\n")
        (args.out / f"{name}{suffix}.lib").write_text(header + result)
        deltas = [shift[which] for shift in shifts.values()]
        print(f"BOUNDED-VIEW {name}{suffix}: {len(moved)} arc edges moved, {min(deltas):+.1f} to {max(deltas):+.1f} ps")


if __name__ == "__main__":
    main()
