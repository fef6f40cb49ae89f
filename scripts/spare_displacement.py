#!/usr/bin/env python3
# Displacement of placed cells between two layouts of one netlist

import argparse
import re
import statistics

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = 1000
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, cell, x, y = match.groups()
                    cells[name] = (cell, int(x) / units, int(y) / units)
    if not cells:
        raise SystemExit(f"ERROR: no placed components read from {path}")
    return cells


def summary(label, values):
    if not values:
        print(f"{label:44s} no cells")
        return
    ordered = sorted(values)
    p95 = ordered[min(len(ordered) - 1, int(0.95 * len(ordered)))]
    print(f"{label:44s} {len(values):6d} cells  mean {statistics.mean(values):6.2f} um  "
          f"95th {p95:6.2f} um  worst {ordered[-1]:6.2f} um")


def main():
    parser = argparse.ArgumentParser(description="Compare cell places of a layout with spares against one without")
    parser.add_argument("before", help="placed DEF without spares")
    parser.add_argument("after", help="placed DEF with spares")
    parser.add_argument("--radius", type=float, default=5.0, help="distance in um that counts as near a group")
    parser.add_argument("--paths", help="path-class log whose worst paths' ends are measured to the groups")
    args = parser.parse_args()

    # Read both layouts and find the group centres
    before = read_def(args.before)
    after = read_def(args.after)
    groups = {}
    for name, (_, x, y) in after.items():
        match = re.match(r"spare_g(\d+)_", name)
        if match:
            groups.setdefault(match.group(1), []).append((x, y))
    if not groups:
        raise SystemExit(f"ERROR: no spare groups in {args.after}")
    centres = [(statistics.mean(p[0] for p in points), statistics.mean(p[1] for p in points))
               for points in groups.values()]

    # Measure each cell that both layouts hold, by name
    # The scan hook numbers its enable buffers and chain end cells afresh in each layout, so those names don't match.
    skip = re.compile(r"^(TAP|FILLER|PHY|spare_g|scan_en_buffer_|scan_out_driver_)")
    moved, near, far = [], [], []
    for name, (cell, x, y) in after.items():
        if skip.match(name) or name not in before or cell.startswith("fakeregfile"):
            continue
        _, bx, by = before[name]
        distance = abs(x - bx) + abs(y - by)
        moved.append(distance)
        nearest = min(abs(bx - cx) + abs(by - cy) for cx, cy in centres)
        (near if nearest <= args.radius else far).append(distance)
    print(f"Displacement: {len(groups)} groups, cells within {args.radius} um (x plus y) of a group count as near")
    summary("all cells in both layouts", moved)
    summary(f"cells near a group", near)
    summary(f"cells farther away", far)

    # Measure the ends of each class's worst path to the nearest group
    if args.paths:
        line_format = re.compile(r"^PATHS (.+?)\s+(-?[\d.]+)\s+\d+\s+(\S+) -> (\S+)$")
        seen = set()
        with open(args.paths) as stream:
            lines = [line.rstrip() for line in stream if line.startswith("PATHS ") and "slack ps" not in line]
        if not lines:
            raise SystemExit(f"ERROR: no path classes in {args.paths}")
        for line in lines:
            match = line_format.match(line)
            if not match:
                raise SystemExit(f"ERROR: cannot read path line: {line}")
            label, slack, start, end = match.groups()
            if label in seen:
                continue
            seen.add(label)
            ends = []
            for pin in (start, end):
                name = pin.rsplit("/", 1)[0].replace("[", "\\[").replace("]", "\\]") if "/" in pin else None
                if name is None or name not in after:
                    ends.append("port")
                    continue
                _, x, y = after[name]
                ends.append(f"{min(abs(x - cx) + abs(y - cy) for cx, cy in centres):5.1f} um")
            print(f"Path: {label:54s} {float(slack):7.1f} ps  start {ends[0]:>8s}  end {ends[1]:>8s} from a group")


if __name__ == "__main__":
    main()
