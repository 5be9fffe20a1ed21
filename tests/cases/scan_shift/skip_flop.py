#!/usr/bin/env python3
"""Copies a stitched netlist with one flop taken off a chain: the next flop's scan input takes the skipped one's."""

import argparse
import pathlib
import re
import sys


def scan_input(text, instance):
    """Span of the net on the SI pin of a flop, found by its database name."""
    escaped = "\\" + instance.replace("\\", "") + " "
    start = text.find(f" {escaped} (")
    if start < 0:
        start = text.find(f" {instance} (")
    if start < 0:
        sys.exit(f"FAIL: no instance {instance} in the netlist")
    end = text.index(");", start)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"FAIL: {instance} has no SI connection")
    return start + match.start(1), start + match.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain file: bit position instance")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop taken off the chain")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    order = {}
    for line in pathlib.Path(arguments.chains).read_text().splitlines():
        bit, position, instance = line.split()
        if int(bit) == arguments.chain:
            order[int(position)] = instance
    if arguments.position + 1 not in order:
        sys.exit(f"FAIL: chain {arguments.chain} has no flop after position {arguments.position}")

    text = pathlib.Path(arguments.netlist).read_text()
    skipped_start, skipped_end = scan_input(text, order[arguments.position])
    next_start, next_end = scan_input(text, order[arguments.position + 1])
    text = text[:next_start] + text[skipped_start:skipped_end] + text[next_end:]
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"chain {arguments.chain}: {order[arguments.position]} skipped in {out}")


if __name__ == "__main__":
    main()
