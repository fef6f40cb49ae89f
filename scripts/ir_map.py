#!/usr/bin/env python3
# Static IR drop maps at 1.25 times peak

import argparse
import csv
import math
import os
import pathlib
import re
import struct
import sys
import zlib

import numpy

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUMPS = {
    "VDD": [(x, y) for x in (25.0, 125.0) for y in (25.0, 75.0)],
    "VSS": [(x, y) for x in (75.0, 175.0) for y in (25.0, 75.0)],
}
COLUMNS = ("Instance", "X location", "Y location", "Voltage")
PIXELS_PER_UM = 5
BIN_UM = 1.0

# 5x7 glyphs for the labels
GLYPHS = {
    " ": ["00000"] * 7,
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "z": ["00000", "00000", "11111", "00010", "00100", "01000", "11111"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "g": ["00000", "00000", "01111", "10001", "01111", "00001", "01110"],
    "h": ["10000", "10000", "10110", "11001", "10001", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "y": ["00000", "00000", "10001", "10001", "01111", "00001", "01110"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "b": ["10000", "10000", "10110", "11001", "10001", "10001", "11110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "k": ["10000", "10000", "10010", "10100", "11000", "10100", "10010"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01110", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
}

# Colour ramp from low to high drop
RAMP = numpy.array([
    [48, 18, 59], [65, 105, 225], [32, 190, 160], [170, 220, 50], [250, 180, 40], [200, 30, 20],
], dtype=float)


class InputError(Exception):
    pass


# Name a file by its path in the repository
# The build folder is a link out of the checkout, so a file is also looked up under the link's target.
def shown(path):
    absolute = pathlib.Path(os.path.abspath(path))
    for base, name in ((ROOT, pathlib.Path()), ((ROOT / "build").resolve(), pathlib.Path("build"))):
        for candidate in (absolute, absolute.resolve()):
            if candidate.is_relative_to(base):
                return str(name / candidate.relative_to(base))
    return str(path)


def read_voltages(path):
    if not path.is_file():
        raise InputError(f"missing voltage file {shown(path)}")
    points = []
    names = []
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in COLUMNS):
            raise InputError(f"{shown(path)} lacks the columns {', '.join(COLUMNS)}")
        for line, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise InputError(f"{shown(path)} line {line} is not a number: {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise InputError(f"{shown(path)} line {line} holds a value that is not finite")
            points.append((x, y, volts))
            names.append(row["Instance"])
    if not points:
        raise InputError(f"{shown(path)} holds no voltages")
    return numpy.array(points), names


def die_size(def_path, points):
    if def_path and def_path.is_file():
        with def_path.open() as stream:
            units = None
            for line in stream:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and units:
                    x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                    return x1 - x0, y1 - y0, shown(def_path)
                if line.startswith("COMPONENTS"):
                    break
    return math.ceil(points[:, 0].max()), math.ceil(points[:, 1].max()), "the extent of the voltage points"


def drop_grid(points, drops, width, height):
    columns = int(math.ceil(width / BIN_UM))
    rows = int(math.ceil(height / BIN_UM))
    grid = numpy.full((rows, columns), numpy.nan)
    xs = numpy.clip((points[:, 0] / BIN_UM).astype(int), 0, columns - 1)
    ys = numpy.clip((points[:, 1] / BIN_UM).astype(int), 0, rows - 1)
    order = numpy.argsort(drops)
    grid[ys[order], xs[order]] = drops[order]

    # Fill empty bins from their neighbours
    # Macros and the die margin have few pins, so their bins take the mean of the filled bins around them.
    for _ in range(max(rows, columns)):
        empty = numpy.isnan(grid)
        if not empty.any():
            break
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
        counts = numpy.sum(~numpy.isnan(neighbours), axis=0)
        sums = numpy.nansum(neighbours, axis=0)
        fill = empty & (counts > 0)
        grid[fill] = sums[fill] / counts[fill]
    return grid


def region_drops(points, drops, names, width, height, columns, rows):
    table = []
    column_of = numpy.clip((points[:, 0] / width * columns).astype(int), 0, columns - 1)
    row_of = numpy.clip((points[:, 1] / height * rows).astype(int), 0, rows - 1)
    for row in range(rows):
        for column in range(columns):
            inside = numpy.flatnonzero((column_of == column) & (row_of == row))
            region = {
                "name": f"{chr(ord('A') + column)}{row + 1}",
                "x": (width * column / columns, width * (column + 1) / columns),
                "y": (height * row / rows, height * (row + 1) / rows),
                "pins": len(inside),
                "worst": None,
                "mean": None,
                "at": None,
            }
            if len(inside):
                worst = inside[numpy.argmax(drops[inside])]
                region["worst"] = float(drops[worst])
                region["mean"] = float(drops[inside].mean())
                region["at"] = (names[worst], float(points[worst, 0]), float(points[worst, 1]))
            table.append(region)
    return table


def region_of(x, y, width, height, columns, rows):
    column = min(max(int(x / width * columns), 0), columns - 1)
    row = min(max(int(y / height * rows), 0), rows - 1)
    return f"{chr(ord('A') + column)}{row + 1}"


def colours(values, top):
    position = numpy.clip(values / top, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(RAMP) - 2)
    fraction = (position - low)[..., None]
    return (RAMP[low] * (1 - fraction) + RAMP[low + 1] * fraction).astype(numpy.uint8)


def draw_text(image, text, x, y, colour=(0, 0, 0), scale=2):
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale


def draw_ring(image, centre_x, centre_y, radius, colour, thickness):
    rows, columns = numpy.ogrid[:image.shape[0], :image.shape[1]]
    distance = numpy.sqrt((columns - centre_x) ** 2 + (rows - centre_y) ** 2)
    image[(distance <= radius) & (distance >= radius - thickness)] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw_map(path, rail, grid, width, height, top_mv, limit_mv, worst_mv, worst_pct, worst_xy, columns, rows, run=""):
    margin = 40
    legend = 190
    map_width = int(round(width * PIXELS_PER_UM))
    map_height = int(round(height * PIXELS_PER_UM))
    run_lines = 30 if run else 0
    image = numpy.full((map_height + 2 * margin + 50 + run_lines, map_width + legend + 2 * margin, 3), 255,
                       dtype=numpy.uint8)

    # Paint the drop, north up
    scaled = numpy.kron(grid, numpy.ones((int(PIXELS_PER_UM * BIN_UM),) * 2))[:map_height, :map_width]
    picture = colours(numpy.nan_to_num(scaled[::-1], nan=0.0), top_mv)
    image[margin + 30:margin + 30 + picture.shape[0], margin:margin + picture.shape[1]] = picture
    image[margin + 29, margin - 1:margin + map_width + 1] = 0
    image[margin + 30 + map_height, margin - 1:margin + map_width + 1] = 0
    image[margin + 29:margin + 31 + map_height, margin - 1] = 0
    image[margin + 29:margin + 31 + map_height, margin + map_width] = 0

    # Outline the regions of the table
    for column in range(1, columns):
        x = margin + int(round(width * column / columns * PIXELS_PER_UM))
        image[margin + 30:margin + 30 + map_height, x] = (150, 150, 150)
    for row in range(1, rows):
        y = margin + 30 + map_height - int(round(height * row / rows * PIXELS_PER_UM))
        image[y, margin:margin + map_width] = (150, 150, 150)
    for column in range(columns):
        x = margin + int(round(width * (column + 0.5) / columns * PIXELS_PER_UM)) - 5
        draw_text(image, chr(ord("A") + column), x, margin + 30 + map_height + 5, colour=(90, 90, 90))
    for row in range(rows):
        y = margin + 30 + map_height - int(round(height * (row + 0.5) / rows * PIXELS_PER_UM)) - 7
        draw_text(image, str(row + 1), margin - 18, y, colour=(90, 90, 90))

    # Mark the bumps that lie on the die
    for bump_x, bump_y in BUMPS[rail]:
        if bump_x >= width or bump_y >= height:
            continue
        centre_x = margin + bump_x * PIXELS_PER_UM
        centre_y = margin + 30 + (height - bump_y) * PIXELS_PER_UM
        draw_ring(image, centre_x, centre_y, 11, (0, 0, 0), 5)
        draw_ring(image, centre_x, centre_y, 9, (255, 255, 255), 2)

    # Mark the worst point with a cross
    centre_x = margin + worst_xy[0] * PIXELS_PER_UM
    centre_y = margin + 30 + (height - worst_xy[1]) * PIXELS_PER_UM
    pixel_rows, pixel_columns = numpy.ogrid[:image.shape[0], :image.shape[1]]
    across = pixel_columns - centre_x
    down = pixel_rows - centre_y
    near = (numpy.abs(across) <= 10) & (numpy.abs(down) <= 10)
    diagonal = numpy.minimum(numpy.abs(across - down), numpy.abs(across + down))
    image[near & (diagonal <= 3)] = (255, 255, 255)
    image[near & (diagonal <= 1.5)] = (0, 0, 0)

    # Title
    draw_text(image, f"{rail} drop at 1.25x peak  worst {worst_mv:.1f} mV ({worst_pct:.2f}%)", margin, 12)

    # Scale bar with the limit
    bar_left = margin + map_width + 30
    bar_top = margin + 30
    steps = numpy.linspace(top_mv, 0.0, map_height)[:, None]
    image[bar_top:bar_top + map_height, bar_left:bar_left + 24] = colours(numpy.repeat(steps, 24, axis=1), top_mv)
    for tick in range(6):
        value = top_mv * tick / 5
        row = bar_top + int(round((1 - tick / 5) * (map_height - 1)))
        image[row, bar_left + 24:bar_left + 30] = 0
        draw_text(image, f"{value:.0f}", bar_left + 34, max(row - 7, 0), scale=2)
    draw_text(image, "mV", bar_left, bar_top - 22)
    if limit_mv <= top_mv:
        row = bar_top + int(round((1 - limit_mv / top_mv) * (map_height - 1)))
        image[row - 1:row + 2, bar_left - 6:bar_left + 30] = 0
        image[row, bar_left + 30:bar_left + 96] = 0
        draw_text(image, "limit", bar_left + 100, row - 7)

    # Bump key
    key_y = margin + 30 + map_height + 40
    draw_ring(image, margin + 11, key_y, 11, (0, 0, 0), 5)
    draw_ring(image, margin + 11, key_y, 9, (255, 255, 255), 2)
    draw_text(image, f"{rail} bump", margin + 30, key_y - 7)
    draw_text(image, f"die {width:.0f} x {height:.0f} um", margin + 200, key_y - 7)
    draw_text(image, "x worst", margin + 460, key_y - 7)

    # Name the run that made the map
    if run:
        draw_text(image, run, margin, key_y + 23)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of each rail at 1.25 times peak power.")
    parser.add_argument("--ir", type=pathlib.Path, default=ROOT / "build/signoff/orpine_sf/ir",
                        help="folder with NET.voltage.csv from the sign-off")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path,
                        default=ROOT / "build/flow/results/asap7/orpine_sf/base/6_final.def",
                        help="layout for the die size")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build/checks/ir_map")
    parser.add_argument("--supply", type=float, default=0.70, help="supply in volts")
    parser.add_argument("--scale", type=float, default=1.25, help="load over the peak workload's")
    parser.add_argument("--limit-pct", type=float, default=3.0, help="the specification's limit, drawn on the scale")
    parser.add_argument("--columns", type=int, default=8, help="regions across the die, west to east")
    parser.add_argument("--rows", type=int, default=4, help="regions up the die, south to north")
    parser.add_argument("--run", default="", help="the run that made the drop, written under each map")
    arguments = parser.parse_args()

    # Read both rails
    rails = {}
    try:
        for rail in ("VDD", "VSS"):
            path = arguments.ir / f"{rail}.voltage.csv"
            points, names = read_voltages(path)
            volts = points[:, 2]
            drops = (arguments.supply - volts if rail == "VDD" else volts) * 1000.0 * arguments.scale
            if drops.min() < -0.05 * arguments.supply * 1000.0:
                raise InputError(f"{shown(path)} holds voltages beyond the {rail} supply; check --supply")
            rails[rail] = (points, drops, names)
            print(f"{rail}: read {len(points)} pins from {shown(path)}")
    except InputError as error:
        print(f"ERROR: {error}")
        print("IR MAP FAIL")
        return 1

    # Draw each rail on a common scale
    width, height, source = die_size(arguments.def_path, next(iter(rails.values()))[0])
    print(f"Die {width:.1f} x {height:.1f} um, from {source}")
    supply_mv = arguments.supply * 1000.0
    limit_mv = arguments.limit_pct / 100.0 * supply_mv
    top_mv = 5.0 * math.ceil(max(max(drops.max() for _, drops, _ in rails.values()), limit_mv) / 5.0)
    arguments.out.mkdir(parents=True, exist_ok=True)
    summary = []
    tables = {}
    over = []
    print(f"| rail | worst drop at {arguments.scale}x peak | of {arguments.supply:.2f} V | at | map |")
    for rail, (points, drops, names) in rails.items():
        worst = int(numpy.argmax(drops))
        worst_mv = float(drops[worst])
        worst_pct = worst_mv / supply_mv * 100.0
        worst_xy = (float(points[worst, 0]), float(points[worst, 1]))
        grid = drop_grid(points, drops, width, height)
        png = arguments.out / f"{rail}.png"
        draw_map(png, rail, grid, width, height, top_mv, limit_mv, worst_mv, worst_pct, worst_xy,
                 arguments.columns, arguments.rows, arguments.run)
        region = region_of(*worst_xy, width, height, arguments.columns, arguments.rows)
        summary.append(f"{rail}: worst {worst_mv:.1f} mV ({worst_pct:.2f}%) at x = {worst_xy[0]:.2f} um, "
                       f"y = {worst_xy[1]:.2f} um, region {region}, pin {names[worst]}")
        tables[rail] = region_drops(points, drops, names, width, height, arguments.columns, arguments.rows)
        if worst_pct > arguments.limit_pct:
            over.append(f"{rail} {worst_pct:.2f}%")
        print(f"| {rail} | {worst_mv:.1f} mV | {worst_pct:.2f}% | {names[worst]} ({worst_xy[0]:.1f}, {worst_xy[1]:.1f}) | {shown(png)} |")

    # Write the drop by region, north row first
    tile_width = width / arguments.columns
    tile_height = height / arguments.rows
    lines = [
        f"# IR drop at {arguments.scale} times peak by region, written by scripts/ir_map.py",
        f"Source: {shown(arguments.ir)}, drop at the peak workload times {arguments.scale}, of {arguments.supply:.2f} V",
        *([f"Run: {arguments.run}"] if arguments.run else []),
        f"Limit: {arguments.limit_pct:.1f}% of the supply ({limit_mv:.1f} mV) on each rail, the specification's",
        f"Regions: {arguments.columns} x {arguments.rows} of {tile_width:.2f} x {tile_height:.2f} um on the "
        f"{width:.1f} x {height:.1f} um die, columns A to {chr(ord('A') + arguments.columns - 1)} west to east, "
        f"rows 1 to {arguments.rows} south to north",
        "",
        *summary,
    ]
    for rail, table in tables.items():
        lines += ["", f"{rail}: worst drop in mV by region, north at the top", ""]
        header = ["row, y um"] + [f"{chr(ord('A') + column)} {tile_width * column:.0f}-{tile_width * (column + 1):.0f}"
                                  for column in range(arguments.columns)]
        lines.append("| " + " | ".join(header) + " |")
        lines.append("|" + "---|" * len(header))
        for row in reversed(range(arguments.rows)):
            cells = [f"{row + 1} {tile_height * row:.0f}-{tile_height * (row + 1):.0f}"]
            for column in range(arguments.columns):
                region = table[row * arguments.columns + column]
                cells.append("none" if region["worst"] is None else f"{region['worst']:.1f}")
            lines.append("| " + " | ".join(cells) + " |")
    text = arguments.out / "drop.txt"
    text.write_text("\n".join(lines) + "\n")
    with (arguments.out / "regions.csv").open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["rail", "region", "x_min_um", "x_max_um", "y_min_um", "y_max_um", "pins", "worst_mv",
                         "worst_pct", "mean_mv", "worst_pin", "worst_x_um", "worst_y_um"])
        for rail, table in tables.items():
            for region in table:
                row = [rail, region["name"], *(f"{value:.2f}" for value in (*region["x"], *region["y"])), region["pins"]]
                if region["worst"] is None:
                    row += ["", "", "", "", "", ""]
                else:
                    name, x, y = region["at"]
                    row += [f"{region['worst']:.2f}", f"{region['worst'] / supply_mv * 100.0:.3f}",
                            f"{region['mean']:.2f}", name, f"{x:.2f}", f"{y:.2f}"]
                writer.writerow(row)
    print(f"Drop by region: {shown(text)} and {shown(arguments.out / 'regions.csv')}")

    # Judge against the limit
    print(f"The specification's limit is {arguments.limit_pct:.1f}% ({limit_mv:.1f} mV) at {arguments.scale}x peak.")
    if over:
        print(f"IR MAP FAIL: {', '.join(over)} over the limit")
        return 1
    print("IR MAP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
