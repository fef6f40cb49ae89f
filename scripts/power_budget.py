#!/usr/bin/env python3
# Power budget of a sign-off run

import argparse
import collections
import json
import math
import pathlib
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"ICG")
BUFFER = re.compile(r"(BUF|HB|INV|CKINV)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
LIMIT_MW = 0.05
ROUND_MW = 0.01
REPO = pathlib.Path(__file__).resolve().parent.parent

SECTIONS = (("clock", "clock tree", "clock_power_mw"),
            ("sequential", "flip-flops", "sequential_power_mw"),
            ("combinational", "combinational", "combinational_power_mw"),
            ("macro", "macros", "macro_power_mw"))


class BudgetError(Exception):
    pass


def progress(text):
    print(f"power budget: {text}", file=sys.stderr, flush=True)


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    match = re.match(r"((?:[^.]+\.)*?u_\w+)\.", name)
    return match.group(1) if match else "top"


def shared_unit(unit):
    return re.sub(r"\[\d+\]", "[*]", unit)


def register_group(name, unit):
    if unit == "spares":
        return "spare flip-flops"
    rest = name[len(unit) + 1:] if unit != "top" else name
    rest = rest.split("$", 1)[0]
    rest = re.sub(r"\[\d+\]$", "", rest)
    return re.sub(r"\[\d+\]", "[*]", rest)


# Read the instance table
def read_table(path):
    if not path.is_file():
        raise BudgetError(f"missing file {path}")
    rows = []
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BudgetError(f"{path}: missing column {', '.join(missing)}")
        place = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError(f"{len(fields)} fields, not {len(header)}")
                values = [fields[index] for index in place]
                watts = [float(value) for value in values[2:]]
                if not all(math.isfinite(value) for value in watts) or not values[0] or not values[1]:
                    raise ValueError("empty name or a value that is not finite")
            except ValueError as error:
                raise BudgetError(f"{path}:{number}: unparsed row ({error}): {line.strip()[:100]}")
            rows.append((values[0], values[1], *watts))
    if not rows:
        raise BudgetError(f"{path}: no instance rows")
    names = collections.Counter(row[0] for row in rows)
    if twice := [name for name, count in names.items() if count > 1]:
        raise BudgetError(f"{path}: instance listed twice: {twice[0]}")
    return rows


# Read the sign-off figures
def read_report(path):
    if not path.is_file():
        raise BudgetError(f"missing file {path}")
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise BudgetError(f"{path}: no figures ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BudgetError(f"{path}: missing figure {', '.join(missing)}")
    return report.get("name") or path.parent.name, figures


# Read the timer's grouping of the same run, last line winning as in sign-off
def read_groups(path):
    if not path.is_file():
        return None
    return {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", path.read_text(), re.M)}


# Read the flat gate netlist
class Netlist:
    def __init__(self, path):
        if not path.is_file():
            raise BudgetError(f"missing file {path}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
        header = text.find(");")
        if not text.lstrip().startswith("module") or header < 0 or "endmodule" not in text:
            raise BudgetError(f"{path}: not a flat Verilog module")
        body = text[header + 2:text.rindex("endmodule")]
        self.inputs, self.outputs = set(), set()
        self.cells, self.pins = {}, {}
        self.driver, self.loads = {}, collections.defaultdict(list)
        macro_pins = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                (self.inputs if words[0] == "input" else self.outputs).update(self._declared(words[1]))
                continue
            if words[0] in ("wire", "reg", "tri"):
                continue
            if words[0] == "assign":
                left, right = (side.strip().lstrip("\\") for side in words[1].split("=", 1))
                self.loads[right].append(("port", left))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise BudgetError(f"{path}: unparsed statement: {statement[:100]}")
            cell, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            pins = {}
            for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S):
                nets = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
                pins[pin] = nets
                if not cell.endswith(tuple(f"_ASAP7_75t_{flavor}" for flavor in ("R", "L", "SL", "SRAM"))):
                    macro_pins.extend((net, name, pin) for net in nets)
                    continue
                for net in nets:
                    if pin in OUTPUT_PINS:
                        if net in self.driver:
                            raise BudgetError(f"{path}: net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
            self.cells[name] = cell
            self.pins[name] = pins
        # A macro pin is an input when a cell or an input port drives its net, otherwise it drives the net
        for net, name, pin in macro_pins:
            if net in self.driver or net in self.inputs:
                self.loads[net].append((name, pin))
            elif not re.match(r"1'b[01]$", net):
                self.driver[net] = (name, pin)

    @staticmethod
    def _declared(text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        names = [name.strip().lstrip("\\") for name in (match.group(3) if match else text).split(",")]
        if not match:
            return names
        high, low = int(match.group(1)), int(match.group(2))
        return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]

    def outputs_of(self, name):
        return [net for pin, nets in self.pins[name].items() if pin in OUTPUT_PINS for net in nets]


# Classify as sign-off does: the timer's registers, the cells on the clock network, macros, the rest
def classify(rows, timer_groups, netlist):
    own = {}
    for name, cell, *_ in rows:
        if cell.startswith("fakeregfile") or (netlist and name in netlist.cells and not cell.endswith(("_R", "_L", "_SL", "_SRAM"))):
            own[name] = "macro"
        elif REGISTER.match(cell):
            own[name] = "sequential"
        elif PHYSICAL.match(cell):
            own[name] = "physical"
        else:
            own[name] = "combinational"
    if netlist:
        for name in netlist.clock_cells:
            if own.get(name) == "combinational":
                own[name] = "clock"
    if timer_groups is None:
        return own, [], "own (no power/clocks.log)"
    chosen, differences = {}, []
    for name, cell, *_ in rows:
        group = timer_groups.get(name, "combinational")
        group = "macro" if own[name] == "macro" else group
        if own[name] == "physical" and group == "combinational":
            group = "physical"
        if netlist and group != own[name] and not (group == "combinational" and own[name] == "physical"):
            differences.append(f"{name} ({cell}): sign-off {group}, netlist {own[name]}")
        chosen[name] = group
    return chosen, differences, "sign-off's power/clocks.log"


# Trace the clock network forward from the clock port
def trace_clock(netlist, port):
    if port not in netlist.inputs:
        raise BudgetError(f"the netlist has no input port {port}")
    cells, behind, sinks = set(), {}, []
    queue = collections.deque([(port, None, False)])
    parent = {}
    while queue:
        net, source, gated = queue.popleft()
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                continue
            cell = netlist.cells[name]
            if REGISTER.match(cell) or not cell.endswith(("_R", "_L", "_SL", "_SRAM")):
                sinks.append((name, pin, source, gated))
                continue
            if CLOCK_GATE.match(cell) and pin != "CLK":
                continue
            if name in cells:
                continue
            cells.add(name)
            behind[name] = gated
            parent[name] = source
            for output in netlist.outputs_of(name):
                queue.append((output, name, gated or bool(CLOCK_GATE.match(cell))))
    return cells, behind, parent, sinks


# Trace each sink's clock pin back to the clock port
def clock_roles(netlist, port):
    # Walk each flop's clock net back through buffers and inverters: meeting a clock gate's output marks
    # it gated, reaching the clock port ungated; any other driver stops the budget, since its role is unknown.
    cells, behind, parent, sinks = trace_clock(netlist, port)
    netlist.clock_cells = cells
    gate_of = {}
    for name, cell in netlist.cells.items():
        if not REGISTER.match(cell):
            continue
        net = netlist.pins[name].get("CLK", [None])[0]
        while True:
            if net == port:
                gate_of[name] = None
                break
            if net not in netlist.driver:
                raise BudgetError(f"clock of {name} comes from net {net}, which nothing drives")
            driver = netlist.driver[net][0]
            master = netlist.cells[driver]
            if CLOCK_GATE.match(master):
                gate_of[name] = driver
                break
            if not BUFFER.match(master) or "A" not in netlist.pins[driver]:
                raise BudgetError(f"clock of {name} comes from {driver} ({master}), neither a buffer nor a clock gate")
            net = netlist.pins[driver]["A"][0]

    # Sort the tree's cells by what they feed
    feeds = collections.defaultdict(set)
    for name, pin, source, gated in sinks:
        kind = "gated" if gated else "ungated"
        while source is not None:
            feeds[source].add(kind)
            source = parent[source]
    for name in cells:
        if CLOCK_GATE.match(netlist.cells[name]):
            source = parent[name]
            while source is not None:
                feeds[source].add("gate")
                source = parent[source]
    role = {}
    for name in cells:
        if CLOCK_GATE.match(netlist.cells[name]):
            role[name] = "clock gates"
        elif behind[name]:
            role[name] = "buffers behind gates"
        elif feeds[name] <= {"ungated"}:
            role[name] = "buffers to ungated flops and macros only"
        elif "ungated" in feeds[name]:
            role[name] = "buffers to gates and ungated flops"
        else:
            role[name] = "buffers to gates only"
    return gate_of, role


# Give each combinational cell the unit whose registers, macros or ports its outputs reach
def cone_units(netlist, names, group_of):
    memo = {}
    for start in names:
        if start in memo:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in memo and not done:
                continue
            loads = [load for net in netlist.outputs_of(name) for load in netlist.loads.get(net, [])]
            if not done:
                memo[name] = frozenset()
                stack.append((name, True))
                stack.extend((load, False) for load, _ in loads
                             if load != "port" and group_of.get(load) == "combinational" and load not in memo)
                continue
            units = {"scan" if net.startswith("scan_out") else "outputs" for net in netlist.outputs_of(name) if net in netlist.outputs}
            for load, pin in loads:
                if load == "port":
                    units.add("scan" if pin.startswith("scan_out") else "outputs")
                elif group_of.get(load) == "combinational":
                    units |= memo.get(load, frozenset())
                elif pin in ("SE", "SI"):
                    units.add("scan")
                elif group_of.get(load) == "clock" and pin != "ENA":
                    units.add("clock tree")
                else:
                    units.add(shared_unit(unit_of(load)))
            memo[name] = frozenset(units)
    result = {}
    for name in names:
        if name.startswith("spare_"):
            result[name] = ("spares",)
        else:
            result[name] = tuple(sorted(memo[name])) or ("unloaded",)
    return result


def macro_setting(name):
    path = REPO / "signoff" / f"{name}.limits.toml"
    if not path.is_file():
        return None, None
    with open(path, "rb") as stream:
        settings = tomllib.load(stream)
    return settings.get("power", {}).get("macro_mw", {}), path


# Build the budget of one sign-off folder
def budget(folder, netlist_path, port, macro_mw=None):
    folder = pathlib.Path(folder)
    progress(f"reading {folder}")
    rows = read_table(folder / "power" / "instances.tsv")
    run_name, figures = read_report(folder / "report.json")
    timer_groups = read_groups(folder / "power" / "clocks.log")
    netlist_path = pathlib.Path(netlist_path) if netlist_path else folder / "layout" / "final.v"
    netlist = None
    if netlist_path.is_file():
        progress(f"reading netlist {netlist_path}")
        netlist = Netlist(netlist_path)
    elif netlist_path != folder / "layout" / "final.v":
        raise BudgetError(f"missing file {netlist_path}")
    gate_of, role = {}, {}
    if netlist:
        progress("tracing the clock network")
        gate_of, role = clock_roles(netlist, port)
    group_of, differences, source = classify(rows, timer_groups, netlist)
    cell_of = {row[0]: row[1] for row in rows}
    if netlist:
        absent = [name for name in cell_of if group_of[name] != "physical" and name not in netlist.cells]
        if absent:
            raise BudgetError(f"{netlist_path} does not hold {len(absent)} of the table's cells, such as {absent[0]}")
        lost = sorted(set(netlist.cells) - set(cell_of))
        if lost:
            raise BudgetError(f"the table lacks {len(lost)} cells of {netlist_path}, such as {lost[0]}")
    power = {row[0]: row[5] for row in rows}

    # Sum the groups
    sums = collections.Counter()
    counts = collections.Counter()
    for name, group in group_of.items():
        sums[group] += power[name]
        counts[group] += 1
    macros = [name for name, group in group_of.items() if group == "macro"]
    macro_liberty = sums["macro"]
    macro_leakage = sum(row[4] for row in rows if group_of[row[0]] == "macro")

    # Add the macros' estimate, which sign-off adds per copy and the table leaves out
    masters = collections.Counter(cell_of[name] for name in macros)
    setting, setting_path = macro_setting(run_name)
    if macro_mw is not None:
        estimate, basis = macro_mw * len(macros) / 1e3, f"--macro-mw {macro_mw}"
    elif setting:
        unknown = sorted(set(masters) - set(setting))
        if unknown:
            raise BudgetError(f"power.macro_mw of {setting_path} has no figure for {unknown[0]}")
        estimate = sum(setting[master] * count for master, count in masters.items()) / 1e3
        basis = f"power.macro_mw of {setting_path.relative_to(REPO)}"
    else:
        estimate = figures["macro_power_mw"] / 1e3 - macro_liberty
        basis = "report.json less the Liberty power, so the macro sum is not an independent check"
    sums["macro"] += estimate
    total = sum(power.values()) + estimate

    # Check against the report
    checks = []
    for group, title, figure in SECTIONS:
        checks.append((title, sums[group] * 1e3 + (sums["physical"] * 1e3 if group == "combinational" else 0.0), figures[figure]))
    checks.append(("total", total * 1e3, figures["power_mw"]))
    for column, figure in ((2, "internal_power_mw"), (3, "switching_power_mw"), (4, "leakage_power_mw")):
        checks.append((figure.replace("_power_mw", ""), sum(row[column] for row in rows) * 1e3, figures[figure]))

    # Break down the clock tree
    clock = collections.defaultdict(lambda: [0, 0.0])
    for name, group in group_of.items():
        if group == "clock":
            entry = clock[role.get(name, "clock cells (no netlist)")]
            entry[0] += 1
            entry[1] += power[name]

    # Break down the flops by unit and register group
    flops = {}
    for name, group in group_of.items():
        if group != "sequential":
            continue
        unit = unit_of(name)
        key = (shared_unit(unit), register_group(name, unit))
        entry = flops.setdefault(key, {"copies": set(), "cells": 0, "gated": 0, "mw": 0.0, "units": collections.Counter()})
        entry["copies"].add(unit)
        entry["cells"] += 1
        entry["gated"] += bool(gate_of.get(name))
        entry["mw"] += power[name] * 1e3
        entry["units"][unit] += power[name] * 1e3

    # Break down the combinational cells by unit
    combinational = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    names = [name for name, group in group_of.items() if group == "combinational"]
    if netlist:
        progress("tracing combinational cones")
        units = cone_units(netlist, names, group_of)
    else:
        units = {name: ("not traced (no netlist)",) for name in names}
    # Share a cell that reaches several units equally among them
    for name in names:
        if len(units[name]) == 1:
            combinational[units[name][0]][0] += 1
            combinational[units[name][0]][1] += power[name] * 1e3
            continue
        for unit in units[name]:
            combinational[unit][2] += 1
            combinational[unit][3] += power[name] * 1e3 / len(units[name])

    return {"name": run_name, "folder": folder, "figures": figures, "sums": sums,
            "counts": counts, "checks": checks, "clock": clock, "flops": flops, "combinational": combinational,
            "macros": (len(macros), masters, macro_liberty, estimate, basis, macro_leakage), "netlist": netlist and netlist_path,
            "source": source, "differences": differences, "total": total,
            "shared_cells": sum(len(units[name]) > 1 for name in names)}


def gating(entry, traced):
    if not traced:
        return "?"
    if entry["gated"] == 0:
        return "ungated"
    if entry["gated"] == entry["cells"]:
        return "gated"
    return f"{entry['gated']} of {entry['cells']} gated"


def rst_table(headers, rows, right):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).rjust(width) if index in right else str(cell).ljust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return "\n".join([rule, line(headers), rule, *(line(row) for row in rows), rule, ""])


def top_flop_rows(flops, top, weight):
    by_unit = collections.defaultdict(list)
    for key in flops:
        by_unit[key[0]].append(key)
    units = sorted(by_unit, key=lambda unit: -sum(weight(key) for key in by_unit[unit]))
    for unit in units:
        keys = sorted(by_unit[unit], key=lambda key: -weight(key))
        yield unit, keys[:top], keys[top:]


# Write the budget as reStructuredText
def render(result, top, picks):
    out = []
    sums = result["sums"]
    title = f"Power budget of {result['name']}"
    out += [title, "=" * len(title), ""]
    out.append(f"Instances from {result['folder']}/power/instances.tsv, grouped by {result['source']}; "
               f"clock gating and cones traced on {result['netlist'] or 'no netlist'}.")
    out.append("")
    rows = [(title, f"{value:.3f}", f"{figure:.3f}", f"{value - figure:+.4f}") for title, value, figure in result["checks"]]
    out.append(rst_table(("Group", "Sum (mW)", "report.json (mW)", "Difference"), rows, {1, 2, 3}))
    if result["netlist"] and result["source"].startswith("sign-off") and not result["differences"]:
        out.append("The netlist trace (registers by cell name, clock cells forward from the clock port) groups every cell as sign-off does.")
        out.append("")
    if result["differences"]:
        out.append(f"The netlist trace and sign-off group {len(result['differences'])} cells differently; "
                   f"sign-off's grouping is used: {'; '.join(result['differences'][:5])}.")
        out.append("")
    physical = sums["physical"] * 1e3
    out.append(f"Fillers, taps and decaps: {result['counts']['physical']} cells, {physical:.4f} mW, "
               "counted by sign-off as combinational.")
    out.append("")

    # Clock tree
    out += ["Clock tree", "----------", ""]
    rows = [(role, count, f"{watts * 1e3:.3f}") for role, (count, watts) in sorted(result["clock"].items(), key=lambda item: -item[1][1])]
    rows.append(("clock tree", sum(count for count, _ in result["clock"].values()), f"{sums['clock'] * 1e3:.3f}"))
    out.append(rst_table(("Cells", "Count", "mW"), rows, {1, 2}))

    # Flops
    out += ["Flip-flops", "----------", ""]
    traced = result["netlist"] is not None
    flops = result["flops"]
    rows = []
    for unit, shown, rest in top_flop_rows(flops, top, lambda key: flops[key]["mw"]):
        for key in shown:
            entry = flops[key]
            rows.append((unit, key[1], len(entry["copies"]), entry["cells"], gating(entry, traced), f"{entry['mw']:.3f}"))
        if rest:
            cells = sum(flops[key]["cells"] for key in rest)
            gated = sum(flops[key]["gated"] for key in rest)
            label = gating({"cells": cells, "gated": gated}, traced)
            rows.append((unit, f"other ({len(rest)} groups)", "", cells, label, f"{sum(flops[key]['mw'] for key in rest):.3f}"))
    out.append(rst_table(("Unit", "Register group", "Copies", "Flops", "Clock", "mW"), rows, {2, 3, 5}))
    if traced:
        entries = list(flops.values())
        gated_cells = sum(entry["gated"] for entry in entries)
        cells = sum(entry["cells"] for entry in entries)
        gated_mw = sum(entry["mw"] for entry in entries if entry["gated"] == entry["cells"])
        mixed_mw = sum(entry["mw"] for entry in entries if 0 < entry["gated"] < entry["cells"])
        ungated_mw = sum(entry["mw"] for entry in entries if entry["gated"] == 0)
        out.append(f"Gated flops: {gated_cells} of {cells}, {gated_mw:.3f} mW. Ungated flops: {cells - gated_cells}, "
                   f"{ungated_mw:.3f} mW" + (f". Mixed groups: {mixed_mw:.3f} mW." if mixed_mw else "."))
        out.append("")
    for label, members, entry in picks_of(result, picks):
        out.append(f"Picked {label}: {entry['cells']} flops in {', '.join(members)}, {gating(entry, traced)}, {entry['mw']:.3f} mW.")
    if picks:
        out.append("")

    # Combinational
    out += ["Combinational cells", "-------------------", ""]
    items = sorted(result["combinational"].items(), key=lambda item: -(item[1][1] + item[1][3]))
    rows = [(unit, own, f"{own_mw:.3f}", shared, f"{shared_mw:.3f}", f"{own_mw + shared_mw:.3f}") for unit, (own, own_mw, shared, shared_mw) in items[:top * 3]]
    if rest := items[top * 3:]:
        rows.append((f"other ({len(rest)} units)", sum(entry[0] for _, entry in rest), f"{sum(entry[1] for _, entry in rest):.3f}", "",
                     f"{sum(entry[3] for _, entry in rest):.3f}", f"{sum(entry[1] + entry[3] for _, entry in rest):.3f}"))
    cells = sum(entry[0] for entry in result["combinational"].values()) + result["shared_cells"]
    rows.append(("combinational", cells, "", "", "", f"{sums['combinational'] * 1e3:.3f}"))
    out.append(rst_table(("Unit reached", "Own cells", "Own mW", "Shared cells", "Share mW", "mW"), rows, {1, 2, 3, 4, 5}))
    out.append("A cell belongs to the unit whose flip-flops, clock gate enables, macros or output ports its outputs reach. "
               "A cell that reaches several units is shared, its power split equally among them.")
    out.append("")

    # Macros
    count, masters, liberty, estimate, basis, leakage = result["macros"]
    out += ["Macros", "------", ""]
    rows = [(master, number) for master, number in masters.items()]
    each = estimate * 1e3 / count if count else 0.0
    out.append(rst_table(("Macro", "Copies"), rows, {1}))
    out.append(f"Liberty power in instances.tsv: {liberty * 1e3:.3f} mW, of which leakage {leakage * 1e3:.3f} mW. "
               f"Estimate added by sign-off and absent from instances.tsv: {estimate * 1e3:.3f} mW, {each:.3f} mW each "
               f"(from {basis}). Macros in all: {sums['macro'] * 1e3:.3f} mW.")
    out.append("")
    return "\n".join(out)


def picks_of(result, picks):
    for pick in picks:
        label, _, names = pick.partition("=")
        if not names:
            label, names = pick, pick
        entry = {"cells": 0, "gated": 0, "mw": 0.0}
        members = []
        for name in names.split("+"):
            unit, _, group = name.rpartition("/")
            keys = [key for key in result["flops"] if key[1] == group and (not unit or unit in (key[0], key[0].split(".")[-1]))]
            if not keys:
                raise BudgetError(f"--pick {pick}: no register group {name}")
            for key in keys:
                for field in entry:
                    entry[field] += result["flops"][key][field]
                members.append(f"{key[0]}/{key[1]}")
        yield label, members, entry


# Compare two budgets group by group
def compare(this, other, top):
    out = []
    title = f"Power of {this['name']} against {other['name']}"
    out += [title, "=" * len(title), ""]
    rows = []

    def row(section, label, mine, theirs, note=""):
        rows.append((section, label, f"{mine:.3f}", f"{theirs:.3f}", f"{mine - theirs:+.3f}", note))
    for group, title_text, _ in SECTIONS:
        mine = this["sums"][group] * 1e3 + (this["sums"]["physical"] * 1e3 if group == "combinational" else 0.0)
        theirs = other["sums"][group] * 1e3 + (other["sums"]["physical"] * 1e3 if group == "combinational" else 0.0)
        row("total", title_text, mine, theirs)
    row("total", "power", this["total"] * 1e3, other["total"] * 1e3)
    for role in sorted(set(this["clock"]) | set(other["clock"])):
        row("clock", role, this["clock"].get(role, (0, 0.0))[1] * 1e3, other["clock"].get(role, (0, 0.0))[1] * 1e3)

    # Flops: top groups of either run, then the rest of each unit
    empty = {"cells": 0, "gated": 0, "mw": 0.0, "copies": set()}
    keys = set(this["flops"]) | set(other["flops"])
    both = {key: {"mw": max(this["flops"].get(key, empty)["mw"], other["flops"].get(key, empty)["mw"])} for key in keys}
    for unit, shown, rest in top_flop_rows(both, top, lambda key: both[key]["mw"]):
        for key in shown:
            mine, theirs = this["flops"].get(key, empty), other["flops"].get(key, empty)
            states = (gating(mine, this["netlist"]) if mine["cells"] else "absent",
                      gating(theirs, other["netlist"]) if theirs["cells"] else "absent")
            note = states[0] if states[0] == states[1] else f"{states[1]} -> {states[0]}"
            row("flops", f"{unit} / {key[1]}", mine["mw"], theirs["mw"], note)
        if rest:
            row("flops", f"{unit} / other ({len(rest)} groups)",
                sum(this["flops"].get(key, empty)["mw"] for key in rest), sum(other["flops"].get(key, empty)["mw"] for key in rest))
    for result_label, predicate in (("ungated", lambda entry: entry["gated"] == 0), ("gated", lambda entry: entry["gated"] == entry["cells"])):
        row("flops", f"all {result_label} groups", sum(entry["mw"] for entry in this["flops"].values() if predicate(entry)),
            sum(entry["mw"] for entry in other["flops"].values() if predicate(entry)))

    # Combinational units
    def unit_mw(result, unit):
        entry = result["combinational"].get(unit, (0, 0.0, 0, 0.0))
        return entry[1] + entry[3]
    units = sorted(set(this["combinational"]) | set(other["combinational"]), key=lambda unit: -max(unit_mw(this, unit), unit_mw(other, unit)))
    for unit in units[:top * 3]:
        row("combinational", unit, unit_mw(this, unit), unit_mw(other, unit))
    if units[top * 3:]:
        row("combinational", f"other ({len(units) - top * 3} units)", sum(unit_mw(this, unit) for unit in units[top * 3:]),
            sum(unit_mw(other, unit) for unit in units[top * 3:]))
    out.append(rst_table(("Section", "Group", this["name"], other["name"], "Difference", "Clock"), rows, {2, 3, 4}))
    out.append("All figures in mW. A negative difference is a saving of the first run.")
    out.append("")
    return "\n".join(out)


# Write every group as TSV
def write_tsv(result, path):
    lines = ["section\tlevel\tunit\tgroup\tcopies\tcells\tgated_cells\tmw"]
    for role, (count, watts) in result["clock"].items():
        lines.append(f"clock\tunit\tclock tree\t{role}\t1\t{count}\t\t{watts * 1e3:.6f}")
    for (unit, group), entry in sorted(result["flops"].items()):
        lines.append(f"sequential\tunit\t{unit}\t{group}\t{len(entry['copies'])}\t{entry['cells']}\t{entry['gated']}\t{entry['mw']:.6f}")
    for (unit, group), entry in sorted(result["flops"].items()):
        if len(entry["copies"]) > 1:
            for copy, mw in sorted(entry["units"].items()):
                lines.append(f"sequential\tcopy\t{copy}\t{group}\t1\t\t\t{mw:.6f}")
    for unit, (own, own_mw, shared, shared_mw) in sorted(result["combinational"].items()):
        lines.append(f"combinational\tunit\t{unit}\town cells\t\t{own}\t\t{own_mw:.6f}")
        lines.append(f"combinational\tunit\t{unit}\tshare of shared cells\t\t{shared}\t\t{shared_mw:.6f}")
    count, masters, liberty, estimate, *_ = result["macros"]
    lines.append(f"macro\tunit\tmacros\tLiberty\t{count}\t{count}\t\t{liberty * 1e3:.6f}")
    lines.append(f"macro\tunit\tmacros\testimate\t{count}\t{count}\t\t{estimate * 1e3:.6f}")
    pathlib.Path(path).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Power budget of a sign-off run by clock tree, flip-flop group, unit and macro")
    parser.add_argument("signoff", help="sign-off run folder, holding power/instances.tsv and report.json")
    parser.add_argument("--netlist", help="final netlist for clock gating and cones (default: the run's layout/final.v)")
    parser.add_argument("--against", help="another sign-off run folder to compare with")
    parser.add_argument("--against-netlist", help="final netlist of the other run (default: its layout/final.v)")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--macro-mw", type=float, help="estimate per macro (default: power.macro_mw of signoff/NAME.limits.toml)")
    parser.add_argument("--top", type=int, default=4, help="register groups shown per unit (default 4)")
    parser.add_argument("--pick", action="append", default=[], help="LABEL=GROUP+GROUP: also sum these register groups over all copies")
    parser.add_argument("--out", help="write the table here instead of stdout")
    parser.add_argument("--tsv", help="write every group here as TSV")
    args = parser.parse_args()

    try:
        result = budget(args.signoff, args.netlist, args.clock_port, args.macro_mw)
        text = render(result, args.top, args.pick)
        checks = result["checks"]
        if args.against:
            other = budget(args.against, args.against_netlist, args.clock_port)
            text += "\n" + compare(result, other, args.top)
            checks = checks + [(f"{other['name']} {title}", value, figure) for title, value, figure in other["checks"]]
        failed = [(title, value, figure) for title, value, figure in checks if abs(value - figure) > LIMIT_MW]
        loose = [(title, value, figure) for title, value, figure in checks if abs(value - figure) > ROUND_MW]
    except BudgetError as error:
        print(f"POWER BUDGET FAIL: {error}", file=sys.stderr)
        sys.exit(1)

    if args.out:
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text(text)
        progress(f"wrote {args.out}")
    else:
        print(text)
    if args.tsv:
        write_tsv(result, args.tsv)
        progress(f"wrote {args.tsv}")
    for title, value, figure in loose:
        print(f"power budget: {title} sums to {value:.4f} mW against {figure:.4f} mW in report.json, {value - figure:+.4f} mW",
              file=sys.stderr)
    if failed:
        print("POWER BUDGET FAIL: " + "; ".join(f"{title} {value:.4f} mW against {figure:.4f} mW" for title, value, figure in failed)
              + f", beyond {LIMIT_MW} mW", file=sys.stderr)
        sys.exit(1)
    progress(f"sums match report.json within {ROUND_MW} mW" if not loose else f"sums match report.json within {LIMIT_MW} mW")


if __name__ == "__main__":
    main()
