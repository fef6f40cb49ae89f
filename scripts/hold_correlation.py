#!/usr/bin/env python3
"""Hold slack of the flow against sign-off's, endpoint by endpoint"""

import argparse
import csv
import statistics
import sys


def read_slacks(path):
    slacks = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["pin", "hold_slack_ps"]:
            sys.exit(f"hold_correlation: {path} has no pin,hold_slack_ps header")
        for number, row in enumerate(rows, start=2):
            if len(row) != 2:
                sys.exit(f"hold_correlation: {path} line {number} is not pin,slack")
            try:
                slacks[row[0]] = float(row[1])
            except ValueError:
                sys.exit(f"hold_correlation: {path} line {number} has no number")
    if not slacks:
        sys.exit(f"hold_correlation: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="flow's hold slack after the clock tree, in ps")
    parser.add_argument("--signoff", required=True, nargs="+", help="sign-off hold slack at FF, one file a mode")
    parser.add_argument("--window", type=float, default=30.0,
                        help="compare endpoints whose flow slack is below this, in ps")
    arguments = parser.parse_args()

    # Take each endpoint's worst sign-off slack over the modes
    flow = read_slacks(arguments.flow)
    signoff = {}
    for path in arguments.signoff:
        for pin, slack in read_slacks(path).items():
            signoff[pin] = min(slack, signoff.get(pin, slack))

    # Compare the endpoints that both time
    near = sorted((flow[pin], signoff[pin] - flow[pin], pin) for pin in flow
                  if pin in signoff and flow[pin] < arguments.window)
    common = sum(1 for pin in flow if pin in signoff)
    print(f"endpoints: {len(flow)} in the flow, {len(signoff)} at sign-off, {common} in both")
    if not near:
        sys.exit(f"hold_correlation: no common endpoint below {arguments.window} ps in the flow")
    deltas = sorted(delta for _, delta, _ in near)
    quantile = deltas[max(0, int(0.01 * len(deltas)) - 1)]
    print(f"endpoints below {arguments.window:.0f} ps in the flow: {len(near)}")
    print(f"sign-off minus flow (ps): worst {deltas[0]:+.1f}, 1st percentile {quantile:+.1f}, "
          f"median {statistics.median(deltas):+.1f}, best {deltas[-1]:+.1f}")
    print("worst five:")
    for flow_slack, delta, pin in sorted(near, key=lambda entry: entry[1])[:5]:
        print(f"  {pin}: flow {flow_slack:+.1f} ps, sign-off {flow_slack + delta:+.1f} ps")
    print(f"worst sign-off slack of these endpoints: {min(flow_slack + delta for flow_slack, delta, _ in near):+.1f} ps")


if __name__ == "__main__":
    main()
