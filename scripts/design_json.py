#!/usr/bin/env python3
"""Writes design.json and designs/bank.json from the RTL folder."""
import glob
import json
import os
import sys

BANK_MODULES = [
    "amu_bank", "amu_bank_input", "amu_pending_queue", "amu_dispatch", "amu_lane",
    "amu_lane_fifo", "amu_result_queue", "amu_assembly", "amu_completion_queue",
    "amu_sram_128x64", "amu_sram_64x64", "amu_clock_gate", "amu_reset_sync", "amu_sync",
]
BENCH_FILES = [
    "tb/amu_ref_model.sv", "tb/amu_mesh_model.sv", "tb/amu_scoreboard.sv", "tb/amu_tile_tb.sv",
]
RUNS = [
    "workload", "latency", "same_word", "collisions", "credits", "opcodes", "apb",
    "core_reset", "apb_reset", "reset_both",
]
KEY_ORDER = [
    "top", "files", "inc", "clocks", "reset", "more_resets", "bench", "spec", "model", "macros",
    "platform", "flow", "goal", "lineage",
]


def module_of(path):
    return os.path.splitext(os.path.basename(path))[0]


def write(path, description, check):
    ordered = {key: description[key] for key in KEY_ORDER if key in description}
    text = json.dumps(ordered, indent=1) + "\n"
    if check:
        with open(path) as handle:
            if handle.read() != text:
                raise SystemExit(path + " differs from what scripts/design_json.py writes")
        return
    with open(path, "w") as handle:
        handle.write(text)


def main():
    check = "--check" in sys.argv[1:]
    rtl = sorted(glob.glob("rtl/*.v"))
    bank = [path for path in rtl if module_of(path) in BANK_MODULES]
    missing = sorted(set(BANK_MODULES) - {module_of(path) for path in bank})
    if missing:
        raise SystemExit("missing bank RTL: " + " ".join(missing))
    rest = [path for path in rtl if path not in bank]
    plusargs = ["+test=" + run for run in RUNS]
    common = {
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "spec": "doc/plan.rst",
        "model": "tb/amu_ref_model.sv",
        "platform": "asap7",
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }

    tile = dict(common, top="amu_tile", files=rtl)
    tile["clocks"] = common["clocks"] + [{"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}]
    tile["more_resets"] = [{"port": "presetn", "active": "low", "sync": False}]
    tile["bench"] = {"top": "amu_tile_tb", "files": BENCH_FILES, "inc": [], "data": [],
                     "seconds": 40, "plusargs": plusargs}
    tile["macros"] = ["fakeregfile_64x64", "fakeregfile_128x64", "amu_bank"]
    tile["flow"] = {"config": "tools/pnr_tile.mk", "sdc": ["constraints/tile_func.sdc"]}
    write("design.json", tile, check)

    bank_design = dict(common, top="amu_bank", files=bank)
    bank_design["bench"] = {"top": "amu_tile_tb", "files": rest + BENCH_FILES, "inc": [],
                            "data": [], "seconds": 40, "instance": "dut.u_bank0",
                            "plusargs": plusargs}
    bank_design["macros"] = ["fakeregfile_64x64", "fakeregfile_128x64"]
    bank_design["flow"] = {"config": "tools/pnr.mk", "sdc": ["constraints/bank_func.sdc"]}
    write("designs/bank.json", bank_design, check)


if __name__ == "__main__":
    main()
