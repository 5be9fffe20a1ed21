#!/usr/bin/env python3
"""Checks the share of SLVT cells among the placed standard cells of one level, from its DEF or netlist.

Tap, filler and decap cells are not counted, nor macros and hard blocks, whose masters have no Vt suffix.
"""

import argparse
import collections
import pathlib
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_([A-Z]+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def def_masters(path):
    """Masters of the COMPONENTS section, checked against its stated count."""
    masters = []
    stated = None
    inside = False
    for line in pathlib.Path(path).read_text().splitlines():
        if not inside:
            match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
            if match:
                stated = int(match.group(1))
                inside = True
            continue
        if re.match(r"^\s*END\s+COMPONENTS", line):
            break
        match = DEF_COMPONENT.match(line)
        if match:
            masters.append(match.group(2))
    if stated is None:
        fail(f"{path} has no COMPONENTS section")
    if stated != len(masters):
        fail(f"{path} states {stated} components, {len(masters)} were read")
    return masters


def netlist_masters(path):
    text = pathlib.Path(path).read_text()
    return [match.group(1) for match in NETLIST_INSTANCE.finditer(text) if match.group(1) != "module"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit-percent", type=float, required=True)
    parser.add_argument("layout", help="placed DEF, or a netlist (.v)")
    arguments = parser.parse_args()

    path = pathlib.Path(arguments.layout)
    if not path.is_file():
        fail(f"missing {path}")
    masters = netlist_masters(path) if path.suffix == ".v" else def_masters(path)

    by_vt = collections.Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not PHYSICAL_ONLY.match(master):
            by_vt[match.group(2)] += 1
    total = sum(by_vt.values())
    if total == 0:
        fail(f"{path} has no standard cell")
    share = 100.0 * by_vt["SL"] / total
    mix = ", ".join(f"{vt} {count}" for vt, count in sorted(by_vt.items()))
    verdict = "PASS" if share <= arguments.limit_percent else "FAIL"
    print(f"{verdict}: {arguments.level} SLVT {by_vt['SL']} of {total} cells ({share:.1f}%, limit "
          f"{arguments.limit_percent:g}%; {mix})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
