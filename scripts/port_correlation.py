#!/usr/bin/env python3
"""Compare the flow's port slack with sign-off's, port by port.

The flow's table comes from flow/common/port_slack.tcl (ps). Sign-off's
figures come from the endpoint slacks of its timing folder for the functional
mode: setup at the slow corner and hold at the fast corner (ns). A port's
figure is the worst slack of the endpoints whose worst path starts at an
input port or ends at an output port. The tables list the worst ports of
each kind by sign-off's slack; --max-gap fails the run when a listed port
differs by more than that many ps, or has no figure on one side.
"""
import argparse
import csv
import os
import sys

CHECKS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}


def read_flow(path):
    ports = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            ports[row["port"]] = row
    if not ports:
        sys.exit(f"port_correlation: no ports in {path}")
    return ports


def read_signoff(path, side, ports):
    if not os.path.exists(path):
        sys.exit(f"port_correlation: {path} is missing")
    worst = {}
    rows = 0
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"port_correlation: unparsed line in {path}: {line.strip()}")
            _, kind, check, _, slack, end, start = fields
            if kind != side:
                continue
            rows += 1
            if check not in CHECKS[side]:
                continue
            direction = ports.get(start, {}).get("direction")
            port = start if direction == "input" else end
            if ports.get(port, {}).get("direction") is None:
                continue
            value = float(slack) * 1000.0
            if port not in worst or value < worst[port][0]:
                worst[port] = (value, end)
    if not rows:
        sys.exit(f"port_correlation: no {side} slack in {path}")
    return worst


def table(title, flow, signoff, column, count):
    ranked = sorted(signoff.items(), key=lambda item: (item[1][0], item[0]))[:count]
    lines = [title, "", "| Port | Sign-off (ps) | Flow (ps) | Gap (ps) | Sign-off end |", "|---|---|---|---|---|"]
    gaps = []
    for port, (value, end) in ranked:
        text = flow.get(port, {}).get(column, "-")
        if text == "-":
            lines.append(f"| {port} | {value:.2f} | - | - | {end} |")
            gaps.append(None)
            continue
        gap = float(text) - value
        gaps.append(gap)
        lines.append(f"| {port} | {value:.2f} | {float(text):.2f} | {gap:+.2f} | {end} |")
    return lines, gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow", help="the flow's port slack table")
    parser.add_argument("signoff", help="sign-off's timing folder of the functional mode")
    parser.add_argument("--level", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--max-gap", type=float)
    args = parser.parse_args()

    flow = read_flow(args.flow)
    setup = read_signoff(os.path.join(args.signoff, "SS", "sta.tsv"), "max", flow)
    hold = read_signoff(os.path.join(args.signoff, "FF", "sta.tsv"), "min", flow)

    status = 0
    print(f"{args.level}: gaps over every port with a figure on both sides (flow minus sign-off, ps)\n")
    print("| Check | Direction | Ports | Mean gap | Smallest | Largest |")
    print("|---|---|---|---|---|---|")
    for name, signoff, column in (("hold", hold, "hold_ps"), ("setup", setup, "setup_ps")):
        for direction in ("input", "output"):
            gaps = [float(flow[port][column]) - value for port, (value, _) in signoff.items()
                    if flow[port]["direction"] == direction and flow[port][column] != "-"]
            if gaps:
                print(f"| {name} | {direction} | {len(gaps)} | {sum(gaps) / len(gaps):+.2f} | {min(gaps):+.2f} | {max(gaps):+.2f} |")
            else:
                print(f"| {name} | {direction} | 0 | - | - | - |")
    print()
    for title, signoff, column in (("hold at the fast corner", hold, "hold_ps"), ("setup at the slow corner", setup, "setup_ps")):
        lines, gaps = table(f"{args.level}: {title}", flow, signoff, column, args.count)
        print("\n".join(lines))
        known = [abs(gap) for gap in gaps if gap is not None]
        missing = sum(gap is None for gap in gaps)
        largest = max(known) if known else float("nan")
        print(f"\n{args.level} {column}: {len(gaps)} ports, largest gap {largest:.2f} ps, {missing} without a flow figure\n")
        if args.max_gap is not None and (missing or not known or largest > args.max_gap):
            print(f"{args.level} {column}: FAIL, gap over {args.max_gap} ps")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
