#!/usr/bin/env python3
"""DRC windows of the ECO: those in which it changed the layout, and which of them the DRC runs have drawn.

The sign-off's DRC of a large die cuts its GDS into a grid of windows of about 10 um and checks a draw of them.
'changed' compares the ECO's final DEF with the 1.1 one and lists every window that holds a cell added, removed,
moved or resized, or a wire of a net whose routing differs (all of that net's wires, from both DEFs). 'draws'
finds the windows that each DRC run checked, from the window layouts that it left, and lists the changed
windows that no run has drawn.
"""

import argparse
import collections
import hashlib
import json
import math
import pathlib
import re
import sys

WINDOW_UM = 10.0
# Half the widest signal wire below M8 and the spacing rules' reach, so that a wire on a window's edge counts
# for both windows
HALO_UM = 0.2
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Grid

class Grid:
    """Windows of the die: columns from west to east, rows from south to north, all of one size."""

    def __init__(self, x0, y0, x1, y1):
        self.outline = (x0, y0, x1, y1)
        self.columns = math.ceil((x1 - x0) / WINDOW_UM - 1e-9)
        self.rows = math.ceil((y1 - y0) / WINDOW_UM - 1e-9)
        self.width = (x1 - x0) / self.columns
        self.height = (y1 - y0) / self.rows

    def box(self, window):
        column, row = window
        x0, y0 = self.outline[:2]
        return (x0 + column * self.width, y0 + row * self.height,
                x0 + (column + 1) * self.width, y0 + (row + 1) * self.height)

    def touched(self, box):
        """Windows that a box (um) touches."""
        x0, y0 = self.outline[:2]
        first_column = max(0, math.floor((box[0] - x0) / self.width))
        last_column = min(self.columns - 1, math.floor((box[2] - x0) / self.width))
        first_row = max(0, math.floor((box[1] - y0) / self.height))
        last_row = min(self.rows - 1, math.floor((box[3] - y0) / self.height))
        return [(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)]

    def header(self):
        x0, y0, x1, y1 = self.outline
        return f"# grid {self.columns} {self.rows} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}"


def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def outline(layout):
    box = layout.top_cells()[0].dbbox()
    return box.left, box.bottom, box.right, box.top


def window_name(window):
    return f"c{window[0]} r{window[1]}"


# DEF

def statements(lines, end):
    """Statements of a DEF section, each joined into one string, up to the line END."""
    current = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END ") and stripped.split()[:2] == ["END", end]:
            break
        current.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(current)
            current = []
    else:
        fail(f"no END {end}")


def keyword_numbers(statement, keyword):
    match = re.search(rf"\+ {keyword}((?:\s+-?\d+)+)", statement)
    if match is None:
        fail(f"no {keyword} in '{statement}'")
    return [int(value) for value in match.group(1).split()]


def via_extents(statements_of_vias, units):
    """Half extents (um) of the DEF's own vias, by name: cut arrays of a via rule, or rectangles."""
    extents = {}
    for statement in statements_of_vias:
        name = statement.split()[1]
        if "+ VIARULE" in statement:
            cut_x, cut_y = keyword_numbers(statement, "CUTSIZE")
            space_x, space_y = keyword_numbers(statement, "CUTSPACING")
            rows, columns = keyword_numbers(statement, "ROWCOL")
            enclosure = keyword_numbers(statement, "ENCLOSURE")
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + max(enclosure[0], enclosure[2])
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + max(enclosure[1], enclosure[3])
        else:
            corners = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", statement)]
            half_x = max((abs(x) for x, _ in corners), default=0)
            half_y = max((abs(y) for _, y in corners), default=0)
        extents[name] = (half_x / units, half_y / units)
    return extents


