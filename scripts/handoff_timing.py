#!/usr/bin/env python3
"""Worst setup and hold of each hand-off level, mode and corner, set beside sign-off's."""

import argparse
import json
import pathlib
import re
import sys

TOLERANCE_PS = 5.0
UNMATCHED = re.compile(r"\[WARNING STA-\d+\].*not found")


def read_results(path):
    """Worst slack by side and each endpoint's slack (ns), from a file of tab-separated rows."""
    worst = {}
    endpoints = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "slack" and len(fields) >= 7:
            side, role, endpoint = fields[1], fields[2], fields[5]
            slack = float(fields[4])
            key = (side, role, endpoint)
            endpoints[key] = min(slack, endpoints.get(key, slack))
    return worst, endpoints


def compare_endpoints(ours, theirs, side):
    """Largest slack difference (ps) over the endpoints of one side that both runs time, their count, and those of one run alone."""
    ours_side = {key for key in ours if key[0] == side}
    theirs_side = {key for key in theirs if key[0] == side}
    common = ours_side & theirs_side
    largest = max((abs(ours[key] - theirs[key]) * 1000.0 for key in common), default=None)
    return largest, len(common), sorted(ours_side - theirs_side), sorted(theirs_side - ours_side)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="sign-off output folder of the levels")
    parser.add_argument("--results", type=pathlib.Path, required=True, help="folder of the hand-off timing runs")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--signoff-run", action="append", default=[], metavar="LEVEL=NAME",
                        help="sign-off run of a level whose folder is not named after it")
    arguments = parser.parse_args()

    runs = {}
    for entry in arguments.signoff_run:
        level, equals, name = entry.partition("=")
        if not equals or level not in arguments.levels or not name:
            parser.error(f"--signoff-run {entry} does not name a level and a run")
        runs[level] = name

    failures = []
    rows = []
    for level in arguments.levels:
        run_folder = arguments.signoff / runs.get(level, level)
        report_file = run_folder / "report.json"
        figures = json.loads(report_file.read_text())["figures"] if report_file.exists() else {}
        if not figures:
            failures.append(f"{report_file} is missing or has no figures")
        for mode in arguments.modes:
            for corner in arguments.corners:
                name = f"{level}.{mode}.{corner}"
                results_file = arguments.results / f"{name}.tsv"
                log_file = arguments.results / f"{name}.log"
                worst, ours = read_results(results_file) if results_file.exists() else ({}, {})
                if not results_file.exists():
                    failures.append(f"{results_file} is missing")
                if log_file.exists():
                    unmatched = [line for line in log_file.read_text().splitlines() if UNMATCHED.search(line)]
                    if unmatched:
                        failures.append(f"{name}: the SDC names objects that the netlist lacks ({unmatched[0].strip()})")
                else:
                    failures.append(f"{log_file} is missing")
                signoff_tsv = run_folder / "timing" / mode / corner / "sta.tsv"
                theirs = read_results(signoff_tsv)[1] if signoff_tsv.exists() else {}
                if not theirs:
                    failures.append(f"{signoff_tsv} is missing or lists no endpoint")
                for check, side in (("setup", "max"), ("hold", "min")):
                    key = f"{check}_slack_{mode}_{corner}_ns"
                    signoff_ps = figures[key] * 1000.0 if key in figures else None
                    handoff_ps = worst[side] * 1000.0 if side in worst else None
                    endpoint_ps, endpoint_count, ours_alone, theirs_alone = compare_endpoints(ours, theirs, side)
                    if endpoint_ps is not None and endpoint_ps > TOLERANCE_PS:
                        failures.append(f"{name} {check}: an endpoint's slack is {endpoint_ps:.1f} ps from sign-off's")
                    if ours_alone or theirs_alone:
                        example = (ours_alone or theirs_alone)[0][2]
                        failures.append(f"{name} {check}: {len(theirs_alone)} endpoints of sign-off's are not timed and "
                                        f"{len(ours_alone)} are timed that sign-off does not time (such as {example})")
                    difference = None
                    if signoff_ps is None:
                        failures.append(f"{name} {check}: sign-off has no figure {key}")
                    elif handoff_ps is None:
                        failures.append(f"{name} {check}: the hand-off run has no worst slack")
                    else:
                        difference = handoff_ps - signoff_ps
                        if abs(difference) > TOLERANCE_PS:
                            failures.append(f"{name} {check}: {handoff_ps:.1f} ps against sign-off's {signoff_ps:.1f} ps, "
                                            f"{difference:+.1f} ps apart (limit {TOLERANCE_PS:.0f} ps)")
                    rows.append((level, mode, corner, check, signoff_ps, handoff_ps, difference, endpoint_count, endpoint_ps))

    def number(value, sign=""):
        return "missing" if value is None else f"{value:{sign}.1f}"

    header = ("level", "mode", "corner", "check", "sign-off ps", "hand-off ps", "difference", "endpoints", "largest endpoint difference")
    table = [header] + [(level, mode, corner, check, number(signoff_ps), number(handoff_ps), number(difference, "+"),
                         str(count), number(endpoint_ps))
                        for level, mode, corner, check, signoff_ps, handoff_ps, difference, count, endpoint_ps in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        print("  ".join(cell.rjust(width) if column >= 4 else cell.ljust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"PASS: worst setup and hold, and every endpoint's slack, within {TOLERANCE_PS:.0f} ps of sign-off's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
