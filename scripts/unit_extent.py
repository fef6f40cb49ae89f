#!/usr/bin/env python3
# Unit places and bump currents of a placed layout

import argparse
import csv
import math
import re
import sys
import tomllib

# Name the units of the top level as the RTL does
PORT_UNITS = ("u_port_in", "u_port_filter", "u_snoop_cache", "u_fwd_queue")
TOP_UNITS = ("u_stream", "u_wrap", "u_range", "u_fill_in", "u_cfg", "u_mbist", "u_fwd_merge", "u_reset_sync",
             "u_reset_select")
UNITS = tuple(f"slice[{port}].{unit}" for unit in PORT_UNITS for port in range(4)) + TOP_UNITS
TREE_PREFIXES = ("clkbuf_", "clkload")
SPARE_PREFIX = "spare_"


class InputError(Exception):
    pass


def unit_of(name):
    match = re.match(r"(slice\[[0-9]+\]\.[A-Za-z0-9_]+)\.", name) or re.match(r"(u_[A-Za-z0-9_]+)\.", name)
    return match.group(1) if match else None


def is_register(master):
    return re.match(r"(DFF|SDF)", master) is not None


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


# Read cell sizes and classes from LEF
def read_lef(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        master = None
        with stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words[:1] == ["CLASS"] and len(words) >= 2 and words[1] == "BLOCK":
                    blocks.add(master)
                elif master and words[:1] == ["SIZE"]:
                    match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
                    if not match:
                        raise InputError(f"{path}: SIZE line of {master} is not parsed: {line.strip()}")
                    sizes[master] = (float(match.group(1)), float(match.group(2)))
                elif master and words == ["END", master]:
                    master = None
    if not sizes:
        raise InputError("the LEF files hold no cell sizes")
    return sizes, blocks


# Read the placed components of a DEF
def read_def(path, sizes):
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    scale = None
    die = None
    declared = None
    statements = []
    state = "header"
    pending = ""
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if state == "header":
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [float(value) for value in re.findall(r"-?[0-9.]+", text)]
                    die = points[:4]
                elif text.startswith("COMPONENTS"):
                    declared = int(text.split()[1])
                    state = "components"
                continue
            if state == "components":
                if text.startswith("END COMPONENTS"):
                    state = "done"
                    break
                pending = f"{pending} {text}".strip()
                if pending.endswith(";"):
                    statements.append((number, pending))
                    pending = ""
    if scale is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA line")
    if state != "done":
        raise InputError(f"{path} ends before END COMPONENTS")
    if pending:
        raise InputError(f"{path}: component statement not closed: {pending[:80]}")

    cells = []
    for number, statement in statements:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", statement)
        if not match:
            raise InputError(f"{path} line {number}: component not parsed: {statement[:80]}")
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s+(\S+)", match.group(3))
        if not place:
            raise InputError(f"{path} line {number}: {name} is not placed")
        if master not in sizes:
            raise InputError(f"{path} line {number}: no LEF size for {master} of {name}")
        width, height = sizes[master]
        if place.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = float(place.group(2)) / scale + width / 2
        y = float(place.group(3)) / scale + height / 2
        cells.append({"name": name, "master": master, "x": x, "y": y, "area": width * height})
    if declared != len(cells):
        raise InputError(f"{path} declares {declared} components but holds {len(cells)}")
    print(f"unit_extent: read {len(cells)} components of {path}", file=sys.stderr)
    return cells, [value / scale for value in die]


# Print each unit's cells and the extent of its registers
def command_units(args):
    sizes, blocks = read_lef(args.lef)
    cells, _ = read_def(args.def_file, sizes)
    groups = {unit: [] for unit in UNITS}
    others = {"spare groups": [], "unnamed logic and buffers": [], "macros": [], "taps": []}
    for cell in cells:
        unit = unit_of(cell["name"])
        if cell["master"] in blocks:
            others["macros"].append(cell)
        elif cell["master"].startswith("TAPCELL"):
            others["taps"].append(cell)
        elif cell["name"].startswith(SPARE_PREFIX):
            others["spare groups"].append(cell)
        elif unit in groups:
            groups[unit].append(cell)
        elif unit is not None:
            raise InputError(f"{cell['name']} belongs to unit {unit}, which is not a unit of the top level")
        else:
            others["unnamed logic and buffers"].append(cell)

    # Print the units, then fail on a unit that the layout lacks
    empty = [unit for unit in UNITS if not groups[unit]]
    print(f"{'unit':26s} {'cells':>6s} {'area um2':>9s} {'regs':>5s}  registers x (um)   registers y (um)")
    for unit in UNITS:
        registers = [cell for cell in groups[unit] if is_register(cell["master"])]
        area = sum(cell["area"] for cell in groups[unit])
        if registers:
            xs = [cell["x"] for cell in registers]
            ys = [cell["y"] for cell in registers]
            extent = (f"{percentile(xs, 0.02):7.1f} to {percentile(xs, 0.98):5.1f}  "
                      f"{percentile(ys, 0.02):6.1f} to {percentile(ys, 0.98):5.1f}")
        else:
            extent = "no registers"
        print(f"{unit:26s} {len(groups[unit]):6d} {area:9.1f} {len(registers):5d}  {extent}")
    for name, members in others.items():
        print(f"{'(' + name + ')':26s} {len(members):6d} {sum(cell['area'] for cell in members):9.1f}")
    if empty:
        print(f"UNIT EXTENT FAIL: no cells of {', '.join(empty)}")
        return 1
    print(f"UNIT EXTENT PASS: {len(UNITS)} units, registers as the 2nd to 98th percentile of their centres")
    return 0


# Read the bump columns of each rail from a sign-off configuration
def read_bumps(path):
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    sources = config.get("power", {}).get("sources", {})
    bumps = {}
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            raise InputError(f"{path} gives no bumps for {net}")
        bumps[net] = sorted({float(point[1]) for point in points})
    return bumps


# Sum the earlier layout's power by unit, with the clock tree and the macros apart
def read_power(path):
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read power table {path}: {error}")
    unit_watts = {}
    instance_watts = {}
    tree = 0.0
    macro_leakage = []
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path} has an unexpected header: {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise InputError(f"{path} line {number} is not parsed: {row}")
            name = row[0].replace("\\", "")
            watts = float(row[5])
            if row[1].startswith("fakeregfile"):
                macro_leakage.append(float(row[4]))
            elif name.startswith(TREE_PREFIXES):
                tree += watts
            else:
                unit = unit_of(name) or "top"
                unit_watts[unit] = unit_watts.get(unit, 0.0) + watts
                instance_watts[name] = watts
    if len(macro_leakage) != 8 or tree == 0.0:
        raise InputError(f"{path} holds {len(macro_leakage)} macros and {tree * 1e3:.2f} mW of clock tree")
    return unit_watts, instance_watts, tree, macro_leakage


# Share the power over the placed cells and give each cell's current to its nearest bump of each rail
def command_bumps(args):
    sizes, blocks = read_lef(args.lef)
    cells, die = read_def(args.def_file, sizes)
    bumps = read_bumps(args.config)
    unit_watts, instance_watts, tree, macro_leakage = read_power(args.power)
    print(f"unit_extent: {sum(unit_watts.values()) * 1e3:.2f} mW of cells, {tree * 1e3:.2f} mW of clock tree and "
          f"{len(macro_leakage)} macros from {args.power}", file=sys.stderr)

    # Group the loads as the grid screen does
    # Spare cells draw nearly nothing until a change uses them, and the unit 'top' holds every unnamed cell. A cell
    # that the table names takes its own figure, and the rest of its unit goes by area to the cells the table lacks.
    loads = []
    unit_area = {}
    rest_watts = dict(unit_watts)
    rest_area = {}
    for cell in cells:
        if cell["master"] in blocks:
            cell["unit"] = "macro"
        elif cell["master"].startswith("TAPCELL") or cell["name"].startswith(SPARE_PREFIX):
            continue
        else:
            unit = unit_of(cell["name"]) or "top"
            cell["unit"] = unit if unit in unit_watts else "top"
            unit_area[cell["unit"]] = unit_area.get(cell["unit"], 0.0) + cell["area"]
            if cell["name"] in instance_watts:
                rest_watts[cell["unit"]] -= instance_watts[cell["name"]]
            else:
                rest_area[cell["unit"]] = rest_area.get(cell["unit"], 0.0) + cell["area"]
        loads.append(cell)
    missing = [unit for unit in unit_watts if unit not in unit_area]
    if missing:
        raise InputError(f"units of the power table with no cells in the layout: {', '.join(missing)}")

    # Give each cell its unit's power by area, each macro its estimate, and each clock pin a share of the tree
    macro_watts = args.macro_mw * 1e-3 + sum(macro_leakage) / len(macro_leakage)
    pins = sum(1 for cell in loads if is_register(cell["master"])) + 2 * sum(1 for cell in loads
                                                                              if cell["unit"] == "macro")
    for cell in loads:
        if cell["unit"] == "macro":
            cell["watts"] = macro_watts + 2 * tree / pins
        else:
            unit = cell["unit"]
            if cell["name"] not in instance_watts:
                cell["watts"] = rest_watts[unit] * cell["area"] / rest_area[unit]
            elif unit in rest_area:
                cell["watts"] = instance_watts[cell["name"]]
            else:
                cell["watts"] = instance_watts[cell["name"]] + rest_watts[unit] * cell["area"] / unit_area[unit]
            if is_register(cell["master"]):
                cell["watts"] += tree / pins
    total = sum(cell["watts"] for cell in loads)
    print(f"Power: {total * 1e3:.2f} mW at the peak, {total * args.scale * 1e3:.2f} mW at {args.scale:g} times")

    # Report power by band between bump columns
    edges = sorted({0.0, die[2], *bumps["VDD"], *bumps["VSS"]})
    for low, high in zip(edges, edges[1:]):
        watts = sum(cell["watts"] for cell in loads if low <= cell["x"] < high)
        print(f"Band x = {low:5.1f} to {high:5.1f} um: {watts * 1e3:6.2f} mW")

    # Report each bump's current and its moment, the sum of current times x distance on each side
    for net in ("VDD", "VSS"):
        for column in bumps[net]:
            sides = {"west": [0.0, 0.0, 0.0], "east": [0.0, 0.0, 0.0]}
            macros = [0, 0.0]
            for cell in loads:
                nearest = min(bumps[net], key=lambda x: (abs(cell["x"] - x), x))
                if nearest != column:
                    continue
                amps = cell["watts"] * args.scale / args.supply
                if cell["unit"] == "macro":
                    macros[0] += 1
                    macros[1] += amps
                side = sides["west" if cell["x"] < column else "east"]
                distance = abs(cell["x"] - column)
                side[0] += amps
                side[1] += amps * distance
                side[2] = max(side[2], distance)
            amps = sides["west"][0] + sides["east"][0]
            print(f"Bump {net} x = {column:5.1f} um: {amps * 1e3:6.2f} mA at {args.scale:g} times the peak, "
                  f"{macros[0]} macros {macros[1] * 1e3:5.2f} mA; "
                  + "; ".join(f"{side} {values[0] * 1e3:5.2f} mA, moment {values[1] * 1e3:6.0f} mA um, "
                              f"farthest {values[2]:5.1f} um" for side, values in sides.items()))
    print("BUMP CURRENTS PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Unit places and bump currents of a placed layout")
    commands = parser.add_subparsers(dest="command", required=True)
    units = commands.add_parser("units", help="cells, area and register extent of each unit")
    bumps = commands.add_parser("bumps", help="current of each bump, from an earlier layout's power by unit")
    for command in (units, bumps):
        command.add_argument("def_file", metavar="DEF", help="placed layout")
        command.add_argument("--lef", action="append", required=True, help="LEF with cell sizes, repeatable")
    bumps.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run at the peak workload")
    bumps.add_argument("--config", required=True, help="sign-off configuration with the bumps under [power]")
    bumps.add_argument("--macro-mw", type=float, required=True, help="power counted for each macro as the estimate")
    bumps.add_argument("--scale", type=float, default=1.25, help="multiple of the peak power")
    bumps.add_argument("--supply", type=float, default=0.70, help="supply in volts")
    args = parser.parse_args()
    try:
        status = command_units(args) if args.command == "units" else command_bumps(args)
    except (InputError, ValueError) as error:
        print(f"ERROR: {error}")
        print("UNIT EXTENT FAIL" if args.command == "units" else "BUMP CURRENTS FAIL")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
