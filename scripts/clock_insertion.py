#!/usr/bin/env python3
"""core_clk insertion delay of both levels at each corner, from the reports of flow/clock_insertion.tcl."""

import argparse
import pathlib
import sys

LEVELS = ("sf_slice", "sf_agent")
CORNERS = ("SS", "FF")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")

# The port budgets of both levels count from their own mean arrival, so the slices' registers must
# be clocked on average within 5% of the 1.25 ns period of the top's.
WINDOW_PS = 62.5

FIGURES = ("register_count", "register_arrival_min", "register_arrival_mean", "register_arrival_max",
           "depth_min", "depth_mean", "depth_max", "tree_cells", "tree_buffer", "tree_inverter", "tree_gate",
           "port_register_count")


def read_report(path):
    """Figures of one report by name, slice pin arrivals, flavour counts and the farthest port register."""
    figures = {}
    slice_pins = {}
    flavours = {}
    farthest = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "slice_pin_arrival" and len(fields) == 3:
            slice_pins[fields[1]] = float(fields[2])
        elif fields[0] == "tree_flavour" and len(fields) == 3:
            flavours[fields[1]] = int(fields[2])
        elif fields[0] == "port_register_farthest" and len(fields) == 3:
            farthest = (fields[1], float(fields[2]))
        elif len(fields) == 2 and fields[0] in FIGURES:
            figures[fields[0]] = float(fields[1])
    return figures, slice_pins, flavours, farthest


def check_report(name, report):
    """Names of the figures that a report lacks."""
    figures, slice_pins, flavours, farthest = report
    missing = [figure for figure in FIGURES if figure not in figures]
    missing += [f"tree_flavour {flavour}" for flavour in ("R", "L", "SL") if flavour not in flavours]
    if farthest is None:
        missing.append("port_register_farthest")
    if name.startswith("sf_agent"):
        missing += [f"slice_pin_arrival {instance}" for instance in SLICES if instance not in slice_pins]
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=pathlib.Path, help="folder of LEVEL.CORNER.txt reports")
    arguments = parser.parse_args()

    failures = []
    reports = {}
    for level in LEVELS:
        for corner in CORNERS:
            name = f"{level}.{corner}"
            path = arguments.reports / f"{name}.txt"
            if not path.is_file() or path.stat().st_size == 0:
                failures.append(f"{path} is missing or empty")
                continue
            report = read_report(path)
            missing = check_report(name, report)
            if missing:
                failures.append(f"{path} lacks {', '.join(missing)}")
                continue
            reports[name] = report

    # One row for each level and corner
    print(f"{'level':9} {'corner':6} {'regs':>5} {'min':>7} {'mean':>7} {'max':>7} {'depth':>11} "
          f"{'buf':>4} {'inv':>4} {'icg':>4} {'R/L/SL':>9} {'port regs':>9} {'farthest':>8}")
    for level in LEVELS:
        for corner in CORNERS:
            name = f"{level}.{corner}"
            if name not in reports:
                continue
            figures, slice_pins, flavours, farthest = reports[name]
            depth = f"{figures['depth_min']:.0f}/{figures['depth_mean']:.2f}/{figures['depth_max']:.0f}"
            vt = f"{flavours['R']}/{flavours['L']}/{flavours['SL']}"
            print(f"{level:9} {corner:6} {figures['register_count']:5.0f} {figures['register_arrival_min']:7.1f} "
                  f"{figures['register_arrival_mean']:7.1f} {figures['register_arrival_max']:7.1f} {depth:>11} "
                  f"{figures['tree_buffer']:4.0f} {figures['tree_inverter']:4.0f} {figures['tree_gate']:4.0f} "
                  f"{vt:>9} {figures['port_register_count']:9.0f} {farthest[1]:8.1f}")

    # Slices against the top
    for corner in CORNERS:
        top = reports.get(f"sf_agent.{corner}")
        slice_report = reports.get(f"sf_slice.{corner}")
        if top is None or slice_report is None:
            continue
        top_mean = top[0]["register_arrival_mean"]
        slice_mean = slice_report[0]["register_arrival_mean"]
        arrivals = []
        for instance in SLICES:
            pin = top[1][instance]
            arrivals.append(pin + slice_mean)
            print(f"{corner} {instance}: pin {pin:.1f} ps, registers {pin + slice_mean:.1f} ps, "
                  f"{pin + slice_mean - top_mean:+.1f} ps from the top's mean {top_mean:.1f} ps")
        offset = sum(arrivals) / len(arrivals) - top_mean
        print(f"{corner} slices against top: mean {offset:+.1f} ps (window {WINDOW_PS} ps)")
        if abs(offset) > WINDOW_PS:
            failures.append(f"{corner} slice registers {offset:+.1f} ps from the top's, beyond {WINDOW_PS} ps")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: core_clk insertion of the slices within the window of the top's at every corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
