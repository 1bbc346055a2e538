#!/usr/bin/env python3
"""Holds the tile's static IR drop estimate (reports/ir_drop.txt) against its limit.

The report holds one 'name value' pair a line. Both supplies must be there with their pin
count and worst drop; a missing figure, an unparsed line or a drop over the limit fails.
"""
import argparse
import sys


def fail(message):
    print(f"FAIL ir_drop: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()
    figures = {}
    try:
        with open(args.report) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if len(words) != 2:
                    fail(f"unparsed line in {args.report}: {line.rstrip()}")
                figures[words[0]] = words[1]
    except OSError as error:
        fail(str(error))
    worst = []
    for net in ("VDD", "VSS"):
        for key in (f"{net}_pins", f"{net}_worst_drop_mv", f"{net}_worst_drop_pct"):
            if key not in figures:
                fail(f"{key} missing from {args.report}")
        try:
            pins = int(figures[f"{net}_pins"])
            drop_pct = float(figures[f"{net}_worst_drop_pct"])
        except ValueError:
            fail(f"unparsed figures of {net} in {args.report}")
        if pins <= 0:
            fail(f"no pins of {net} in {args.report}")
        worst.append((drop_pct, net, figures[f"{net}_worst_drop_mv"]))
    status = 0
    for drop_pct, net, drop_mv in worst:
        verdict = "PASS" if drop_pct <= args.limit_pct else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} ir_drop {net}: {drop_pct:.3f}% ({drop_mv} mV) against {args.limit_pct}%")
    sys.exit(status)


if __name__ == "__main__":
    main()
