#!/usr/bin/env python3
"""Share of the clock network in the sign-off's power figure of the agent."""
import argparse
import csv
import json
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def tree_power(instances_file, cells_file):
    names = {line.strip().replace("\\", "") for line in cells_file.read_text().splitlines() if line.strip()}
    if not names:
        fail(f"{cells_file} names no cell")
    found = 0
    power = 0.0
    with instances_file.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["instance"] in names:
                found += 1
                power += float(row["total_w"])
    if found != len(names):
        fail(f"{instances_file} holds {found} of the {len(names)} cells in {cells_file}")
    return power * 1000.0, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path, help="folder with one sign-off folder per level")
    parser.add_argument("--cells", required=True, type=Path, help="folder with LEVEL.SS.cells from the insertion walk")
    parser.add_argument("--slices", type=int, default=4)
    args = parser.parse_args()

    figures = {}
    for level in ("sf_slice", "sf_agent"):
        report = args.signoff / level / "report.json"
        instances = args.signoff / level / "power" / "instances.tsv"
        cells = args.cells / f"{level}.SS.cells"
        for path in (report, instances, cells):
            if not path.is_file():
                fail(f"missing {path}")
        total = json.loads(report.read_text()).get("figures", {}).get("power_mw")
        if total is None:
            fail(f"{report} has no power_mw figure")
        clock, count = tree_power(instances, cells)
        figures[level] = (float(total), clock, count)

    slice_total, slice_clock, slice_cells = figures["sf_slice"]
    top_total, top_clock, top_cells = figures["sf_agent"]
    agent_clock = top_clock + args.slices * slice_clock
    print(f"sf_slice: {slice_total:.1f} mW, clock tree {slice_cells} cells {slice_clock:.2f} mW "
          f"({100 * slice_clock / slice_total:.1f}%)")
    print(f"sf_agent: {top_total:.1f} mW with its slices, top clock tree {top_cells} cells {top_clock:.2f} mW, "
          f"with the slices' trees {agent_clock:.2f} mW ({100 * agent_clock / top_total:.1f}%)")


if __name__ == "__main__":
    main()