def route_paths(routing, units, vias, special):
    """Each path of a net's routing as (canonical text, box in um), from the words after its first + ROUTED."""
    paths = []
    words = routing.replace(";", " ").split()
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            index += 1
            continue
        start = index
        index += 1
        layer = words[index]
        index += 1
        half = HALO_UM
        if special and index < len(words) and words[index].isdigit():
            half = max(half, int(words[index]) / units / 2)
            index += 1
        points = []
        previous = (None, None)
        extra = []
        while index < len(words) and words[index] not in ("NEW", "+", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
            word = words[index]
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                previous = (x, y)
                points.append((x / units, y / units))
                index = words.index(")", index) + 1
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                x, y = points[-1]
                extra.append((x + dx0 / units, y + dy0 / units, x + dx1 / units, y + dy1 / units))
                index += 7
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            else:
                if word in vias and points:
                    half_x, half_y = vias[word]
                    x, y = points[-1]
                    extra.append((x - half_x, y - half_y, x + half_x, y + half_y))
                index += 1
        if not points:
            continue
        xs = [point[0] for point in points] + [box[0] for box in extra] + [box[2] for box in extra]
        ys = [point[1] for point in points] + [box[1] for box in extra] + [box[3] for box in extra]
        box = (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
        paths.append((" ".join([layer] + words[start + 2:index]), box))
    return paths


def special_paths(routing, units, vias):
    """Paths of special wiring, where + SHAPE and + MASK sit between a path's width and its points."""
    cleaned = re.sub(r"\+ (SHAPE|MASK|STYLE) \S+", " ", routing)
    return route_paths(cleaned, units, vias, special=True)


def read_def(path):
    """Units, die, components (name: master, x, y, orientation), and the paths of each net and special net."""
    lines = iter(pathlib.Path(path).read_text().splitlines())
    units = None
    die = None
    vias = {}
    components = {}
    nets = {}
    special = {}
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            corners = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
            die = (min(x for x, _ in corners), min(y for _, y in corners), max(x for x, _ in corners), max(y for _, y in corners))
        elif words[0] == "VIAS":
            vias = via_extents(statements(lines, "VIAS"), units)
        elif words[0] == "COMPONENTS":
            stated = int(words[1])
            for statement in statements(lines, "COMPONENTS"):
                name, master = statement.split()[1:3]
                match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if match:
                    components[name] = (master, int(match.group(1)) / units, int(match.group(2)) / units, match.group(3))
                else:
                    components[name] = (master, None, None, None)
            if len(components) != stated:
                fail(f"{path} states {stated} components, {len(components)} were read")
        elif words[0] in ("NETS", "SPECIALNETS"):
            table = nets if words[0] == "NETS" else special
            stated = int(words[1])
            for statement in statements(lines, words[0]):
                name = statement.split()[1]
                at = statement.find("+ ROUTED")
                if at < 0:
                    at = statement.find("+ FIXED")
                routing = statement[at:] if at >= 0 else ""
                pins = sorted(re.findall(r"\( (\S+) (\S+) \)", statement[:at] if at >= 0 else statement))
                if table is special:
                    table[name] = (pins, special_paths(routing, units, vias))
                else:
                    table[name] = (pins, route_paths(routing, units, vias, False))
            if len(table) != stated:
                fail(f"{path} states {stated} {words[0].lower()}, {len(table)} were read")
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return units, die, components, nets, special


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        master = None
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and words[1:2] == [master]:
                master = None
    return sizes


def footprint(component, sizes):
    master, x, y, orientation = component
    if x is None:
        return None
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# Changed windows

def changed(arguments):
    for path in [arguments.before, arguments.after, arguments.gds, *arguments.lef]:
        if path and not pathlib.Path(path).is_file():
            fail(f"missing {path}")
    sizes = read_sizes(arguments.lef)
    _, die_before, components_before, nets_before, special_before = read_def(arguments.before)
    _, die_after, components_after, nets_after, special_after = read_def(arguments.after)
    if die_before != die_after:
        fail(f"the die differs: {die_before} before, {die_after} after")
    grid = Grid(*(outline(read_gds(arguments.gds)) if arguments.gds else die_after))

    reasons = collections.defaultdict(lambda: collections.defaultdict(set))

    def mark(box, kind, name):
        for window in grid.touched(box):
            reasons[window][kind].add(name)

    # Cells
    counts = collections.Counter()
    for name in sorted(components_before.keys() | components_after.keys()):
        before = components_before.get(name)
        after = components_after.get(name)
        if before == after:
            continue
        if before is None:
            kind = "added"
        elif after is None:
            kind = "removed"
        elif before[0] != after[0]:
            kind = "resized"
        else:
            kind = "moved"
        # Filler cells are placed again around every new cell, so they are counted apart.
        if PHYSICAL_ONLY.match((after or before)[0]):
            kind = "fillers"
        counts[kind] += 1
        label = "filler cells" if kind == "fillers" else f"cells {kind}"
        for component in (before, after):
            box = component and footprint(component, sizes)
            if box:
                mark(box, label, name)

    # Nets whose wiring or pins differ, with every wire of both versions
    changed_nets = []
    for name in sorted(nets_before.keys() | nets_after.keys()):
        before = nets_before.get(name, ([], []))
        after = nets_after.get(name, ([], []))
        if before[0] == after[0] and sorted(text for text, _ in before[1]) == sorted(text for text, _ in after[1]):
            continue
        changed_nets.append(name)
        for _, box in before[1] + after[1]:
            mark(box, "nets", name)

    # Special nets: only the wires that differ, since a supply net spans the die
    changed_special = []
    for name in sorted(special_before.keys() | special_after.keys()):
        paths_before = special_before.get(name, ([], []))[1]
        paths_after = special_after.get(name, ([], []))[1]
        before = collections.Counter(text for text, _ in paths_before)
        after = collections.Counter(text for text, _ in paths_after)
        if before == after:
            continue
        changed_special.append(name)
        differing = (before - after) + (after - before)
        for text, box in paths_before + paths_after:
            if text in differing:
                mark(box, "supply wires", name)

    if not counts and not changed_nets and not changed_special:
        fail(f"{arguments.after} does not differ from {arguments.before}")

    lines = [grid.header(),
             f"# {arguments.after} against {arguments.before}",
             f"# cells: {counts['added']} added, {counts['removed']} removed, {counts['moved']} moved, "
             f"{counts['resized']} resized; filler cells changed: {counts['fillers']}; "
             f"nets rerouted or reconnected: {len(changed_nets)}; "
             f"supply nets with changed wires: {len(changed_special)}"]
    for window in sorted(reasons, key=lambda window: (window[1], window[0])):
        x0, y0, x1, y1 = grid.box(window)
        parts = []
        for kind in sorted(reasons[window]):
            names = sorted(reasons[window][kind])
            shown = ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
            parts.append(f"{kind} {len(names)} ({shown})")
        lines.append(f"{window_name(window)} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} {'; '.join(parts)}")
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))
    print(f"{len(reasons)} of the die's {grid.columns * grid.rows} windows ({grid.columns} x {grid.rows} of "
          f"{grid.width:.3f} x {grid.height:.3f} um) changed, listed in {out}")
    return 0


