#!/usr/bin/env python3
"""Tile timing views against flat timing at the tile ports."""

import argparse
import csv
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"views: FAILED: {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"can't read {path}: {error}")
    expected = ["pin", "direction", "setup_ps", "setup_through", "hold_ps", "hold_through"]
    if not rows or list(rows[0].keys()) != expected:
        fail(f"{path} has no rows or unexpected columns")
    table = {}
    for row in rows:
        for side in ("setup", "hold"):
            value = row[f"{side}_ps"]
            if value != "none":
                try:
                    float(value)
                except ValueError:
                    fail(f"unparsed slack '{value}' in {path}")
            if row[f"{side}_through"] not in ("registers", "port", "none"):
                fail(f"unparsed path ends '{row[f'{side}_through']}' in {path}")
        table[row["pin"]] = row
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--view", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    arguments = parser.parse_args()

    view = read_table(arguments.view)
    flat = read_table(arguments.flat)
    if set(view) != set(flat):
        only = sorted(set(view) ^ set(flat))
        fail(f"{len(only)} pins are in one analysis only, such as {only[0]}")

    # Compare each port group, view minus flat
    # A positive difference, on setup as on hold, means that the view
    # promises more slack than the tile's netlist gives.
    groups = defaultdict(list)
    compared = 0
    for pin, row in view.items():
        # The clock pin starts the view's arcs, and in the netlist it is part of the tree
        if pin.endswith("/clk"):
            continue
        for side in ("setup", "hold"):
            view_slack = row[f"{side}_ps"]
            flat_slack = flat[pin][f"{side}_ps"]
            if view_slack == "none" and flat_slack == "none":
                continue
            if "none" in (view_slack, flat_slack):
                fail(f"{pin} is timed for {side} in one analysis only")
            port = re.sub(r"^u_tile_\d+/", "", pin)
            port = re.sub(r"\[\d+\]$", "[*]", port)
            through = "port" if "port" in (row[f"{side}_through"], flat[pin][f"{side}_through"]) else "registers"
            groups[(side, row["direction"], port, through)].append(
                (float(view_slack) - float(flat_slack), pin))
            compared += 1
    if compared == 0:
        fail("no tile pin is timed")

    print(f"views: {arguments.corner}, {compared} slacks at {len(view)} tile pins, view minus flat in ps")
    print(f"views: {'check':6} {'direction':9} {'port':16} {'paths to':9} {'count':>5} {'min':>8} {'max':>8}  worst pin")
    worst = 0.0
    worst_pin = ""
    for (side, direction, port, through), values in sorted(groups.items()):
        values.sort()
        low, high = values[0], values[-1]
        print(f"views: {side:6} {direction:9} {port:16} {through:9} {len(values):5d} {low[0]:8.2f} {high[0]:8.2f}  "
              f"{high[1]}")
        if through != "registers":
            continue
        if high[0] > worst:
            worst, worst_pin = high
    print(f"views: {arguments.corner}, the view is at most {worst:.2f} ps optimistic on register paths"
          + (f" (at {worst_pin})" if worst_pin else ""))
    print("views: paths that start or end at a top-level port are listed, not judged: "
          "their budgets count from a reference register that differs between the analyses")
    if worst > arguments.tolerance:
        fail(f"the view is {worst:.2f} ps optimistic at {worst_pin}, above {arguments.tolerance} ps")
    print(f"views: {arguments.corner} view within {arguments.tolerance} ps of flat timing, or pessimistic")


if __name__ == "__main__":
    main()
