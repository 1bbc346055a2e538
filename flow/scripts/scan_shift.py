#!/usr/bin/env python3

import argparse
import glob
import json
import os
import re
import sys

# Local modules are imported from the work tree, which keeps no compiled copies.
sys.dont_write_bytecode = True

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from netlist import NetlistError, copy_without_pinless, flatten, read_design  # noqa: E402
from targets import read_targets, target_number  # noqa: E402

CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_models(model_files):
    """Returns {master: (header, declarations)} for each module of the kit's models."""
    models = {}
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, re.M | re.S):
            name, pins, body = match.groups()
            pins = pins or ""
            declarations = re.findall(r"^\s*((?:input|output)\s[^;]*;)", body, re.M)
            models[name] = ([pin.strip() for pin in pins.split(",") if pin.strip()], declarations)
    return models


def write_wrappers(path, masters, models, skip):
    """Writes a module for each L or SL master that instantiates the kit's R model of the same cell."""
    lines = []
    missing = []
    for master in sorted(masters):
        match = CELL_SUFFIX.match(master)
        if master in skip or not match or match.group(2) == "R":
            continue
        model = f"{match.group(1)}_ASAP7_75t_R"
        if model not in models:
            missing.append(master)
            continue
        pins, declarations = models[model]
        lines.append(f"module {master} ({', '.join(pins)});" if pins else f"module {master};")
        lines.extend(f"  {declaration}" for declaration in declarations)
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {model} u_cell ({connections});" if pins else f"  {model} u_cell ();")
        lines.append("endmodule")
        lines.append("")
    if missing:
        fail(f"no kit model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_cell_models(out, models_dir, macro_files, cells):
    """Writes cells.v for the masters in cells and returns the kit's model files."""
    model_files = sorted(glob.glob(os.path.join(models_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not model_files:
        fail(f"no cell models in {models_dir}")
    models = read_models(model_files + [os.path.join(models_dir, "empty.v")])
    macro_names = set()
    for path in macro_files:
        with open(path) as handle:
            macro_names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    write_wrappers(os.path.join(out, "cells.v"), cells, models, macro_names)
    return model_files


def write_bench(path, top, ports, chains, cycles, seed, scan_in, scan_out, scan_en, test_mode, clocks):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam CHAINS = {chains};")
    lines.append(f"  localparam CYCLES = {cycles};")
    lines.append("")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  reg {vector}{name};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append("  integer cycle;")
    lines.append(f"  integer seed = {seed};")
    lines.append("")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")
    lines.append("  initial begin")
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input":
            continue
        if name in (scan_en, test_mode):
            value = "1'b1"
        elif name in clocks:
            value = "1'b0"
        else:
            value = f"{width}'d0"
        lines.append(f"    {name} = {value};")
    # The bit shown with each output is the one that the next edge takes in.
    words = ", ".join(["$random(seed)"] * ((ports[scan_in][1] + 31) // 32))
    lines.append("    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    lines.append(f"      {scan_in} = {{{words}}};")
    lines.append(f"      #5 $display(\"SHIFT %0d %b %b\", cycle, {scan_in}, {scan_out});")
    rise = " ".join(f"{clock} = 1'b1;" for clock in clocks)
    fall = " ".join(f"{clock} = 1'b0;" for clock in clocks)
    lines.append(f"      #5 {rise}")
    lines.append(f"      #5 {fall}")
    lines.append("    end")
    lines.append("    $display(\"SHIFT_DONE %0d\", CYCLES);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bench(arguments):
    try:
        modules = read_design(arguments.netlist, arguments.top)
    except (OSError, NetlistError) as error:
        fail(str(error))
    ports = modules[arguments.top][0]
    for name in [arguments.scan_in, arguments.scan_out, arguments.scan_en] + arguments.clock:
        if name not in ports:
            fail(f"module {arguments.top} has no port {name}")
    chains = ports[arguments.scan_in][1]
    if ports[arguments.scan_out][1] != chains:
        fail(f"{arguments.scan_in} has {chains} bits and {arguments.scan_out} {ports[arguments.scan_out][1]}")

    os.makedirs(arguments.out, exist_ok=True)
    cells, _ = flatten(arguments.top, modules, lambda master: master not in modules)
    scan_flops = sum(count for master, count in cells.items() if master.startswith("SDF"))
    if scan_flops == 0:
        fail("no scan flop in the netlist")
    model_files = write_cell_models(arguments.out, arguments.models, arguments.macro, cells)

    # The maximum comes from the level's targets where they are given. A search up to twice
    # it, unless --longest sets another bound, tells an over-long chain from a broken one.
    max_flops = arguments.max_flops
    if arguments.targets:
        targets = read_targets(arguments.targets)
        max_flops = int(target_number(targets, "target_max_chain_flops", arguments.targets))
    longest = arguments.longest or 2 * max_flops
    if longest < max_flops:
        fail(f"a search up to {longest} flops cannot hold chains to {max_flops}")
    cycles = longest + arguments.window
    write_bench(os.path.join(arguments.out, "scan_shift_tb.sv"), arguments.top, ports, chains, cycles,
                arguments.seed, arguments.scan_in, arguments.scan_out, arguments.scan_en,
                arguments.test_mode, arguments.clock)

    # Fill, taps and decaps have no pins and are left out of the simulated copies.
    copies = []
    for index, path in enumerate(arguments.netlist):
        copy = os.path.join(arguments.out, f"netlist_{index}.v")
        copy_without_pinless(path, copy)
        copies.append(os.path.abspath(copy))

    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        for option in arguments.list_option:
            handle.write(f"{option}\n")
        for path in model_files + [os.path.join(arguments.models, "empty.v")]:
            handle.write(f"{arguments.library_option} {path}\n".lstrip())
        for path in arguments.macro:
            handle.write(f"{os.path.abspath(path)}\n")
        handle.write(f"{os.path.abspath(os.path.join(arguments.out, 'cells.v'))}\n")
        for copy in copies:
            handle.write(f"{copy}\n")
        handle.write(f"{os.path.abspath(os.path.join(arguments.out, 'scan_shift_tb.sv'))}\n")

    with open(os.path.join(arguments.out, "bench.json"), "w") as handle:
        json.dump({"netlist": arguments.netlist, "chains": chains, "scan_flops": scan_flops,
                   "max_flops": max_flops, "longest": longest, "cycles": cycles}, handle, indent=1)
    print(f"bench: {chains} chains, {scan_flops} scan flops, {cycles} shift cycles")


def chain_length(inputs, outputs, longest):
    """Returns (length, inverted) for the only delay that explains every known output bit, or None."""
    cycles = len(outputs)
    for length in range(1, longest + 1):
        for inverted in (0, 1):
            compared = 0
            for cycle in range(length, cycles):
                expected = inputs[cycle - length]
                observed = outputs[cycle]
                if observed not in "01" or expected not in "01":
                    break
                if (expected == "1") != (observed == "1") ^ bool(inverted):
                    break
                compared += 1
            else:
                if compared >= 64:
                    return length, inverted
    return None


def check(arguments):
    with open(arguments.bench) as handle:
        info = json.load(handle)
    chains = info["chains"]
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    done = False
    with open(arguments.log) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "SHIFT" and len(fields) == 4:
                scan_in, scan_out = fields[2], fields[3]
                if len(scan_in) != chains or len(scan_out) != chains:
                    fail(f"line with {len(scan_in)} and {len(scan_out)} bits for {chains} chains: {line.strip()}")
                for chain in range(chains):
                    inputs[chain].append(scan_in[chains - 1 - chain])
                    outputs[chain].append(scan_out[chains - 1 - chain])
            elif fields[0] == "SHIFT_DONE":
                done = True
    if not done:
        fail(f"the simulation in {arguments.log} did not finish")
    if len(outputs[0]) != info["cycles"]:
        fail(f"{len(outputs[0])} shift cycles in the log, {info['cycles']} expected")

    problems = []
    total = 0
    lines = ["chain\tflops\tinverted"]
    for chain in range(chains):
        found = chain_length(inputs[chain], outputs[chain], info["longest"])
        if found is None:
            problems.append(f"chain {chain} is broken or longer than {info['longest']} flops: "
                            f"no shift delay up to {info['longest']} matches its output")
            lines.append(f"{chain}\tbroken\t-")
            continue
        length, inverted = found
        total += length
        lines.append(f"{chain}\t{length}\t{inverted}")
        if length > info["max_flops"]:
            problems.append(f"chain {chain} has {length} flops, over {info['max_flops']}")
        if inverted != length % 2:
            problems.append(f"chain {chain} of {length} flops has {'an' if inverted else 'no'} inversion")
    if not problems and total != info["scan_flops"]:
        problems.append(f"the chains hold {total} of {info['scan_flops']} scan flops")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for problem in problems:
            handle.write(f"FAIL {problem}\n")
    print("\n".join(lines))
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        sys.exit(1)
    print(f"PASS scan_shift: {chains} chains, {total} flops, longest {max(int(line.split()[1]) for line in lines[1:])}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("bench")
    make.add_argument("--netlist", action="append", required=True)
    make.add_argument("--top", required=True)
    make.add_argument("--out", required=True)
    make.add_argument("--models", required=True)
    make.add_argument("--macro", action="append", default=[])
    make.add_argument("--max-flops", type=int, default=900)
    make.add_argument("--targets")
    make.add_argument("--longest", type=int)
    make.add_argument("--window", type=int, default=400)
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--scan-in", default="scan_in")
    make.add_argument("--scan-out", default="scan_out")
    make.add_argument("--scan-en", default="scan_en")
    make.add_argument("--test-mode", default="test_mode")
    make.add_argument("--clock", action="append")
    make.add_argument("--list-option", action="append", default=[], help="a line that heads the file list")
    make.add_argument("--library-option", default="", help="the prefix of a cell library file in the list")
    judge = commands.add_parser("check")
    judge.add_argument("--bench", required=True)
    judge.add_argument("--log", required=True)
    judge.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.command == "bench":
        arguments.clock = arguments.clock or ["clk"]
        bench(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
