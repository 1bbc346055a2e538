#!/usr/bin/env python3
"""Holds a level's placed setup slack at SS to 5% of the core period, unless the pending list names it."""
import sys

PERIOD_PS = 833.0
LIMIT_PS = -0.05 * PERIOD_PS


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_placed_slack.py LEVEL TIMING_REPORT PENDING")
    level, report, pending = sys.argv[1:]
    figures = {}
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0].endswith("_ps"):
                figures[words[0]] = float(words[1])
    if "setup_wns_ps" not in figures:
        raise SystemExit(f"FAIL {level}: no setup_wns_ps line in {report}")
    wns = figures["setup_wns_ps"]
    key = f"{level}_placed_wns"
    if wns >= LIMIT_PS:
        print(f"PASS {level}: placed WNS at SS {wns:.1f} ps, limit {LIMIT_PS:.1f} ps")
        if key in pending_keys(pending):
            raise SystemExit(f"FAIL {level}: nothing fails under the pending row {key}: remove it")
        return
    if key in pending_keys(pending):
        print(f"OPEN {level}: placed WNS at SS {wns:.1f} ps, limit {LIMIT_PS:.1f} ps, listed as {key}")
        return
    raise SystemExit(f"FAIL {level}: placed WNS at SS {wns:.1f} ps, limit {LIMIT_PS:.1f} ps")


if __name__ == "__main__":
    main()
