#!/usr/bin/env python3
"""Split hold paths into their parts at two stages and compare them.

Reads the path reports that scripts/hold_trace.tcl writes for one set of
endpoints, once as the flow's repair saw them and once as sign-off sees them,
and writes one row per endpoint and corner: slack, clock arrival at the
capturing register, launch (port offset or launching clock pin), the launch
arc (tile model or clock-to-output), data delay and the hold cells' delay.
"""

import argparse
import re
import sys

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v ])\s*(\S+)(?:\s+\((\S+)\))?\s*$")
PLAIN = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.+?)\s*$")
HOLD_CELL = re.compile(r"^hold\d+/")


def parse_path(lines):
    start = None
    end = None
    for index, line in enumerate(lines):
        match = re.match(r"^Startpoint: (\S+)(?: \((.*)\))?", line)
        if match:
            description = match.group(2)
            if description is None and index + 1 < len(lines):
                description = lines[index + 1].strip().strip("()")
            start = (match.group(1), description or "")
        match = re.match(r"^Endpoint: (\S+)", line)
        if match:
            end = match.group(1)
    if start is None or end is None:
        raise ValueError("no startpoint or endpoint")

    # arrival section: from the first clock line to 'data arrival time'
    arrival = []
    required = []
    section = arrival
    slack = None
    for line in lines:
        if "data arrival time" in line and section is arrival:
            section = required
            continue
        if "data required time" in line:
            if section is required and required:
                section = None
            continue
        match = re.match(r"^\s*(-?\d+\.\d+)\s+slack", line)
        if match:
            slack = float(match.group(1))
            continue
        if section is None:
            continue
        match = PLAIN.match(line)
        if match:
            section.append((float(match.group(1)), float(match.group(2)), match.group(3)))
    if slack is None:
        raise ValueError("no slack")

    kind = "register"
    if "input port" in start[1]:
        kind = "port"
    elif re.match(r"^u_tile_\d+$", start[0]):
        kind = "tile"

    def pin_of(text):
        text = text.lstrip("^v ").strip()
        return text.split(" ")[0]

    launch_clock = None
    launch_arc = 0.0
    hold_delay = 0.0
    hold_cells = 0
    data_from = None
    if kind == "port":
        for index, (incr, time, text) in enumerate(arrival):
            if "input external delay" in text:
                launch_clock = time - incr
                data_from = index
                break
    else:
        prefix = start[0] + "/"
        hits = [index for index, row in enumerate(arrival) if pin_of(row[2]).startswith(prefix)]
        if len(hits) < 2:
            raise ValueError(f"launch pins of {start[0]} not found")
        launch_clock = arrival[hits[0]][1]
        launch_arc = arrival[hits[1]][0]
        data_from = hits[1]
    if launch_clock is None:
        raise ValueError("launch clock not found")
    for incr, time, text in arrival[data_from + 1:]:
        if HOLD_CELL.match(pin_of(text)):
            hold_delay += incr
            hold_cells += 1
    arrival_time = arrival[-1][1]
    data = arrival_time - launch_clock - launch_arc - hold_delay

    # the capturing register's clock pin, or an output port's reference pin:
    # the last clock line before uncertainty, pessimism and the checks
    checks = ("clock uncertainty", "clock reconvergence pessimism", "library hold time", "output external delay")
    capture_clock = None
    for incr, time, text in required:
        if text.startswith(checks):
            break
        capture_clock = time
    if capture_clock is None:
        raise ValueError(f"capture clock of {end} not found")
    required_time = required[-1][1]
    return {
        "start": start[0],
        "kind": kind,
        "slack": slack,
        "capture_clock": capture_clock,
        "launch_clock": launch_clock,
        "launch_arc": launch_arc,
        "data": data,
        "hold_cells": hold_cells,
        "hold_delay": hold_delay,
        "check": required_time - capture_clock,
        "slack_without": slack - hold_delay,
    }


