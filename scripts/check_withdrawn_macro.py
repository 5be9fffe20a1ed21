#!/usr/bin/env python3
"""Fails if any file under the given files or folders names the withdrawn macro fakeram_256x128.

Folders are walked whole (netlists, LEF and Liberty lists, DEF, flow settings, databases and any other
file, gzip files unpacked), and every file is searched as bytes. This script is the only file of the
project that may name the macro; the small netlist kept as its failing case is passed over in folders,
but checked when it is named itself. The check fails when it finds nothing to check.
"""

import argparse
import gzip
import os
import sys
from pathlib import Path

WITHDRAWN = b"fakeram_256x128"
PROJECT = Path(__file__).resolve().parent.parent
EXEMPT = {Path(__file__).resolve(), PROJECT / "tests" / "cases" / "withdrawn_macro"}
SKIPPED_FOLDERS = {".git"}
KINDS = {
    ".v": "netlist", ".sv": "netlist", ".vg": "netlist",
    ".lef": "LEF", ".tlef": "LEF",
    ".lib": "Liberty",
    ".def": "DEF", ".odb": "database",
    ".mk": "setting", ".tcl": "setting", ".sdc": "setting", ".json": "setting", ".toml": "setting",
    ".yaml": "setting", ".yml": "setting", ".cfg": "setting", ".lyt": "setting",
}


def kind_of(path):
    name = path.name[:-3] if path.name.endswith(".gz") else path.name
    if name == "Makefile":
        return "setting"
    return KINDS.get(Path(name).suffix, "other")


def exempt(path):
    resolved = path.resolve()
    return any(resolved == place or place in resolved.parents for place in EXEMPT)


def files_under(root):
    for folder, subfolders, names in os.walk(root):
        subfolders[:] = sorted(name for name in subfolders if name not in SKIPPED_FOLDERS)
        for name in sorted(names):
            path = Path(folder) / name
            if path.is_file() and not exempt(path):
                yield path


def names_withdrawn(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    tail = b""
    with opener(path, "rb") as stream:
        while chunk := stream.read(1 << 20):
            if WITHDRAWN in tail + chunk:
                return True
            tail = chunk[-len(WITHDRAWN):]
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("paths", nargs="*", type=Path, help="files or folders to search")
    arguments = parser.parse_args()

    if not arguments.paths:
        print("FAIL: no file or folder given, so nothing was checked")
        return 1

    checked, found, counts = 0, [], {}
    for root in arguments.paths:
        if not root.exists():
            print(f"FAIL: {root} does not exist")
            return 1
        for path in [root] if root.is_file() else files_under(root):
            kind = kind_of(path)
            try:
                named = names_withdrawn(path)
            except OSError as error:
                print(f"FAIL: {path} can't be read ({error})")
                return 1
            checked += 1
            counts[kind] = counts.get(kind, 0) + 1
            if kind != "other":
                print(f"checked {kind:8} {path}")
            if named:
                found.append(path)

    if not checked:
        print("FAIL: the paths given hold no file, so nothing was checked")
        return 1
    print("checked " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    for path in found:
        print(f"FAIL: {path} names {WITHDRAWN.decode()}")
    if found:
        return 1
    print(f"PASS: {checked} files, none names the withdrawn macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
