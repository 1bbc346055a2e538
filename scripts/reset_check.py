#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys

# Local modules are imported from the work tree, which keeps no compiled copies.
sys.dont_write_bytecode = True

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from netlist import NetlistError, flatten, read_design  # noqa: E402
from scan_shift import write_cell_models  # noqa: E402
from targets import read_targets, target_number  # noqa: E402

ANSI_PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[([^\]:]+):([^\]]+)\]\s*)?(\w+)")
CORE_CLOCK_PS = 833
APB_CLOCK_PS = 5000
APB_PHASE_PS = 1234
CHECK_CYCLES = 64


def fail(message):
    print(f"FAIL reset_check: {message}")
    sys.exit(1)


def rtl_ports(paths, top):
    """Returns the ports {name: (direction, width)} of an RTL module with an ANSI header."""
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)\)\s*;", text, re.M | re.S)
        if not match:
            continue
        header = match.group(1)
        if "#(" in header:
            header = header[header.index(")", header.index("#(")) + 1:]
        ports = {}
        for direction, high, low, name in ANSI_PORT.findall(header):
            if high and not (high.strip().isdigit() and low.strip().isdigit()):
                fail(f"port {name} of {top} has a width that is not a number: [{high}:{low}]")
            ports[name] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
        if not ports:
            fail(f"no ports read from module {top} in {path}")
        return ports
    fail(f"no module {top} in the sources")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def write_bench(path, top, ports, lengths, controls, low_inputs, raised_inputs):
    """Writes the testbench. lengths holds the minimum reset lengths in edges of each clock."""
    has_apb = "presetn" in ports
    lines = ["`timescale 1ns/1ps", "", "module reset_check_tb;", ""]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {vector}{name};")
    lines += [
        "",
        f"  {top} dut ({', '.join(f'.{name}({name})' for name in sorted(ports))});",
        "",
        "  integer core_edges = 0;",
        "  integer core_apb_edges = 0;",
        "  integer apb_edges = 0;",
        "  integer checked = 0;",
        "  integer unknown = 0;",
        "",
        "  // CLOCKS",
        f"  initial clk = 1'b0;",
        f"  always #{CORE_CLOCK_PS / 2000.0:.4f} clk = ~clk;",
    ]
    if has_apb:
        lines += [
            f"  initial begin",
            f"    pclk = 1'b0;",
            f"    #{APB_PHASE_PS / 1000.0:.3f};",
            f"    forever #{APB_CLOCK_PS / 2000.0:.3f} pclk = ~pclk;",
            f"  end",
        ]
    lines += ["", "  // RESET LENGTHS", "  always @(posedge clk) if (!rst_n) core_edges <= core_edges + 1;"]
    if has_apb:
        lines += [
            "  always @(posedge pclk) if (!rst_n) core_apb_edges <= core_apb_edges + 1;",
            "  always @(posedge pclk) if (!presetn) apb_edges <= apb_edges + 1;",
        ]

    # Every input but the clocks, the resets and the held ones starts and stays unknown.
    lines += ["", "  initial begin", "    rst_n = 1'b0;"]
    if has_apb:
        lines.append("    presetn = 1'b0;")
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or name in ("clk", "pclk", "rst_n", "presetn"):
            continue
        value = f"{width}'d0" if matches(name, low_inputs + raised_inputs) else f"{{{width}{{1'bx}}}}"
        lines.append(f"    {name} = {value};")
    release = f"core_edges >= {lengths['core']}"
    if has_apb:
        release += f" && core_apb_edges >= {lengths['core_apb']}"
    raised = [(name, width) for name, (direction, width) in sorted(ports.items())
              if direction == "input" and matches(name, raised_inputs)]
    lines += [
        "    fork",
        "      begin",
        f"        wait ({release});",
        "        @(negedge clk);",
        "        rst_n = 1'b1;",
    ]
    if raised:
        lines += ["        // The mesh stop leaves its own reset two cycles later.", "        repeat (2) @(posedge clk);"]
        lines += [f"        {name} = {{{width}{{1'b1}}}};" for name, width in raised]
    lines.append("      end")
    if has_apb:
        lines += [
            "      begin",
            f"        wait (apb_edges >= {lengths['apb']});",
            "        @(negedge pclk);",
            "        presetn = 1'b1;",
            "      end",
        ]
    lines += [
        "    join",
        f"    repeat ({CHECK_CYCLES}) begin",
        "      @(negedge clk);",
    ]
    for name in controls:
        lines += [
            f"      if ($isunknown({name})) begin",
            f"        $display(\"UNKNOWN {name} at %0.3f ns: %b\", $realtime, {name});",
            "        unknown = unknown + 1;",
            "      end",
        ]
    lines += [
        f"      checked = checked + 1;",
        "    end",
        f"    $display(\"RESET_DONE core_edges %0d core_apb_edges %0d apb_edges %0d checked %0d outputs {len(controls)}"
        " unknown %0d\", core_edges, core_apb_edges, apb_edges, checked, unknown);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def bench(arguments):
    targets = read_targets(arguments.targets)
    lengths = {"core": int(target_number(targets, "target_core_reset_cycles", arguments.targets))}
    sources = []
    if arguments.design:
        with open(arguments.design) as handle:
            sources = json.load(handle)["files"]
    sources += arguments.source
    for replacement in arguments.replace:
        original, _, copy = replacement.partition("=")
        if original not in sources or not copy:
            fail(f"--replace {replacement} names no source of the design")
        sources[sources.index(original)] = copy
    os.makedirs(arguments.out, exist_ok=True)

    if arguments.netlist:
        try:
            modules = read_design(arguments.netlist, arguments.top)
        except (OSError, NetlistError) as error:
            fail(str(error))
        ports = modules[arguments.top][0]
        cells, _ = flatten(arguments.top, modules, lambda master: master not in modules)
        model_files = write_cell_models(arguments.out, arguments.models, arguments.macro, cells)
        files = list(arguments.list_option)
        files += [f"{arguments.library_option} {path}".lstrip() for path in model_files]
        files += [os.path.abspath(path) for path in arguments.macro]
        files.append(os.path.abspath(os.path.join(arguments.out, "cells.v")))
        files += [os.path.abspath(path) for path in arguments.netlist]
    else:
        ports = rtl_ports(sources, arguments.top)
        files = [os.path.abspath(path) for path in arguments.macro + sources]

    if "presetn" in ports:
        lengths["core_apb"] = int(target_number(targets, "target_core_reset_apb_cycles", arguments.targets))
        lengths["apb"] = int(target_number(targets, "target_apb_reset_cycles", arguments.targets))
    for name in ("clk", "rst_n"):
        if name not in ports:
            fail(f"module {arguments.top} has no port {name}")

    patterns = targets.get("target_reset_outputs", "").split()
    if not patterns:
        fail(f"{arguments.targets} lists no control outputs (target_reset_outputs)")
    controls = []
    for pattern in patterns:
        found = sorted(name for name, (direction, _) in ports.items()
                       if direction == "output" and fnmatch.fnmatchcase(name, pattern))
        if not found:
            fail(f"no output of {arguments.top} matches {pattern}")
        controls += [name for name in found if name not in controls]

    write_bench(os.path.join(arguments.out, "reset_check_tb.sv"), arguments.top, ports, lengths, controls,
                arguments.low, arguments.raised)
    files.append(os.path.abspath(os.path.join(arguments.out, "reset_check_tb.sv")))
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    with open(os.path.join(arguments.out, "bench.json"), "w") as handle:
        json.dump({"top": arguments.top, "view": "netlist" if arguments.netlist else "RTL", "lengths": lengths,
                   "outputs": controls}, handle, indent=1)
    print(f"bench: {arguments.top}, {len(controls)} control outputs ({' '.join(controls)}), "
          f"reset lengths {lengths}")


def check(arguments):
    with open(arguments.bench) as handle:
        info = json.load(handle)
    unknown = []
    done = None
    with open(arguments.log) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["UNKNOWN"]:
                unknown.append(" ".join(words[1:]))
            elif words[:1] == ["RESET_DONE"]:
                done = dict(zip(words[1::2], (int(word) for word in words[2::2])))
    if done is None:
        fail(f"the simulation in {arguments.log} did not finish")
    problems = []
    lengths = info["lengths"]
    if done["core_edges"] != lengths["core"]:
        problems.append(f"rst_n was low for {done['core_edges']} clk edges, not {lengths['core']}")
    if "apb" in lengths:
        if done["core_apb_edges"] < lengths["core_apb"]:
            problems.append(f"rst_n was low for {done['core_apb_edges']} pclk edges, under {lengths['core_apb']}")
        if done["apb_edges"] != lengths["apb"]:
            problems.append(f"presetn was low for {done['apb_edges']} pclk edges, not {lengths['apb']}")
    if done["outputs"] != len(info["outputs"]) or done["checked"] == 0:
        problems.append(f"{done['outputs']} outputs checked in {done['checked']} cycles")
    for item in unknown:
        problems.append(f"unknown after reset: {item}")
    summary = (f"{info['top']} {info['view']}: {len(info['outputs'])} control outputs over {done['checked']} cycles after rst_n low for "
               f"{done['core_edges']} clk edges" +
               (f" ({done['core_apb_edges']} pclk edges) and presetn for {done['apb_edges']} pclk edges"
                if "apb" in lengths else ""))
    if problems:
        for problem in problems[:20]:
            print(f"FAIL {problem}")
        fail(summary)
    print(f"PASS reset_check: {summary}, none unknown")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("bench")
    make.add_argument("--top", required=True)
    make.add_argument("--targets", required=True)
    make.add_argument("--out", required=True)
    make.add_argument("--design", help="design description whose files are the RTL")
    make.add_argument("--source", action="append", default=[])
    make.add_argument("--replace", action="append", default=[], help="ORIGINAL=COPY, a source taken from a copy")
    make.add_argument("--netlist", action="append", default=[])
    make.add_argument("--models", help="the kit's cell models, for a netlist")
    make.add_argument("--macro", action="append", default=[])
    make.add_argument("--low", action="append", default=[], help="inputs held low, as glob patterns")
    make.add_argument("--raised", action="append", default=[], help="inputs raised after the core reset")
    make.add_argument("--list-option", action="append", default=[], help="a line that heads the file list")
    make.add_argument("--library-option", default="", help="the prefix of a cell library file in the list")
    judge = commands.add_parser("check")
    judge.add_argument("--bench", required=True)
    judge.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "bench":
        bench(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
