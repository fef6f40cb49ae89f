#!/usr/bin/env python3
# Power of a sign-off run split into macros and standard cells by threshold voltage

import argparse
import csv
import sys

GROUPS = ("SLVT", "RVT", "LVT")


def group_of(cell):
    if cell.startswith("fakeregfile"):
        return "macros"
    for suffix, name in (("_SL", "SLVT"), ("_R", "RVT"), ("_L", "LVT")):
        if cell.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Split a power check's instance table by macros and threshold voltage")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--macro-mw", type=float, required=True, help="power counted for each macro as the estimate")
    parser.add_argument("--prefix", default="", help="also sum the instances whose names start with this")
    args = parser.parse_args()

    # Sum the table
    leakage = dict.fromkeys(GROUPS + ("macros",), 0.0)
    total = dict.fromkeys(GROUPS + ("macros",), 0.0)
    macros = 0
    picked = {"count": 0, "total": 0.0, "leakage": 0.0}
    with open(args.table) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows or "leakage_w" not in rows[0]:
        sys.exit(f"ERROR: {args.table} has no instance rows with leakage")
    for row in rows:
        group = group_of(row["cell"])
        if group is None:
            sys.exit(f"ERROR: no threshold voltage in cell {row['cell']} of {row['instance']}")
        leakage[group] += float(row["leakage_w"])
        total[group] += float(row["total_w"])
        macros += group == "macros"
        if args.prefix and row["instance"].startswith(args.prefix):
            picked["count"] += 1
            picked["total"] += float(row["total_w"])
            picked["leakage"] += float(row["leakage_w"])

    # Report in mW and uW
    estimate = macros * args.macro_mw * 1e-3
    cells = sum(total[group] for group in GROUPS)
    cell_leakage = sum(leakage[group] for group in GROUPS)
    everything = cells + total["macros"] + estimate
    print(f"Power: {everything * 1e3:.3f} mW in all")
    print(f"Macros: {macros}, estimate {estimate * 1e3:.2f} mW, Liberty leakage {leakage['macros'] * 1e3:.3f} mW")
    print(f"Cells: {cells * 1e3:.3f} mW, leakage {cell_leakage * 1e6:.1f} uW")
    for group in GROUPS:
        print(f"Cells {group}: {total[group] * 1e3:.3f} mW, leakage {leakage[group] * 1e6:.2f} uW")
    print(f"Cell leakage share: {100 * cell_leakage / everything:.3f}% of all power, "
          f"{100 * cell_leakage / cells:.3f}% of the cells' power")
    if args.prefix:
        print(f"Instances {args.prefix}*: {picked['count']}, {picked['total'] * 1e6:.1f} uW, "
              f"leakage {picked['leakage'] * 1e9:.1f} nW")


if __name__ == "__main__":
    main()
