#!/usr/bin/env python3
"""Spare marks on a layout picture"""

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Mark each spare group and flip-flop on a picture that frames the die")
    parser.add_argument("--image", required=True, help="the picture, which is marked in place")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF whose die the picture frames")
    parser.add_argument("--list", required=True, help="the spare list of the layout")
    parser.add_argument("--radius", type=float, default=0.02, help="mark radius as a share of the picture's width")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="the part of the die that the picture frames, um; the whole die if left out")
    parser.add_argument("--used", help="an ECO's mapping table: mark each spare that it takes, not the groups")
    args = parser.parse_args()

    # Read the die and the picture's size
    with open(args.def_file) as handle:
        head = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", head)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head)
    if not units or not die:
        sys.exit(f"marks: no UNITS or DIEAREA in {args.def_file}")
    x1, y1, x2, y2 = (int(value) / float(units.group(1)) for value in die.groups())
    if args.area:
        x1, y1, x2, y2 = args.area
    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())

    # Place a mark at each group's mean position and at each flip-flop
    # With a mapping table, each used spare is a group of its own
    used = None
    if args.used:
        with open(args.used) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            used = {dict(zip(header, line.rstrip("\n").split("\t")))["spare"] for line in handle if line.strip()}
    groups = {}
    flops = []
    with open(args.list) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if used is not None and row["instance"] not in used:
                continue
            point = (float(row["x"]), float(row["y"]))
            if row["kind"] == "flop":
                flops.append(point)
            else:
                groups.setdefault(row["instance"] if used is not None else row["group"], []).append(point)
    if used is not None and len(groups) + len(flops) != len(used):
        sys.exit(f"marks: {len(used) - len(groups) - len(flops)} spares of {args.used} are not in {args.list}")
    if not groups and not flops:
        sys.exit(f"marks: no spare in {args.list}")

    def pixel(point):
        return ((point[0] - x1) / (x2 - x1) * width, (y2 - point[1]) / (y2 - y1) * height)

    radius = args.radius * width
    draws = ["-fill", "none", "-strokewidth", f"{max(2.0, radius / 2.5):.1f}", "-stroke", "white"]
    for points in groups.values():
        x, y = pixel((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
        draws += ["-draw", f"rectangle {x - radius:.1f},{y - radius:.1f} {x + radius:.1f},{y + radius:.1f}"]
    draws += ["-stroke", "cyan"]
    for point in flops:
        x, y = pixel(point)
        draws += ["-draw", f"circle {x:.1f},{y:.1f} {x + radius:.1f},{y:.1f}"]
    subprocess.run(["convert", args.image] + draws + [args.image], check=True)
    print(f"marks: {len(groups)} groups as white squares and {len(flops)} flip-flops as cyan circles on {args.image}")


if __name__ == "__main__":
    main()
