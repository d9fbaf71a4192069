#!/usr/bin/env python3
import argparse
import fnmatch
import json
import random
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg", "tri"}
WINDOW = 100
MIN_COMPARED = 32


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


# ports in order with their width, and the cells of each module
def parse_netlist(paths):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for body in re.split(r"\bendmodule\b", text):
            statements = [s.strip() for s in body.split(";")]
            head = next((i for i, s in enumerate(statements) if re.match(r"module\b", s)), None)
            if head is None:
                continue
            name = re.match(r"module\s+(\S+?)\s*[(#;]", statements[head] + ";").group(1)
            ports = {}
            cells = Counter()
            for statement in statements[head + 1:]:
                words = statement.split()
                if not words:
                    continue
                if words[0] in ("input", "output", "inout"):
                    declaration = re.match(r"(input|output|inout)\s*(?:wire\s*)?(?:\[(\d+):(\d+)\])?\s*(.*)",
                                           statement, flags=re.S)
                    direction, msb, lsb, names = declaration.groups()
                    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                    for port in names.split(","):
                        ports[port.strip()] = (direction, width)
                elif words[0] not in KEYWORDS:
                    cells[words[0]] += 1
            modules[name] = {"ports": ports, "cells": cells}
    return modules


def leaf_counts(modules, top):
    total = Counter()
    for cell, count in modules[top]["cells"].items():
        if cell in modules:
            for leaf, leaf_count in leaf_counts(modules, cell).items():
                total[leaf] += count * leaf_count
        else:
            total[cell] += count
    return total


def model_names(path):
    text = strip_comments(Path(path).read_text())
    return set(re.findall(r"^\s*module\s+(\w+)", text, flags=re.M))


def parse_indices(text, count, taken):
    if text == "others":
        return [i for i in range(count) if i not in taken]
    indices = []
    for part in text.split(","):
        match = re.fullmatch(r"(\d+)(?:-(\d+)(?:/(\d+))?)?", part.strip())
        if not match:
            raise SystemExit(f"scan: FAIL, cannot read chain list '{text}'")
        first = int(match.group(1))
        last = int(match.group(2) or first)
        step = int(match.group(3) or 1)
        indices.extend(range(first, last + 1, step))
    return indices


def chain_clocks(assignments, count):
    clocks = {}
    # explicit lists first, so that 'others' means the chains left over
    ordered = sorted(assignments, key=lambda item: item.split("=", 1)[1] == "others")
    for assignment in ordered:
        clock, _, indices = assignment.partition("=")
        for index in parse_indices(indices, count, clocks):
            if index >= count:
                raise SystemExit(f"scan: FAIL, chain {index} is past the {count} chains of the netlist")
            if index in clocks:
                raise SystemExit(f"scan: FAIL, chain {index} is given two clocks")
            clocks[index] = clock
    missing = [i for i in range(count) if i not in clocks]
    if missing:
        raise SystemExit(f"scan: FAIL, no clock given for chains {missing}")
    return [clocks[i] for i in range(count)]


# the kit models one threshold flavour only, so the others get renamed copies
# without the primitives, which are defined once
def flavour_models(model_files, flavours, needed, out_dir):
    files = [str(Path(f).resolve()) for f in model_files]
    known = set()
    for path in model_files:
        known |= model_names(path)
    for flavour in flavours:
        suffix, _, source = flavour.partition("=")
        if not any(cell.endswith(suffix) for cell in needed):
            continue
        for path in model_files:
            text = Path(path).read_text()
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
            copy = out_dir / (Path(path).stem + suffix + ".v")
            copy.write_text(text.replace(source, suffix))
            files.append(str(copy.resolve()))
            known |= model_names(copy)
    missing = sorted(cell for cell in needed if cell not in known)
    if missing:
        raise SystemExit("scan: FAIL, no model for " + ", ".join(missing))
    return files


