#!/usr/bin/env python3
"""Masks that a metal-only change alters: the XOR of each drawn layer between two GDS files.

Usage: mask_diff.py BASE.gds CHANGED.gds LAYER_PROPERTIES.lyp OUT.csv

Every layer and datatype that holds shapes in either file is flattened in both and XORed; a drawn layer (datatype 0)
with any difference is a mask that changes, and other datatypes (pins, labels) are listed beside it. The table gives
the number of polygons and the area of the difference and the bounding box of the changes. Names come from the layer
properties file; a layer that it does not name is listed by its numbers.
"""
import re
import sys

import klayout.db as db


def drawn_layers(path):
    """Name and (layer, datatype) of each drawing layer in a KLayout layer properties file."""
    text = open(path).read()
    layers = []
    for block in re.findall(r'<properties>(.*?)</properties>', text, re.S):
        name = re.search(r'<name>([^<]*)</name>', block)
        source = re.search(r'<source>(\d+)/0@\d+</source>', block)
        if name and source:
            label = name.group(1).split()
            layers.append((label[3] if len(label) > 3 else name.group(1), int(source.group(1))))
    if not layers:
        raise SystemExit(f'mask_diff: no drawing layers in {path}')
    return layers


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def main():
    base_path, changed_path, lyp_path, out_path = sys.argv[1:5]
    base = db.Layout()
    base.read(base_path)
    changed = db.Layout()
    changed.read(changed_path)
    base_top = base.top_cell()
    changed_top = changed.top_cell()
    names = {number: name for name, number in drawn_layers(lyp_path)}
    pairs = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            if not layout.top_cell().bbox_per_layer(index).empty():
                info = layout.get_info(index)
                pairs.add((info.layer, info.datatype))
    rows = []
    for number, datatype in sorted(pairs):
        name = names.get(number, f'L{number}')
        before = region(base, base_top, number, datatype)
        after = region(changed, changed_top, number, datatype)
        difference = before ^ after
        difference.merge()
        area = difference.area() * base.dbu * base.dbu
        box = difference.bbox()
        where = '' if box.empty() else (f'{box.left * base.dbu:.3f} {box.bottom * base.dbu:.3f} '
                                         f'{box.right * base.dbu:.3f} {box.top * base.dbu:.3f}')
        state = 'changes' if difference.count() else 'same'
        rows.append((name, f'{number}/{datatype}', state, difference.count(), f'{area:.4f}', where))
        print(f'{name:8s} {number:4d}/{datatype:<3d}  {state:7s}  {difference.count():6d} polygons  {area:10.4f} um2  {where}')
    with open(out_path, 'w') as out:
        out.write('layer,gds_layer_datatype,state,difference_polygons,difference_um2,difference_bbox_um\n')
        for row in rows:
            out.write(','.join(str(value) for value in row) + '\n')
    changes = [row[0] for row in rows if row[2] == 'changes' and row[1].endswith('/0')]
    print(f'mask_diff: {len(changes)} masks change: {" ".join(changes) if changes else "none"}')


if __name__ == '__main__':
    main()
