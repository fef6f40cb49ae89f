#!/usr/bin/env python3
"""Slack through the changed nets before and after a metal-only change."""

import argparse
import csv
import sys
from pathlib import Path

FIELDS = ["net", "mode", "corner", "check", "status", "slack_ps", "startpoint", "endpoint", "note"]
STATUSES = {"timed", "unconstrained", "absent"}


def fail(message):
    print(f"eco2-paths: {message}", file=sys.stderr)
    sys.exit(1)


def read_session(path, nets, mode, corner, check, every=True):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    with path.open() as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != FIELDS:
        fail(f"{path} has no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(FIELDS):
            fail(f"{path} line {number} has {len(fields)} fields")
        row = dict(zip(FIELDS, fields))
        if (row["mode"], row["corner"], row["check"]) != (mode, corner, check):
            fail(f"{path} line {number} is for {row['mode']} {row['corner']} {row['check']}")
        if row["status"] not in STATUSES:
            fail(f"{path} line {number} has status {row['status']}")
        if row["status"] == "timed":
            try:
                row["slack"] = float(row["slack_ps"])
            except ValueError:
                fail(f"{path} line {number} has slack {row['slack_ps']!r}")
        elif row["slack_ps"]:
            fail(f"{path} line {number} gives a slack to a net that is {row['status']}")
        rows[row["net"]] = row
    if (set(rows) != set(nets)) if every else not set(nets) <= set(rows):
        fail(f"{path} covers {len(set(rows) & set(nets))} of {len(nets)} nets")
    return rows


def slack_text(row):
    return f"{row['slack']:.2f}" if row["status"] == "timed" else row["status"]


def signoff_slack(report, endpoint):
    """Slack in ps of the first path in a sign-off report that ends at the endpoint's instance."""
    instance = endpoint.rsplit("/", 1)[0]
    if not report.is_file():
        fail(f"{report} is missing")
    found = False
    for line in report.read_text().splitlines():
        if line.startswith("Endpoint: "):
            found = line[len("Endpoint: "):].strip() == instance
        elif found and line.strip().endswith(("slack (MET)", "slack (VIOLATED)")):
            try:
                return float(line.split()[0]) * 1000.0
            except ValueError:
                fail(f"{report} has an unreadable slack line: {line.strip()}")
    fail(f"{report} has no path to {instance}")


def same_layout(first, second):
    """True if two DEF files differ in comment lines alone."""
    with first.open() as one, second.open() as two:
        lines_one = (line for line in one if not line.startswith("#"))
        lines_two = (line for line in two if not line.startswith("#"))
        sentinel = object()
        for line_one in lines_one:
            if line_one != next(lines_two, sentinel):
                return False
        return next(lines_two, sentinel) is sentinel


def compare(args):
    flow = read_session(args.flow, [args.net], args.mode, args.corner, "setup", every=False)[args.net]
    ours = read_session(args.ours, [args.net], args.mode, args.corner, "setup", every=False)[args.net]
    for row in (flow, ours):
        if row["status"] != "timed":
            fail(f"{args.net} is {row['status']}, so there is no path to compare")
    if flow["endpoint"] != ours["endpoint"]:
        fail(f"the worst paths end at {flow['endpoint']} and {ours['endpoint']}")
    theirs = signoff_slack(args.report, ours["endpoint"])
    print(f"Worst {args.mode} setup path through {args.net} to {ours['endpoint']}, {args.corner} corner")
    print(f"  sign-off report                       {theirs:8.2f} ps  {args.report}")
    print(f"  this script, sign-off's parasitics    {ours['slack']:8.2f} ps  ({ours['slack'] - theirs:+.2f})")
    print(f"  this script, the router's parasitics  {flow['slack']:8.2f} ps  ({flow['slack'] - theirs:+.2f})")
    if not same_layout(args.flow_def, args.signoff_def):
        fail(f"sign-off timed another layout than {args.flow_def}, so the last figure is not comparable")
    print(f"  both on one layout: {args.flow_def} equals {args.signoff_def} but for comments")


def write_table(args):
    # Read the net list as the sessions did
    nets = []
    for line in args.nets.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            nets.append(line)
    if not nets:
        fail(f"no nets in {args.nets}")

    # Pair each session before with the one after
    table = []
    for session in args.sessions.split():
        mode, corner = session.split("_")
        check = "setup" if corner == "slow" else "hold"
        before = read_session(args.work / f"before_{session}.tsv", nets, mode, corner, check)
        after = read_session(args.work / f"after_{session}.tsv", nets, mode, corner, check)
        for net in nets:
            old, new = before[net], after[net]
            if old["status"] == "absent" and new["status"] == "absent":
                fail(f"{net} is in neither layout, so the net list belongs to another change")
            change = ""
            if old["status"] == "timed" and new["status"] == "timed":
                change = f"{new['slack'] - old['slack']:+.2f}"
            table.append({
                "net": net, "mode": mode, "corner": corner, "check": check,
                "slack_before_ps": slack_text(old), "slack_after_ps": slack_text(new), "change_ps": change,
                "startpoint_after": new["startpoint"], "endpoint_after": new["endpoint"] or new["note"],
                "after": new,
            })

    # Write the table for scripts
    columns = ["net", "mode", "corner", "check", "slack_before_ps", "slack_after_ps", "change_ps",
               "startpoint_after", "endpoint_after"]
    with args.csv.open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(table)

    # Write the table for people, worst first within each check and mode
    inputs = []
    for layout in ("before", "after"):
        listing = args.work / layout / "inputs.txt"
        if not listing.is_file():
            fail(f"{listing} is missing")
        for line in listing.read_text().splitlines():
            digest, name = line.split()
            inputs.append(f"{layout:<7s}{name:<14s}md5 {digest}")
    lines = ["Slack through the nets changed by ECO 2, in ps", ""] + inputs + [""]
    widths = {"net": 24, "mode": 9, "corner": 8, "check": 7, "slack_before_ps": 17, "slack_after_ps": 16,
              "change_ps": 11}
    heading = "".join(f"{name:<{width}s}" for name, width in widths.items()) + "endpoint_after"
    for session in args.sessions.split():
        mode, corner = session.split("_")
        rows = [row for row in table if row["mode"] == mode and row["corner"] == corner]
        rows.sort(key=lambda row: (row["after"]["status"] != "timed", row["after"].get("slack", 0.0), row["net"]))
        timed = [row["after"]["slack"] for row in rows if row["after"]["status"] == "timed"]
        worst = f"{min(timed):.2f}" if timed else "none timed"
        lines += [f"{rows[0]['check']} at the {corner} corner, {mode} mode: worst after {worst}", heading]
        for row in rows:
            lines.append("".join(f"{row[name]:<{width}s}" for name, width in widths.items())
                         + row["endpoint_after"])
        lines.append("")
    violated = [row for row in table if row["after"]["status"] == "timed" and row["after"]["slack"] < 0]
    lines.append(f"Negative slack after the change: {len(violated)} of {len(table)} rows")
    args.text.write_text("\n".join(lines) + "\n")
    print(f"eco2-paths: {len(table)} rows in {args.csv} and {args.text}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table")
    table.add_argument("--work", type=Path, required=True)
    table.add_argument("--nets", type=Path, required=True)
    table.add_argument("--sessions", required=True)
    table.add_argument("--csv", type=Path, required=True)
    table.add_argument("--text", type=Path, required=True)
    comparison = commands.add_parser("compare")
    comparison.add_argument("--net", required=True)
    comparison.add_argument("--mode", required=True)
    comparison.add_argument("--corner", required=True)
    comparison.add_argument("--flow", type=Path, required=True)
    comparison.add_argument("--ours", type=Path, required=True)
    comparison.add_argument("--report", type=Path, required=True)
    comparison.add_argument("--flow-def", type=Path, required=True)
    comparison.add_argument("--signoff-def", type=Path, required=True)
    args = parser.parse_args()
    if args.command == "compare":
        compare(args)
    else:
        write_table(args)


if __name__ == "__main__":
    main()
