#!/usr/bin/env python3
"""Manifest of the hand-off folder, with the stage, target, database and sha256 of each file."""

import argparse
import hashlib
import pathlib
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def expected_files(level, build, layout, target):
    """(file name, stage, make target, database, build file that it copies or None) of each hand-off file of a level.

    The level's layout is the name of its build folder and of its make targets' prefix."""
    level_build = f"{build}/{layout}"
    database = f"{level_build}/8_final.odb"
    files = [
        (f"{level}.gds", "GDS merge, flow/merge_gds.py", f"{layout}-final", f"{level_build}/final.def",
         f"{level_build}/final.gds"),
        (f"{level}.lef", f"abstract, flow/{level}/abstract.tcl", f"{layout}-views", database,
         f"{level_build}/views/{level}.lef"),
    ]
    for corner in CORNERS:
        files.append((f"{level}_{corner}.lib", f"timing view at {corner}, flow/{level}/timing_view.tcl", f"{layout}-views",
                      database, f"{level_build}/views/{level}_{corner}.lib"))
    files.append((f"{level}.v", "final netlist, flow/final.tcl", f"{layout}-final", database, f"{level_build}/final.v"))
    files.append((f"{level}.spef", "extraction for SS, TT and FF, flow/handoff_spef.tcl", target,
                  f"{level_build}/final.def", None))
    for mode in MODES:
        for corner in CORNERS:
            files.append((f"{level}.{mode}.{corner}.sdc",
                          f"{mode} mode at {corner}, flow/handoff_sdc.tcl from constraints/{level}.{mode}.sdc", target,
                          f"{database} with {level}.spef", None))
    return files


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=pathlib.Path, required=True, help="hand-off folder")
    parser.add_argument("--build", type=pathlib.Path, required=True, help="build folder of the levels")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=NAME",
                        help="build folder and target prefix of a level whose layout is not named after it")
    parser.add_argument("--target", default="handoff", help="make target that writes the hand-off")
    arguments = parser.parse_args()

    layouts = {}
    for entry in arguments.layout:
        level, equals, name = entry.partition("=")
        if not equals or level not in arguments.levels or not name:
            parser.error(f"--layout {entry} does not name a level and a layout")
        layouts[level] = name

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    state = f"dirty, {len(changes)} changed or untracked paths" if changes else "clean"

    problems = []
    lines = [
        "Hand-off of the snoop-filter agent",
        "",
        f"Commit: {commit} (tree {state})",
        f"Written by: make {arguments.target} (scripts/handoff_manifest.py)",
        "Units: ps and fF in the SDC and Liberty files.",
        "SPEF: one file for SS, TT and FF, because ASAP7 has one set of extraction rules, so every corner extracts equal parasitics.",
        "SDC: one file for each mode and corner. Its port delays count from the clock's edge at its port and hold that corner's",
        "mean clock arrival at the registers, as the first lines of each file state.",
        "Clock gates: the kit's ICG views put a condition on the fall arc from CLK to GCLK, which makes OpenSTA stop the clock",
        "where scan_en holds a gate open (shift mode). Sign-off and make handoff-timing read copies of the kit's flop",
        "libraries without that condition.",
        "",
    ]
    rows = [("file", "stage and script", "make target", "database", "sha256")]
    for level in arguments.levels:
        folder = arguments.handoff / level
        listed = set()
        for name, stage, target, database, copied in expected_files(level, arguments.build, layouts.get(level, level),
                                                                    arguments.target):
            listed.add(name)
            path = folder / name
            if not path.is_file():
                problems.append(f"{path} is missing")
                continue
            digest = sha256(path)
            if copied and sha256(pathlib.Path(copied)) != digest:
                problems.append(f"{path} differs from {copied}")
            rows.append((f"{level}/{name}", stage, target, database, digest))

        # Files of an earlier hand-off that this one no longer holds
        for path in sorted(folder.iterdir()) if folder.is_dir() else []:
            if path.name not in listed:
                path.unlink()
                print(f"Removed {path}, which the hand-off no longer holds")

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1])
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1
    manifest = arguments.handoff / "MANIFEST.txt"
    manifest.write_text("\n".join(lines) + "\n")
    print(f"Wrote {manifest} ({len(rows) - 1} files, commit {commit[:12]}, tree {state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
