#!/usr/bin/env python3
# Spare-group reach estimate of a lattice

import argparse
import math
import re
import sys


def read_macro_size(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise ValueError(f"{path} has no SIZE line")


def pair_boxes(args, width, height):
    pairs = []
    for index in range(args.pairs):
        west_x0 = args.pair_x + index * args.pair_pitch
        east_x0 = west_x0 + width + args.channel
        y0 = args.macro_y if args.macro_y is not None else args.core[1]
        pairs.append(((west_x0, west_x0 + width, y0, y0 + height), (east_x0, east_x0 + width, y0, y0 + height)))
    return pairs


# Lay the lattice as the layout script does
# Rows run down from the north edge, every second row is shifted by half a pitch, points over a pair and its
# keep-out are dropped, each pair gets one group in its channel, and a corner too far from every group gets one.
def lattice(args, pairs):
    core_x0, core_y0, core_x1, core_y1 = args.core
    blocked = [(west[0] - args.keep_out, east[1] + args.keep_out, core_y0, max(west[3], east[3]) + args.keep_out)
               for west, east in pairs]
    centres = []
    row = 0
    y = core_y1 - args.north
    while y > core_y0:
        x = core_x0 + args.west + (args.group_pitch / 2) * (row % 2)
        while x < core_x1:
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, x1, y0, y1 in blocked):
                centres.append((x, y))
            x += args.group_pitch
        y -= args.row_pitch
        row += 1
    for west, east in pairs:
        centres.append(((west[1] + east[0]) / 2, (west[2] + west[3]) / 2))
    for point in args.extra:
        centres.append(point)

    # Add a group inside each corner that the lattice leaves too far
    if args.corner_reach is not None:
        corners = ((core_x1, core_y1, -1, -1), (core_x0, core_y1, 1, -1), (core_x1, core_y0, -1, 1),
                   (core_x0, core_y0, 1, 1))
        for x, y, east_west, north_south in corners:
            if min(abs(x - cx) + abs(y - cy) for cx, cy in centres) <= args.corner_reach:
                continue
            x += east_west * args.west
            y += north_south * args.north
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, x1, y0, y1 in blocked):
                centres.append((x, y))
    return centres


# Sample the rows that placement can use
# The grid starts at the south-west corner of the core. Points inside a macro or its halo hold no cell and are left
# out. The corners are reported apart, below.
def free_points(args, pairs):
    core_x0, core_y0, core_x1, core_y1 = args.core
    halo_x, halo_y = args.halo
    keep_out = [(box[0] - halo_x, box[1] + halo_x, box[2] - halo_y, box[3] + halo_y)
                for pair in pairs for box in pair]
    columns = [core_x0 + i * args.step for i in range(int(math.floor((core_x1 - core_x0) / args.step)) + 1)]
    rows = [core_y0 + j * args.step for j in range(int(math.floor((core_y1 - core_y0) / args.step)) + 1)]
    points = []
    for y in rows:
        for x in columns:
            if is_free(x, y, keep_out):
                points.append((x, y))
    return points, keep_out


def is_free(x, y, keep_out):
    return not any(x0 < x < x1 and y0 < y < y1 for x0, x1, y0, y1 in keep_out)


def point(text):
    x, y = text.split(",")
    return float(x), float(y)


def main():
    parser = argparse.ArgumentParser(description="Estimate the Manhattan reach from the free core to the nearest "
                                     "spare group of a staggered lattice.")
    parser.add_argument("--core", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--lef", help="macro LEF, for the macro size")
    parser.add_argument("--macro", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pairs", type=int, default=4)
    parser.add_argument("--pair-x", type=float, required=True, help="west edge of the first pair")
    parser.add_argument("--pair-pitch", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True, help="space between the two macros of a pair")
    parser.add_argument("--macro-y", type=float, help="south edge of the macros (default: the core's)")
    parser.add_argument("--halo", nargs=2, type=float, default=(1.0, 2.0), metavar=("X", "Y"))
    parser.add_argument("--row-pitch", type=float, required=True)
    parser.add_argument("--group-pitch", type=float, required=True)
    parser.add_argument("--north", type=float, required=True, help="first row below the core's north edge")
    parser.add_argument("--west", type=float, required=True, help="first group inside the core's west edge")
    parser.add_argument("--keep-out", type=float, default=2.0, help="lattice keep-out around each pair")
    parser.add_argument("--corner-reach", type=float, help="largest reach from a core corner before a group is added")
    parser.add_argument("--extra", type=point, action="append", default=[], metavar="X,Y")
    parser.add_argument("--group-area", type=float, default=2.1, help="cell area of one group in um2")
    parser.add_argument("--step", type=float, default=1.0)
    parser.add_argument("--worst", type=float, help="worst reach bar in um")
    parser.add_argument("--percentile", type=float, help="95th percentile reach bar in um")
    args = parser.parse_args()

    # Find the macro size
    if args.lef:
        width, height = read_macro_size(args.lef)
    elif args.macro:
        width, height = args.macro
    else:
        parser.error("give --lef or --macro")
    print(f"spare reach: macro {width:.3f} x {height:.3f} um, {args.pairs} pairs from x = {args.pair_x:.3f} um "
          f"at {args.pair_pitch:.3f} um pitch, channel {args.channel:.3f} um")

    # Lay the lattice and sample the core
    pairs = pair_boxes(args, width, height)
    if pairs and max(east[1] for _, east in pairs) > args.core[2]:
        print("spare reach: FAIL, the pairs run past the core's east edge")
        return 1
    centres = lattice(args, pairs)
    points, keep_out = free_points(args, pairs)
    if not centres or not points:
        print("spare reach: FAIL, no groups or no free core")
        return 1
    print(f"spare reach: {len(centres)} groups, {len(points)} sample points at {args.step:.1f} um")
    for index, (x, y) in enumerate(centres):
        print(f"  group {index:02d} at ({x:7.2f}, {y:6.2f}) um")

    # Measure the reach of every point
    reach = []
    for x, y in points:
        distance, where = min((abs(x - cx) + abs(y - cy), (x, y)) for cx, cy in centres)
        reach.append((distance, where))
    reach.sort()
    worst, (worst_x, worst_y) = reach[-1]
    percentile = reach[int(math.ceil(0.95 * len(reach))) - 1][0]
    core_area = (args.core[2] - args.core[0]) * (args.core[3] - args.core[1])
    spare_area = args.group_area * len(centres)
    print(f"spare reach: worst {worst:.2f} um at ({worst_x:.2f}, {worst_y:.2f}), 95th percentile {percentile:.2f} um")
    print(f"spare reach: {spare_area:.1f} um2 of spares, {100 * spare_area / core_area:.2f}% of the "
          f"{core_area:.1f} um2 core")
    for x, y, name in ((args.core[0], args.core[1], "south-west"), (args.core[2], args.core[1], "south-east"),
                       (args.core[0], args.core[3], "north-west"), (args.core[2], args.core[3], "north-east")):
        nearest = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        note = "" if is_free(x, y, keep_out) else ", in a macro halo"
        print(f"  {name} corner reach {nearest:.2f} um{note}")

    # Hold the estimate to the bars when they are given
    failed = False
    if args.worst is not None and worst > args.worst:
        print(f"spare reach: FAIL, worst {worst:.2f} um is above {args.worst:.1f} um")
        failed = True
    if args.percentile is not None and percentile > args.percentile:
        print(f"spare reach: FAIL, 95th percentile {percentile:.2f} um is above {args.percentile:.1f} um")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
