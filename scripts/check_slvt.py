#!/usr/bin/env python3
import argparse
import re
import sys

# Local modules are imported from the work tree, which keeps no compiled copies.
sys.dont_write_bytecode = True

from netlist import NetlistError, flatten, read_modules  # noqa: E402
from targets import read_targets, target_number  # noqa: E402

PHYSICAL = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ANTENNACELL"}


def fail(message):
    print(f"FAIL slvt: {message}")
    sys.exit(1)


def read_lefs(paths):
    """Returns {macro: (class, area in um2)}."""
    masters = {}
    for path in paths:
        name = None
        kind = ""
        area = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, kind, area = words[1], "", None
                elif name and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    area = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if area is None:
                        fail(f"macro {name} in {path} has no SIZE")
                    masters[name] = (kind, area)
                    name = None
    if not masters:
        fail("no LEF macros read")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--targets", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    limit = target_number(read_targets(arguments.targets), "target_max_slvt_pct", arguments.targets)
    masters = read_lefs(arguments.lef)
    try:
        modules = read_modules([arguments.netlist])
        totals, unknown = flatten(arguments.top, modules, lambda master: master in masters)
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error.strerror}")
    except NetlistError as error:
        fail(str(error))
    if unknown:
        fail(f"masters with neither a LEF view nor a module: {', '.join(sorted(unknown)[:5])}")

    counts = {"SL": 0, "L": 0, "R": 0}
    areas = {"SL": 0.0, "L": 0.0, "R": 0.0}
    physical = 0
    macros = 0
    for master, count in totals.items():
        kind, area = masters[master]
        if kind.startswith("BLOCK") or kind.startswith("RING") or kind.startswith("PAD"):
            macros += count
            continue
        if kind in PHYSICAL:
            physical += count
            continue
        flavor = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not flavor:
            fail(f"standard cell {master} has no threshold voltage in its name")
        counts[flavor.group(1)] += count
        areas[flavor.group(1)] += count * area

    cells = sum(counts.values())
    if cells == 0:
        fail(f"no standard cell under {arguments.top}")
    count_pct = 100.0 * counts["SL"] / cells
    area_pct = 100.0 * areas["SL"] / sum(areas.values())
    print(f"cells {cells}: SLVT {counts['SL']}, LVT {counts['L']}, RVT {counts['R']}; "
          f"{physical} tap, fill and decap cells and {macros} macros left out")
    print(f"area {sum(areas.values()):.1f} um2: SLVT {areas['SL']:.1f} um2 ({area_pct:.1f} %)")
    summary = f"{arguments.top} SLVT {count_pct:.1f} % of {cells} cells by count (limit {limit:.1f} %), {area_pct:.1f} % by area"
    if count_pct > limit:
        fail(summary)
    print(f"PASS slvt: {summary}")


if __name__ == "__main__":
    main()