def read_changed(path):
    """Grid and changed windows of a list that 'changed' wrote."""
    grid = None
    windows = []
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["#", "grid"]:
            columns, rows = int(words[2]), int(words[3])
            grid = Grid(*(float(value) for value in words[4:8]))
            if (grid.columns, grid.rows) != (columns, rows):
                fail(f"{path}: the grid line does not match its outline")
        elif words and not words[0].startswith("#"):
            match = re.fullmatch(r"c(\d+)", words[0]), re.fullmatch(r"r(\d+)", words[1])
            if not all(match):
                fail(f"{path}: unparsed line '{line}'")
            windows.append((int(match[0].group(1)), int(match[1].group(1))))
    if grid is None:
        fail(f"{path} has no grid line")
    if not windows:
        fail(f"{path} lists no changed window")
    return grid, windows


# Drawn windows

def drawn_shapes(layout, box):
    """Drawn shapes (datatype 0) of a layout's top cell, through its hierarchy, that touch a box in um."""
    import klayout.db as db
    layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == 0]
    top = layout.top_cells()[0]
    search = db.RecursiveShapeIterator(layout, top, layers, db.DBox(*box).to_itype(layout.dbu), False)
    shapes = db.Region(search)
    shapes.merged_semantics = False
    return shapes.count()


def drawn_window(path, grid, full):
    """The window whose layout a DRC window file holds.

    A file holds every shape that touches its window or lies just outside it, whole, and one tap cell. Its
    window is the one in which the centres of most of its small shapes lie, unless the layout of the whole die
    has shapes in that window that the file lacks: a window with little of its own, such as one over a macro,
    can hold fewer of them than its neighbour."""
    import klayout.db as db
    layout = read_gds(path)
    shapes = db.Region()
    shapes.merged_semantics = False
    for layer in layout.layer_indexes():
        shapes.insert(layout.top_cells()[0].begin_shapes_rec(layer))
    small = shapes.with_bbox_max(0, int(2.0 / layout.dbu), False)
    counts = collections.Counter()
    for polygon in small.each():
        center = polygon.bbox().center()
        x, y = center.x * layout.dbu, center.y * layout.dbu
        counts.update(grid.touched((x, y, x, y))[:1])
    for window, _ in counts.most_common():
        box = grid.box(window)
        if drawn_shapes(layout, box) >= drawn_shapes(full, box) > 0:
            return window
    fail(f"{path} holds the whole layout of none of the windows in which its shapes lie")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_windows(folder, files, grid, full, cache):
    """Windows that a run drew, kept in the cache folder against its report's hash."""
    digest = sha256(folder / "report.json")
    cached = cache / f"{folder.name}.txt" if cache else None
    if cached and cached.is_file():
        lines = cached.read_text().split()
        if lines and lines[0] == digest:
            return [tuple(int(value) for value in word.split(",")) for word in lines[1:]]
    windows = [drawn_window(file, grid, full) for file in files]
    if cached:
        cache.mkdir(parents=True, exist_ok=True)
        cached.write_text("\n".join([digest] + [f"{column},{row}" for column, row in windows]) + "\n")
    return windows


