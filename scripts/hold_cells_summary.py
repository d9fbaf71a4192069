#!/usr/bin/env python3
"""Table of a routed level's hold cells by class, from the two files that
hold_cells.tcl writes; fails when the level holds more cells than --max."""
import argparse
import csv
import statistics
import sys

CLASSES = ["scan_link", "input_port", "functional", "output_port"]


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix")
    parser.add_argument("--level", required=True)
    parser.add_argument("--max", type=int)
    args = parser.parse_args()

    with open(args.prefix + ".cells.tsv") as handle:
        cells = list(csv.DictReader(handle, delimiter="\t"))
    with open(args.prefix + ".endpoints.tsv") as handle:
        endpoints = list(csv.DictReader(handle, delimiter="\t"))
    for row in cells + endpoints:
        if row["class"] not in CLASSES + ["chain"]:
            sys.exit(f"{args.level}: unknown class '{row['class']}'")

    total_area = sum(float(row["area_um2"]) for row in cells)
    print(f"{args.level}: {len(cells)} hold cells, {total_area:.2f} um2")
    print(f"{'class':12s} {'cells':>6s} {'area_um2':>9s} {'chained':>8s} {'padded':>7s} {'worst_ps':>9s} "
          f"{'median_ps':>9s} {'launch_ps':>9s} {'capture_ps':>10s} {'across':>7s}")
    for name in CLASSES:
        own = [row for row in cells if row["run_class"] == name]
        chained = sum(1 for row in own if row["class"] == "chain")
        padded = [row for row in endpoints if row["class"] == name and int(row["hold_cells"]) > 0]
        before = [number(row["slack_before_ps"]) for row in padded]
        before = [value for value in before if value is not None]
        launch = [number(row["launch_arrival_ps"]) for row in padded if number(row["launch_arrival_ps"]) is not None]
        capture = [number(row["capture_arrival_ps"]) for row in padded if number(row["capture_arrival_ps"]) is not None]
        across = sum(1 for row in padded if row["launch_branch"] != row["capture_branch"])
        print(f"{name:12s} {len(own):6d} {sum(float(row['area_um2']) for row in own):9.2f} {chained:8d} {len(padded):7d} "
              f"{min(before) if before else float('nan'):9.1f} {statistics.median(before) if before else float('nan'):9.1f} "
              f"{statistics.mean(launch) if launch else float('nan'):9.1f} {statistics.mean(capture) if capture else float('nan'):10.1f} "
              f"{across:7d}")

    links = [row for row in endpoints if row["class"] == "scan_link" and number(row["slack_before_ps"]) is not None]
    for label, chosen in (("within a branch", [row for row in links if row["launch_branch"] == row["capture_branch"]]),
                          ("across branches", [row for row in links if row["launch_branch"] != row["capture_branch"]])):
        short = sum(1 for row in chosen if number(row["slack_before_ps"]) < 10)
        worst = min((number(row["slack_before_ps"]) for row in chosen), default=float("nan"))
        padding = sum(int(row["hold_cells"]) for row in chosen)
        print(f"scan links {label}: {len(chosen)}, {short} under 10 ps before repair (worst {worst:.1f} ps), "
              f"{padding} hold cells")

    if args.max is not None:
        if len(cells) > args.max:
            print(f"HOLD CELLS FAILED: {args.level} holds {len(cells)} hold cells, over {args.max}")
            return 1
        print(f"hold cells of {args.level}: {len(cells)}, within {args.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