def read_reports(path):
    paths = {}
    current = None
    lines = []

    def close():
        if current is not None and any("No paths found" in line for line in lines):
            return
        if current is not None:
            try:
                paths[current] = parse_path(lines)
            except ValueError as error:
                sys.exit(f"{path}: {current[0]} at {current[1]}: {error}")

    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.match(r"^endpoint (\S+) corner (\S+)$", line)
            if match:
                close()
                current = (match.group(1).replace("\\", ""), match.group(2))
                lines = []
                continue
            if re.match(r"^endpoint (\S+) missing$", line):
                sys.exit(f"{path}: {line}")
            lines.append(line)
    close()
    return paths


def median(values):
    values = sorted(values)
    middle = len(values) // 2
    if len(values) % 2:
        return values[middle]
    return (values[middle - 1] + values[middle]) / 2


def summary(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle]
    columns = ["before_without", "after_slack", "legalized_slack", "signoff_slack", "signoff_without",
               "after_cell_delay", "signoff_cell_delay", "delta_capture_clock", "delta_launch_clock",
               "delta_launch_arc", "delta_data", "delta_check", "delta_slack_without"]
    print("medians by class and corner (ps); deltas are sign-off less the repair's view, cells taken out")
    print("\t".join(["class", "corner", "paths"] + columns))
    groups = {}
    for row in rows:
        groups.setdefault((row["class"], row["corner"]), []).append(row)
    for (kind, corner), members in sorted(groups.items()):
        values = [f"{median([float(row[column]) for row in members]):.1f}" for column in columns]
        print("\t".join([kind, corner, str(len(members))] + values))


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--summary":
        summary(sys.argv[2])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("repair", help="reports as the flow's repair saw them, before it")
    parser.add_argument("signoff", help="reports as sign-off sees them")
    parser.add_argument("--after", required=True, help="reports right after the repair")
    parser.add_argument("--legalized", required=True, help="reports at the end of the repair's stage")
    parser.add_argument("--classes", required=True, help="endpoint and class, tab separated")
    parser.add_argument("--shift", required=True,
                        help="reports as sign-off sees them in shift mode, for scan links that functional mode holds off")
    args = parser.parse_args()

    classes = {}
    with open(args.classes) as handle:
        for line in handle:
            name, kind = line.rstrip("\n").split("\t")
            classes[name.replace("\\", "")] = kind

    repair = read_reports(args.repair)
    signoff = read_reports(args.signoff)
    for key, path in read_reports(args.shift).items():
        signoff.setdefault(key, path)
    after = read_reports(args.after)
    legalized = read_reports(args.legalized)
    if not repair or not set(repair) == set(signoff) == set(after) == set(legalized):
        sys.exit("the reports do not cover the same endpoints and corners")

    fields = ["capture_clock", "launch_clock", "launch_arc", "data", "check"]
    print("\t".join(["endpoint", "class", "corner", "start", "before_slack", "before_cells", "before_without",
                     "after_slack", "after_cells", "after_cell_delay", "legalized_slack", "legalized_cell_delay",
                     "signoff_slack", "signoff_cells", "signoff_cell_delay", "signoff_without"]
                    + [f"delta_{field}" for field in fields] + ["delta_slack_without"]))
    for (endpoint, corner), seen in sorted(repair.items()):
        final = signoff[(endpoint, corner)]
        done = after[(endpoint, corner)]
        legal = legalized[(endpoint, corner)]
        row = [endpoint, classes.get(endpoint, "unknown"), corner, seen["start"],
               f"{seen['slack']:.1f}", str(seen["hold_cells"]), f"{seen['slack_without']:.1f}",
               f"{done['slack']:.1f}", str(done["hold_cells"]), f"{done['hold_delay']:.1f}",
               f"{legal['slack']:.1f}", f"{legal['hold_delay']:.1f}",
               f"{final['slack']:.1f}", str(final["hold_cells"]), f"{final['hold_delay']:.1f}",
               f"{final['slack_without']:.1f}"]
        row += [f"{final[field] - seen[field]:.1f}" for field in fields]
        row.append(f"{final['slack_without'] - seen['slack_without']:.1f}")
        print("\t".join(row))


if __name__ == "__main__":
    main()