def draws(arguments):
    grid, changed_windows = read_changed(arguments.changed)
    total = grid.columns * grid.rows
    for path in [arguments.gds, *arguments.inputs]:
        if not pathlib.Path(path).is_file():
            fail(f"missing {path}")
    full = read_gds(arguments.gds)
    if [round(value, 3) for value in outline(full)] != [round(value, 3) for value in grid.outline]:
        fail(f"{arguments.gds} is not the layout whose windows {arguments.changed} lists")
    current = {path: sha256(path) for path in arguments.inputs}
    problems = []
    drawn = {}

    for run in arguments.runs:
        folder = pathlib.Path(run)
        report_file = folder / "report.json"
        if not report_file.is_file():
            problems.append(f"{folder} has no report.json, so its run did not finish")
            continue
        report = json.loads(report_file.read_text())
        check = report.get("checks", {}).get("drc")
        if check is None:
            problems.append(f"{folder}: the run has no drc check")
            continue
        stale = [path for path, digest in current.items() if report.get("inputs", {}).get(path) != digest]
        if stale:
            problems.append(f"{folder}: the run did not read {', '.join(stale)} as now built")
            continue
        if check.get("status") != "pass":
            failed = [item["name"] for item in check.get("items", []) if item.get("status") != "pass"]
            problems.append(f"{folder}: drc {check.get('status')} ({', '.join(failed) or 'no item'})")
        notes = " ".join(check.get("notes", []))
        match = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        files = sorted((folder / "drc").glob("window*.gds"), key=lambda file: int(re.sub(r"\D", "", file.stem)))
        if match and int(match.group(2)) != total:
            problems.append(f"{folder}: the run's die has {match.group(2)} windows, the grid here {total}")
            continue
        expected = int(match.group(1)) if match else total
        if len(files) != expected:
            problems.append(f"{folder}: {len(files)} window layouts, the run checked {expected} windows")
            continue
        windows = run_windows(folder, files, grid, full, arguments.cache and pathlib.Path(arguments.cache))
        if len(set(windows)) != len(windows):
            problems.append(f"{folder}: two window layouts fall on one window of the grid here")
            continue
        new = [window for window in changed_windows if window in windows and window not in drawn]
        for window in windows:
            drawn.setdefault(window, folder)
        print(f"{folder}: {len(windows)} of {total} windows drawn, {len(new)} changed windows for the first time")

    undrawn = [window for window in changed_windows if window not in drawn]
    for window in changed_windows:
        x0, y0, x1, y1 = grid.box(window)
        place = f"{window_name(window)} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}"
        print(f"drawn: {place} by {drawn[window]}" if window in drawn else f"undrawn: {place}")
    covered = len(changed_windows) - len(undrawn)
    print(f"changed windows drawn: {covered} of {len(changed_windows)}; all windows drawn: {len(drawn)} of {total}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if undrawn:
        print(f"FAIL: {len(undrawn)} of the {len(changed_windows)} windows that the ECO changed have not been "
              f"drawn by any DRC run; add seeds to the list")
    if problems or undrawn:
        return 1
    print(f"PASS: every one of the {len(changed_windows)} windows that the ECO changed was drawn and checked")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    changed_parser = commands.add_parser("changed", help="list the windows that the ECO changed")
    changed_parser.add_argument("--before", required=True, help="final DEF of the design before the ECO")
    changed_parser.add_argument("--after", required=True, help="final DEF of the ECO")
    changed_parser.add_argument("--lef", action="append", default=[], help="LEF files that give the cells' sizes")
    changed_parser.add_argument("--gds", help="GDS whose top cell's box the windows divide; the DEF's die without it")
    changed_parser.add_argument("--out", required=True, help="list of changed windows")
    draws_parser = commands.add_parser("draws", help="the changed windows that the DRC runs drew")
    draws_parser.add_argument("--changed", required=True, help="list that 'changed' wrote")
    draws_parser.add_argument("--gds", required=True, help="GDS of the layout that the runs checked")
    draws_parser.add_argument("--runs", nargs="*", default=[], help="output folders of DRC runs")
    draws_parser.add_argument("--inputs", nargs="*", default=[], help="files that each run must have read as built now")
    draws_parser.add_argument("--cache", help="folder that keeps each run's drawn windows")
    arguments = parser.parse_args()
    if arguments.command == "changed":
        return changed(arguments)
    if not arguments.runs:
        fail("no DRC run given")
    return draws(arguments)


if __name__ == "__main__":
    sys.exit(main())
