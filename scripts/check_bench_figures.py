#!/usr/bin/env python3
import argparse
import glob
import json
import os
import sys

# Local modules are imported from the work tree, which keeps no compiled copies.
sys.dont_write_bytecode = True

from targets import read_targets, target_number  # noqa: E402


def fail(message):
    print(f"FAIL bench_figures: {message}")
    sys.exit(1)


def read_runs(folder):
    """Returns {run: (figures, passed)} from the run logs that the bench check leaves."""
    runs = {}
    for path in sorted(glob.glob(os.path.join(folder, "bench", "run.*.log"))):
        run = os.path.basename(path)[len("run."):-len(".log")]
        figures = {}
        passed = False
        failed = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["FIGURE"]:
                    if len(words) != 3:
                        fail(f"{path}: unreadable line: {line.strip()}")
                    try:
                        figures[words[1]] = float(words[2])
                    except ValueError:
                        fail(f"{path}: unreadable figure: {line.strip()}")
                elif line.strip() == "BENCH PASS":
                    passed = True
                elif line.strip().startswith("BENCH FAIL"):
                    failed = True
        runs[run] = (figures, passed and not failed)
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", required=True)
    parser.add_argument("--run", required=True, help="the --out folder of a sign-off bench run")
    arguments = parser.parse_args()

    targets = read_targets(arguments.targets)
    latency_limit = target_number(targets, "target_max_latency_cycles", arguments.targets)
    accept_limit = target_number(targets, "target_min_bank_accept_pct", arguments.targets)

    report_path = os.path.join(arguments.run, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no {report_path}: the bench run did not finish")
    with open(report_path) as handle:
        report = json.load(handle)
    bench = report.get("checks", {}).get("bench", {})
    if bench.get("status") != "pass":
        fail(f"the bench check in {report_path} is {bench.get('status', 'missing')}, not pass")

    runs = read_runs(arguments.run)
    if not runs:
        fail(f"no run logs in {os.path.join(arguments.run, 'bench')}")
    found = {"uncontended_latency_max": [], "bank_accept_pct": []}
    for run, (figures, passed) in runs.items():
        for name in found:
            if name in figures:
                if not passed:
                    fail(f"run {run} prints {name} but did not pass")
                found[name].append((figures[name], run))
    for name, values in found.items():
        if not values:
            fail(f"no run prints FIGURE {name}")
        reported = report.get("figures", {}).get(f"bench_{name}")
        if reported is None:
            fail(f"{report_path} has no figure bench_{name}")
        if all(abs(reported - value) > 1e-9 for value, _ in values):
            fail(f"bench_{name} is {reported} in {report_path}, but the logs give {values}")

    latency, latency_run = max(found["uncontended_latency_max"])
    accept, accept_run = min(found["bank_accept_pct"])
    problems = []
    if latency > latency_limit:
        problems.append(f"uncontended latency {latency:g} cycles (run {latency_run}) over {latency_limit:g}")
    if accept < accept_limit:
        problems.append(f"bank acceptance {accept:g} % (run {accept_run}) under {accept_limit:g} %")
    summary = (f"uncontended latency {latency:g} cycles (at most {latency_limit:g}), lowest bank acceptance "
               f"{accept:g} % (at least {accept_limit:g} %), from {len(runs)} runs in {arguments.run}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        fail(summary)
    print(f"PASS bench_figures: {summary}")


if __name__ == "__main__":
    main()
