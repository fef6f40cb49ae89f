#!/usr/bin/env python3
"""Cell count of a gate netlist"""

import argparse
import os
import pathlib
import re
import sys
from collections import Counter

STANDARD_CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<flavor>R|L|SL|SRAM)$")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "specparam", "defparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|\S")
ROOT = pathlib.Path(__file__).resolve().parent.parent


class NetlistError(Exception):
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


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def parse_modules(text):
    tokens = TOKEN.findall(strip_comments(text))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"expected 'module', found {tokens[position]!r}")
        name = tokens[position + 1]
        end = tokens.index("endmodule", position) if "endmodule" in tokens[position:] else -1
        if end < 0:
            raise NetlistError(f"module {name} has no endmodule")
        body = tokens[position + 2:end]
        header_end = body.index(";")
        modules[name] = parse_instances(name, body[header_end + 1:])
        position = end + 1
    if not modules:
        raise NetlistError("no module found")
    return modules


def parse_instances(module, tokens):
    instances = []
    statement = []
    depth = 0
    for token in tokens:
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        if token == ";" and depth == 0:
            instances.extend(parse_statement(module, statement))
            statement = []
        else:
            statement.append(token)
    if statement or depth:
        raise NetlistError(f"module {module} ends inside a statement")
    return instances


def parse_statement(module, statement):
    if not statement or statement[0] in DECLARATIONS:
        return []
    cell = statement[0]
    rest = statement[1:]
    if rest[:1] == ["#"]:
        rest = skip_group(module, rest[1:])
    if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")":
        raise NetlistError(f"module {module}: cannot read statement starting '{' '.join(statement[:6])}'")
    return [cell]


def skip_group(module, tokens):
    depth = 0
    for index, token in enumerate(tokens):
        depth += token == "("
        depth -= token == ")"
        if depth == 0:
            return tokens[index + 1:]
    raise NetlistError(f"module {module}: unbalanced parameter list")


def flatten(modules, top, macros):
    counts = Counter()
    stack = [(top, 1, (top,))]
    while stack:
        name, copies, path = stack.pop()
        for cell, number in Counter(modules[name]).items():
            if cell in modules:
                if cell in path:
                    raise NetlistError(f"module {cell} instantiates itself")
                stack.append((cell, copies * number, path + (cell,)))
            elif STANDARD_CELL.match(cell) or re.fullmatch(macros, cell):
                counts[cell] += copies * number
            else:
                raise NetlistError(f"unknown cell {cell} in module {name}")
    return counts


def classify(counts, macros):
    figures = Counter()
    for cell, number in counts.items():
        if re.fullmatch(macros, cell):
            figures["macros"] += number
            continue
        match = STANDARD_CELL.match(cell)
        base = match["base"]
        if base.startswith(("TAPCELL", "FILLER", "DECAP")):
            figures["physical_cells"] += number
            continue
        figures["cells"] += number
        figures[FLAVORS[match["flavor"]].lower() + "_cells"] += number
        if base.startswith("HB"):
            figures["delay_cells"] += number
        if base.startswith(("BUF", "HB")):
            figures["buffers"] += number
        elif base.startswith("TIE"):
            figures["ties"] += number
        else:
            figures["logic_cells"] += number
        if base.startswith(("DFF", "SDF")):
            figures["registers"] += number
        if base.startswith("ICG"):
            figures["clock_gates"] += number
        if base.startswith("INV"):
            figures["inverters"] += number
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="orpine_sf")
    parser.add_argument("--macros", default=r"fakeregfile_\w+|fakeram\w*",
                        help="regular expression for macro cell names")
    parser.add_argument("--max-slvt", type=float, metavar="PERCENT",
                        help="fail when SLVT cells exceed this share of all cells")
    arguments = parser.parse_args()

    print(f"reading {shown(arguments.netlist)}", file=sys.stderr)
    try:
        with open(arguments.netlist) as netlist:
            modules = parse_modules(netlist.read())
        if arguments.top not in modules:
            raise NetlistError(f"top module {arguments.top} not found")
        figures = classify(flatten(modules, arguments.top, arguments.macros), arguments.macros)
        if figures["cells"] == 0:
            raise NetlistError("no standard cell found")
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"cell_count: FAIL: {error}", file=sys.stderr)
        return 2

    figures["slvt_pct"] = round(100.0 * figures["slvt_cells"] / figures["cells"], 2)
    for name in ("logic_cells", "cells", "buffers", "delay_cells", "ties", "inverters", "registers", "clock_gates",
                 "macros", "lvt_cells", "rvt_cells", "slvt_cells", "slvt_pct", "physical_cells"):
        print(f"{name} {figures[name]}")

    if arguments.max_slvt is not None and figures["slvt_pct"] > arguments.max_slvt:
        print(f"cell_count: FAIL: SLVT share {figures['slvt_pct']}% is over {arguments.max_slvt}%",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