def testbench(top, ports, clocks, settings, scan_in, scan_out, cycles, half_period):
    chains = ports[scan_in][1]
    clock_names = sorted(set(clocks))
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int PHASES = {len(clock_names)};")
    lines.append(f"  localparam realtime QUARTER = {half_period / 2}ns;")
    lines.append("")
    for clock in clock_names:
        lines.append(f"  logic {clock} = 1'b0;")
    lines.append(f"  logic [CHAINS-1:0] {scan_in} = '0;")
    lines.append(f"  wire [CHAINS-1:0] {scan_out};")
    lines.append("  logic [CHAINS-1:0] stimulus [PHASES * CYCLES];")
    lines.append("  int capture;")
    lines.append("")

    connections = []
    for name, (direction, width) in ports.items():
        if name in clock_names or name in (scan_in, scan_out):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            value = settings.get(name, 0)
            connections.append(f"    .{name}({width}'d{value})")
        else:
            connections.append(f"    .{name}()")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # each phase pulses one clock alone, so that a chain shifts only if all of its flops are on that clock
    lines.append("  initial begin")
    lines.append('    $readmemb("stimulus.mem", stimulus);')
    lines.append('    capture = $fopen("capture.txt", "w");')
    lines.append("    for (int phase = 0; phase < PHASES; phase++) begin")
    lines.append("      for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("        #QUARTER;")
    lines.append(f'        $fdisplay(capture, "%0d %0d %b", phase, cycle, {scan_out});')
    lines.append(f"        {scan_in} = stimulus[phase * CYCLES + cycle];")
    lines.append("        #QUARTER;")
    for index, clock in enumerate(clock_names):
        lines.append(f"        if (phase == {index}) {clock} = 1'b1;")
    lines.append("        #(2 * QUARTER);")
    for clock in clock_names:
        lines.append(f"        {clock} = 1'b0;")
    lines.append("      end")
    lines.append("    end")
    lines.append('    $fdisplay(capture, "done");')
    lines.append("    $fclose(capture);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prepare(args):
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + args.models:
        if not Path(path).is_file():
            raise SystemExit(f"scan: FAIL, no file {path}")
    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"scan: FAIL, no module {args.top} in {' '.join(args.netlist)}")
    ports = modules[args.top]["ports"]
    for port in (args.scan_in, args.scan_out):
        if port not in ports:
            raise SystemExit(f"scan: FAIL, {args.top} has no port {port}")
    chains = ports[args.scan_in][1]
    if ports[args.scan_out][1] != chains:
        raise SystemExit(f"scan: FAIL, {args.scan_in} and {args.scan_out} differ in width")
    clocks = chain_clocks(args.clock, chains)
    for clock in set(clocks):
        if clock not in ports:
            raise SystemExit(f"scan: FAIL, {args.top} has no clock port {clock}")
    settings = {}
    for setting in args.set:
        name, _, value = setting.partition("=")
        if name not in ports:
            raise SystemExit(f"scan: FAIL, {args.top} has no port {name}")
        settings[name] = int(value, 0)

    leaves = leaf_counts(modules, args.top)
    scan_flops = sum(count for cell, count in leaves.items()
                     if fnmatch.fnmatchcase(cell, args.scan_cell))
    models = flavour_models(args.models, args.flavour, set(leaves), out_dir)

    # one random sequence a chain, so that a chain carrying another's data is told apart
    cycles = args.max_flops + WINDOW
    clock_names = sorted(set(clocks))
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    with open(out_dir / "stimulus.mem", "w") as stimulus:
        for clock in clock_names:
            for cycle in range(cycles):
                bits = ["0"] * chains
                for chain in range(chains):
                    if clocks[chain] == clock:
                        bits[chains - 1 - chain] = str(patterns[chain][cycle])
                stimulus.write("".join(bits) + "\n")

    (out_dir / "scan_flush_tb.sv").write_text(
        testbench(args.top, ports, clocks, settings, args.scan_in, args.scan_out, cycles, args.period / 2))
    with open(out_dir / "files.f", "w") as file_list:
        for path in models + [str(Path(p).resolve()) for p in args.netlist]:
            file_list.write(path + "\n")
        file_list.write(str((out_dir / "scan_flush_tb.sv").resolve()) + "\n")
    plan = {
        "design": args.top,
        "clocks": clocks,
        "phases": clock_names,
        "cycles": cycles,
        "max_flops": args.max_flops,
        "scan_flops": scan_flops,
        "patterns": ["".join(map(str, p)) for p in patterns],
    }
    (out_dir / "plan.json").write_text(json.dumps(plan))
    print(f"scan: {args.top}, {chains} chains, {scan_flops} scan flops, {cycles} shifts a clock")


def read_capture(path, plan):
    chains = len(plan["clocks"])
    outputs = [[None] * plan["cycles"] for _ in plan["phases"]]
    finished = False
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words == ["done"]:
                finished = True
            elif len(words) == 3 and len(words[2]) == chains:
                outputs[int(words[0])][int(words[1])] = words[2].lower()
    if not finished or any(row is None for phase in outputs for row in phase):
        raise SystemExit(f"scan: FAIL, the capture in {path} is missing or cut short")
    return outputs


# output k against input k - latency: the cycles that agree before the first
# miss, and whether all agree
def matches(output, pattern, latency, inverted):
    compared = 0
    for cycle in range(latency, len(output)):
        expected = pattern[cycle - latency] ^ inverted
        if output[cycle] != str(expected):
            return compared, False
        compared += 1
    return compared, True


# every flop starts unknown, so the output settles after as many shifts as the chain has flops
def settled_from(output):
    unknown = [cycle for cycle, value in enumerate(output) if value not in "01"]
    return unknown[-1] + 1 if unknown else 0


def diagnose(index, output, plan, patterns):
    latency = settled_from(output)
    if latency == len(output):
        return "output never known, so the chain is cut, floating or partly on another clock"
    settled = output[latency:]
    if len(settled) < MIN_COMPARED:
        return f"output known only from shift {latency}, so the chain is cut or longer than {plan['max_flops']}"
    if len(set(settled)) == 1 and latency == 0:
        return f"output tied to {settled[0]}"
    if len(set(settled)) == 1:
        return f"output stuck at {settled[0]} from shift {latency}"
    own = patterns[index]
    if matches(output, own, latency, 1 - latency % 2)[1]:
        return f"inverted: {latency} flops, but the output has the opposite polarity"
    phase = plan["clocks"][index]
    for other, clock in enumerate(plan["clocks"]):
        if other == index or clock != phase:
            continue
        for shift in range(1, len(output) - MIN_COMPARED):
            if matches(output, patterns[other], shift, shift % 2)[1]:
                return f"carries the input of chain {other} after {shift} flops"
    compared, _ = matches(output, own, latency, latency % 2)
    return f"output known from shift {latency}, but differs from its input at shift {latency + compared}"


def judge(args):
    out_dir = Path(args.out)
    plan = json.loads((out_dir / "plan.json").read_text())
    outputs = read_capture(out_dir / "capture.txt", plan)
    chains = len(plan["clocks"])
    patterns = [[int(bit) for bit in text] for text in plan["patterns"]]
    lengths = {}
    failures = 0
    print(f"{'chain':>5}  {'clock':<10} {'flops':>5}  result")
    for index in range(chains):
        clock = plan["clocks"][index]
        phase = plan["phases"].index(clock)
        output = [row[chains - 1 - index] for row in outputs[phase]]
        length = settled_from(output)
        compared, agree = matches(output, patterns[index], length, length % 2)
        if agree and 0 < length <= plan["max_flops"] and compared >= MIN_COMPARED:
            lengths[index] = length
            print(f"{index:>5}  {clock:<10} {length:>5}  pass")
            continue
        failures += 1
        if agree and length > plan["max_flops"] and compared >= MIN_COMPARED:
            reason = f"{length} flops, over the limit of {plan['max_flops']}"
        else:
            reason = diagnose(index, output, plan, patterns)
        print(f"{index:>5}  {clock:<10} {'-':>5}  FAIL: {reason}")

    # a loop cut off from the chains, or a flop left out, shifts nowhere and shows only in the count
    total = sum(lengths.values())
    if failures:
        failures += 1
        print(f"{'all':>5}  {'':<10} {'-':>5}  FAIL: flop count not checked, since a chain failed")
    elif total != plan["scan_flops"]:
        failures += 1
        print(f"{'all':>5}  {'':<10} {total:>5}  FAIL: {plan['design']} has {plan['scan_flops']} scan flops")
    else:
        print(f"{'all':>5}  {'':<10} {total:>5}  pass, every scan flop of {plan['design']}")
    print(f"scan: {chains + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="flush test of the scan chains of a stitched netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("--top", required=True)
    prepare_parser.add_argument("--netlist", nargs="+", required=True)
    prepare_parser.add_argument("--models", nargs="+", required=True)
    prepare_parser.add_argument("--flavour", action="append", default=[],
                                help="SUFFIX=MODEL_SUFFIX: cells with SUFFIX use the model named with MODEL_SUFFIX")
    prepare_parser.add_argument("--clock", action="append", required=True,
                                help="CLOCK=LIST: chains on CLOCK, as 0-10, 11-143/12,160 or others")
    prepare_parser.add_argument("--set", action="append", default=[], help="PORT=VALUE for an input, else 0")
    prepare_parser.add_argument("--scan-in", default="scan_in")
    prepare_parser.add_argument("--scan-out", default="scan_out")
    prepare_parser.add_argument("--scan-cell", default="SDF*")
    prepare_parser.add_argument("--max-flops", type=int, default=500)
    prepare_parser.add_argument("--period", type=float, default=10.0, help="ns")
    prepare_parser.add_argument("--seed", type=int, default=1)
    prepare_parser.add_argument("--out", required=True)

    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
