#!/usr/bin/env python3
"""Judges the flat timing of the tile with its banks, and sets it beside the tile timed on the banks' views."""
import argparse
import os
import sys

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
SESSIONS = ("flat", "views")

TEXT_KEYS = ("session", "corner", "mode", "sdc", "tile_netlist", "tile_spef", "bank_netlist", "bank_spef",
             "bank_liberty", "banks", "port_reference")
COUNT_KEYS = ("development", "unannotated_loaded_top", "unannotated_loaded_bank", "unannotated_unloaded",
              "partially_annotated", "setup_violations", "hold_violations")
SLACK_KEYS = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")
CHECKS = ("setup", "hold")
DIRECTIONS = ("in", "out")


class ReportError(Exception):
    pass


def parse_report(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path}: missing")
    report = {"unannotated": [], "crossings": {}, "paths": []}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            words = line.split()
            if ended:
                raise ReportError(f"{where}: text after the end line")
            if not words:
                raise ReportError(f"{where}: empty line")
            key = words[0]
            try:
                if key == "end" and len(words) == 1:
                    ended = True
                elif key in TEXT_KEYS and len(words) >= 2:
                    report[key] = " ".join(words[1:])
                elif key in COUNT_KEYS and len(words) == 2:
                    report[key] = int(words[1])
                elif key in SLACK_KEYS and len(words) == 2:
                    report[key] = float(words[1])
                elif key == "unannotated" and len(words) == 2:
                    report["unannotated"].append(words[1])
                elif key == "crossing" and len(words) == 7 and words[2] in DIRECTIONS and words[3] in CHECKS:
                    slack = None if words[4] == "none" else float(words[4])
                    report["crossings"][(words[1], words[2], words[3])] = (slack, words[5], words[6])
                elif key == "path" and len(words) == 7 and words[1] in CHECKS:
                    report["paths"].append((words[1], float(words[2]), words[3], words[4], words[5], words[6]))
                else:
                    raise ReportError(f"{where}: unparsed line: {line.rstrip()}")
            except ValueError:
                raise ReportError(f"{where}: bad number: {line.rstrip()}")
    if not ended:
        raise ReportError(f"{path}: no end line, the session stopped early")
    missing = [key for key in TEXT_KEYS + COUNT_KEYS + SLACK_KEYS if key not in report]
    if missing:
        raise ReportError(f"{path}: no line for {', '.join(missing)}")
    banks = report["banks"].split()
    for bank in banks:
        for direction in DIRECTIONS:
            for check in CHECKS:
                if (bank, direction, check) not in report["crossings"]:
                    raise ReportError(f"{path}: no {check} crossing line for {bank} {direction}")
    return report


def judge(report, development, max_unannotated):
    """Returns the reasons why a flat report fails, empty when it passes."""
    reasons = []
    if report["development"] and not development:
        reasons.append("timed on a placed tile under the development switch")
    unannotated = report["unannotated_loaded_bank"]
    # Without the tile's parasitics every top net, and the top part of each net across a bank port,
    # is unannotated. Only a development run may leave them out.
    if not (report["development"] and report["tile_spef"] == "-"):
        unannotated += report["unannotated_loaded_top"] + report["partially_annotated"]
    if unannotated > max_unannotated:
        names = ", ".join(report["unannotated"][:5])
        reasons.append(f"{unannotated} loaded nets without parasitics, more than {max_unannotated} ({names})")
    for check in CHECKS:
        wns = report[f"{check}_wns_ps"]
        if wns < 0:
            reasons.append(f"{check} WNS {wns:.1f} ps, TNS {report[f'{check}_tns_ps']:.1f} ps, "
                           f"{report[f'{check}_violations']} endpoints")
    return reasons


def worst_crossing(report, check):
    worst = None
    for (bank, direction, kind), (slack, start, end) in report["crossings"].items():
        if kind == check and slack is not None and (worst is None or slack < worst[0]):
            worst = (slack, bank, direction, start, end)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with CORNER_MODE/flat.txt and CORNER_MODE/views.txt")
    parser.add_argument("--max-unannotated", type=int, required=True,
                        help="loaded nets without parasitics allowed in one session")
    parser.add_argument("--development", action="store_true",
                        help="accept reports made on a placed tile")
    arguments = parser.parse_args()

    passed = 0
    failed = 0
    summary = []
    crossings = []
    for corner in CORNERS:
        for mode in MODES:
            label = f"{corner}_{mode}"
            reports = {}
            try:
                for session in SESSIONS:
                    report = parse_report(os.path.join(arguments.folder, label, f"{session}.txt"))
                    if (report["session"], report["corner"], report["mode"]) != (session, corner, mode):
                        raise ReportError(f"{label}/{session}.txt holds session {report['session']}, "
                                          f"corner {report['corner']}, mode {report['mode']}")
                    reports[session] = report
            except ReportError as error:
                print(f"FAIL {label}: {error}")
                failed += 1
                continue

            flat = reports["flat"]
            views = reports["views"]
            if flat["banks"] != views["banks"]:
                print(f"FAIL {label}: flat banks {flat['banks']} against views {views['banks']}")
                failed += 1
                continue
            reasons = judge(flat, arguments.development, arguments.max_unannotated)
            if reasons:
                print(f"FAIL {label}: " + "; ".join(reasons))
                failed += 1
            else:
                print(f"PASS {label}")
                passed += 1
            for check in CHECKS:
                worst = worst_crossing(flat, check)
                if worst is not None:
                    print(f"  worst {check} across a bank port: {worst[0]:.1f} ps, {worst[1]} {worst[2]}, "
                          f"{worst[3]} -> {worst[4]}")

            summary.append((label, flat["setup_wns_ps"], flat["setup_tns_ps"], views["setup_wns_ps"],
                            flat["hold_wns_ps"], flat["hold_tns_ps"], views["hold_wns_ps"],
                            flat["unannotated_loaded_top"] + flat["unannotated_loaded_bank"]
                            + flat["partially_annotated"]))
            for bank in flat["banks"].split():
                for direction in DIRECTIONS:
                    for check in CHECKS:
                        flat_slack = flat["crossings"][(bank, direction, check)][0]
                        views_slack = views["crossings"][(bank, direction, check)][0]
                        crossings.append((label, bank, direction, check, flat_slack, views_slack))

    def figure(value):
        return "-" if value is None else f"{value:.1f}"

    print()
    print(f"{'session':10} {'setup WNS':>10} {'setup TNS':>12} {'views':>8} {'hold WNS':>9} {'hold TNS':>10} "
          f"{'views':>8} {'unannotated':>11}")
    for row in summary:
        print(f"{row[0]:10} {row[1]:10.1f} {row[2]:12.1f} {row[3]:8.1f} {row[4]:9.1f} {row[5]:10.1f} "
              f"{row[6]:8.1f} {row[7]:11d}")
    print()
    print(f"{'session':10} {'bank':8} {'ports':5} {'check':5} {'flat ps':>9} {'views ps':>9} {'flat-views':>10}")
    for label, bank, direction, check, flat_slack, views_slack in crossings:
        difference = None if flat_slack is None or views_slack is None else flat_slack - views_slack
        print(f"{label:10} {bank:8} {direction:5} {check:5} {figure(flat_slack):>9} {figure(views_slack):>9} "
              f"{figure(difference):>10}")
    print()
    print(f"flat timing: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
