#!/usr/bin/env python3
# Floorplan picture from the layout's shapes

import argparse

import klayout.db as db
import klayout.lay as lay

# Unit colours in legend order
UNITS = [
    ("port", "Port pipelines", 0xD55E00),
    ("stream", "Stream registers", 0x0072B2),
    ("wrap", "Wrap tracker", 0x56B4E9),
    ("cache", "Snoop caches", 0x009E73),
    ("forward", "Forward queues and merge", 0xE69F00),
    ("fill", "Fill input", 0xCC79A7),
    ("config", "Configuration, ranges, BIST", 0x7A4FA0),
    ("other", "Buffers, clock tree, other", 0xC4C4C4),
    ("spare", "Spare cells, groups ringed", 0xE00000),
]
MACRO_COLOUR = 0x6E7B8B
PIN_COLOUR = 0x202020
STRAP_COLOUR = 0x9CA8C0
TEXT_COLOUR = 0x202020
WIDTH_PIXELS = 900


def read_shapes(path):
    shapes = []
    with open(path) as stream:
        for line in stream:
            kind, name, *coords = line.split()
            shapes.append((kind, name, [int(value) for value in coords]))
    return shapes


def add_layer(view, layout, index, name, colour, dither=0, frame=None):
    layer = layout.layer(index, 0, name)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = dither
    properties.width = 1
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
    return layer


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan with cells coloured by unit")
    parser.add_argument("shapes", help="shape list written by layout_picture.tcl")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=WIDTH_PIXELS, help="picture width in pixels")
    args = parser.parse_args()

    # Read the shapes
    shapes = read_shapes(args.shapes)
    settings = {kind: coords for kind, _, coords in shapes if kind in ("die", "dbu")}
    die = db.Box(*settings["die"])
    layout = db.Layout()
    layout.dbu = 1.0 / settings["dbu"][0]
    top = layout.create_cell("orpine_sf")

    # Set up a white view with fixed-size text
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#202020")
    view.set_config("default-text-size", "0")
    view.set_config("text-font", "0")
    view.set_config("bitmap-oversampling", "1")

    # Create the layers, the last listed drawn on top
    view.show_layout(layout, False)
    view.clear_layers()
    layers = {}
    layers["die"] = add_layer(view, layout, 1, "die", 0x808080, dither=1, frame=0x404040)
    for index, (unit, _, colour) in enumerate(UNITS):
        layers[unit] = add_layer(view, layout, 10 + index, unit, colour)
    layers["macro"] = add_layer(view, layout, 80, "macros", MACRO_COLOUR, frame=0x303030)
    layers["strap"] = add_layer(view, layout, 88, "straps", STRAP_COLOUR, dither=1)
    layers["pin"] = add_layer(view, layout, 90, "pins", PIN_COLOUR)
    layers["text"] = add_layer(view, layout, 100, "text", TEXT_COLOUR)
    layers["group"] = add_layer(view, layout, 95, "spare groups", 0xE00000, dither=1)
    layers["wire"] = add_layer(view, layout, 96, "changed nets", 0x000000)
    layers["used"] = add_layer(view, layout, 97, "spares taken", 0x00C000, frame=0x006000)

    # Draw the die, cells, macros, straps and pins
    top.shapes(layers["die"]).insert(die)
    pin_length = int(1.5 * settings["dbu"][0])
    pin_width = int(0.3 * settings["dbu"][0])
    for kind, name, coords in shapes:
        box = db.Box(*coords) if len(coords) == 4 else None
        if kind == "cell":
            top.shapes(layers[name]).insert(box)
        elif kind == "macro":
            top.shapes(layers["macro"]).insert(box)
        elif kind == "wire":
            # Widen the changed nets' wires so that they show at the picture's scale
            top.shapes(layers["wire"]).insert(box.enlarged(int(0.15 * settings["dbu"][0])))
        elif kind == "used":
            top.shapes(layers["used"]).insert(box.enlarged(int(0.3 * settings["dbu"][0])))
        elif kind == "group":
            # Ring each spare group well outside its cells, so that it stands out at the picture's scale
            top.shapes(layers["group"]).insert(box.enlarged(int(2.0 * settings["dbu"][0])))
        elif kind == "strap":
            # Draw the straps as centre lines to keep the cells readable under them
            centre = box.center()
            if box.width() > box.height():
                line = db.Edge(box.left, centre.y, box.right, centre.y)
            else:
                line = db.Edge(centre.x, box.bottom, centre.x, box.top)
            top.shapes(layers["strap"]).insert(line)
        elif kind == "pin":
            # Stretch each pin into a tick across the die edge, because the pin shapes are too small to see
            centre = box.center()
            half = max(pin_width, min(box.width(), box.height())) // 2
            if box.bottom >= die.top - pin_length:
                tick = db.Box(centre.x - half, die.top, centre.x + half, die.top + pin_length)
            elif box.top <= die.bottom + pin_length:
                tick = db.Box(centre.x - half, die.bottom - pin_length, centre.x + half, die.bottom)
            elif box.left <= die.left + pin_length:
                tick = db.Box(die.left - pin_length, centre.y - half, die.left, centre.y + half)
            else:
                tick = db.Box(die.right, centre.y - half, die.right + pin_length, centre.y + half)
            top.shapes(layers["pin"]).insert(tick)

    # Draw the legend under the die
    micron = settings["dbu"][0]
    columns = 3
    column_width = die.width() // columns
    row_height = int(4.5 * micron)
    swatch = int(2.5 * micron)
    legend_top = die.bottom - int(4 * micron)
    used = {name for kind, name, _ in shapes if kind == "cell"}
    entries = [(unit, label) for unit, label, _ in UNITS if unit != "spare" or unit in used]
    entries += [("macro", "Snoop cache macros"), ("strap", "M8 and M9 power straps"), ("pin", "Signal pins")]
    kinds = {kind for kind, _, _ in shapes}
    if "wire" in kinds:
        entries.append(("wire", "Nets that the change routed"))
    if "used" in kinds:
        entries.append(("used", "Spares that the change takes"))
    for index, (layer_name, label) in enumerate(entries):
        x = die.left + (index % columns) * column_width
        y = legend_top - (index // columns) * row_height
        if layer_name == "strap":
            top.shapes(layers["strap"]).insert(db.Edge(x, y - swatch // 2, x + swatch, y - swatch // 2))
            top.shapes(layers["strap"]).insert(db.Edge(x + swatch // 2, y - swatch, x + swatch // 2, y))
        else:
            top.shapes(layers[layer_name]).insert(db.Box(x, y - swatch, x + swatch, y))
        text = db.Text(label, db.Trans(x + swatch + int(1.0 * micron), y - swatch // 2))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(text)
    legend_bottom = legend_top - ((len(entries) + columns - 1) // columns) * row_height

    # Save the picture
    view.max_hier()
    margin = int(2 * micron)
    area = db.Box(die.left - margin, legend_bottom, die.right + margin, die.top + pin_length + margin)
    height = round(args.width * area.height() / area.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, area.to_dtype(layout.dbu), False)
    print(f"Picture: {args.png}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
