#!/usr/bin/env python3
"""Floorplan and scan check of a placed level.

Reads a DEF of the placed database, the LEF files it was made with and the level's flow settings, and holds
both to the floorplan and scan targets of the specification (sections Floorplan and Clocks, resets and test):
utilization, aspect, macro columns and orientation, keep-out, pin sides, routing layers and scan chains.
Prints one line per check and exits 1 if any check fails or anything needed cannot be read.
"""

import argparse
import os
import re
import subprocess
import sys

# Targets by level
TARGETS = {
    "sf_slice": {
        "utilization_pct": 54.0,
        "utilization_tolerance_pct": 3.0,
        "aspect": 2.0,
        "aspect_tolerance": 0.2,
        "top_layer": "M6",
        "top_supply_layer": "M6",
        "way_master": "fakeram_256x64",
        "ways": 8,
        "macros_per_column": 4,
        "scan_chains": {"core_clk": 4},
        "pin_sides": [(r".*", "north")],
    },
    "sf_agent": {
        "top_layer": "M7",
        "top_supply_layer": "M9",
        "scan_chains": {"core_clk": 7, "ring_clk": 1},
        "keepout_size_um": 25.0,
        "keepout_west_fraction": 0.60,
        "keepout_north_gap_um": 8.0,
        "pin_sides": [
            (r"^(req|cpl)\d", "west"),
            (r"^(snp|rsp)\d", "east"),
            (r"^(ring_|test_mode$|scan_|core_clk$|ring_clk$|core_rst_n$|ring_rst_n$)", "north"),
        ],
        "peer_order": r"^(snp|rsp)(\d)",
    },
}

BUFFER_PATTERN = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")
CLOCK_GATE_PATTERN = re.compile(r"^ICG\w*_ASAP7")
SCAN_FLOP_PATTERN = re.compile(r"^SDF[HL]x\d+_ASAP7")
SETTINGS_DUMP = r"""
proc setting_from_env {name default} { return $default }
set physical_only 1
source [lindex $argv 0]
set dump {}
foreach name [lsort [info globals]] {
  if {[array exists ::$name] || [string match tcl* $name] || $name in {argv argv0 argc env auto_path errorInfo errorCode dump}} {
    continue
  }
  lappend dump $name [set ::$name]
}
puts $dump
"""


class CheckError(Exception):
    pass


results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def tcl_list(text):
    """Splits a Tcl list into its elements."""
    items = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return items
        if text[position] == "{":
            depth = 0
            start = position + 1
            while True:
                if position >= len(text):
                    raise CheckError(f"unbalanced braces in {text!r}")
                character = text[position]
                if character == "\\":
                    position += 2
                    continue
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            items.append(text[start:position])
            position += 1
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 2 if text[position] == "\\" else 1
            items.append(re.sub(r"\\(.)", r"\1", text[start:position]))


def read_settings(path):
    """Runs the settings file in tclsh and returns its variables as strings."""
    try:
        output = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS_DUMP, capture_output=True,
                                text=True, timeout=60, check=True).stdout
    except (OSError, subprocess.SubprocessError) as error:
        raise CheckError(f"cannot read settings {path}: {error}")
    items = tcl_list(output)
    return dict(zip(items[0::2], items[1::2]))


def read_lef(paths):
    """Size, class and signal pin boxes of every macro in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            if not size or not kind:
                raise CheckError(f"macro {name} in {path} has no SIZE or CLASS")
            pins = []
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    pins.append(tuple(float(value) for value in rect.groups()))
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "class": kind.group(1).strip(), "pins": pins}
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    """Die, components, pins, nets, blockages, and the metal layers of signal and of supply wires and pins."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": tuple(int(value) / scale for value in die.groups()), "components": {}, "pins": {},
              "nets": {}, "layers": {"signal": set(), "supply": set()}, "blockages": [], "rows": []}

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        layout["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, (y + count_y * max(step_y, 1)) / scale))

    for statement in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        layout["components"][match.group(1)] = {
            "master": match.group(2),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        places = [(int(x) / scale, int(y) / scale) for x, y in
                  re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        layout["pins"][match.group(1)] = {"net": match.group(2), "use": use.group(1) if use else "SIGNAL",
                                          "direction": direction.group(1) if direction else "INPUT",
                                          "layers": layers, "places": places}
        layout["layers"]["supply" if use and use.group(1) in ("POWER", "GROUND") else "signal"].update(layers)

    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        connections_text, _, routing = match.group(2).partition("+")
        layout["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections_text)
        layout["layers"]["signal"].update(re.findall(r"\b(M\d+)\b", routing))

    # Special nets are supply wires unless they say otherwise
    for statement in section(text, "SPECIALNETS").split(";"):
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        kind = "signal" if use and use.group(1) not in ("POWER", "GROUND") else "supply"
        layout["layers"][kind].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\b", statement))

    for statement in section(text, "BLOCKAGES").split(";"):
        kind = re.match(r"\s*-\s+(LAYER\s+(\S+)|PLACEMENT)", statement)
        if not kind:
            continue
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            box = tuple(int(value) / scale for value in rect)
            layout["blockages"].append((kind.group(2) or "PLACEMENT", box))
    return layout


def unescape(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CheckError(f"layer {layer} is not a metal layer")
    return int(match.group(1))


def core_box(layout, settings):
    """The core: the die less the flow's margin, or else the rows' bounding box."""
    left, bottom, right, top = layout["die"]
    if "core_margin" in settings:
        margin = float(settings["core_margin"])
        return left + margin, bottom + margin, right - margin, top - margin
    if not layout["rows"]:
        raise CheckError("no rows and no core margin")
    rows = layout["rows"]
    return min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)


def placed_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_size(layout, masters, settings, targets):
    left, bottom, right, top = core_box(layout, settings)
    core_area = (right - left) * (top - bottom)
    used = 0.0
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"no LEF for {component['master']} of {unescape(name)}")
        if master["class"] in ("CORE WELLTAP", "CORE SPACER", "CORE ENDCAP"):
            continue
        used += master["width"] * master["height"]
    utilization = 100.0 * used / core_area
    target = targets["utilization_pct"]
    tolerance = targets["utilization_tolerance_pct"]
    planned = 100.0 * float(settings.get("core_utilization", "nan"))
    report("utilization", abs(utilization - target) <= tolerance and abs(planned - target) < 0.5,
           f"{utilization:.1f}% of the {right - left:.2f} x {top - bottom:.2f} um core, flow setting {planned:.1f}%, "
           f"target {target}% +-{tolerance}")
    aspect = (top - bottom) / (right - left)
    planned_aspect = float(settings.get("core_aspect", "nan"))
    report("aspect", abs(aspect - targets["aspect"]) <= targets["aspect_tolerance"]
           and abs(planned_aspect - targets["aspect"]) < 0.01,
           f"height over width {aspect:.2f}, flow setting {planned_aspect}, target {targets['aspect']}")


def check_macros(layout, masters, settings, targets):
    """Ways in two columns inside the core, each macro's pin edge facing the central band."""
    way_master = targets["way_master"]
    left, bottom, right, top = core_box(layout, settings)
    middle = (left + right) / 2
    ways = {name: component for name, component in layout["components"].items() if component["master"] == way_master}
    report("way count", len(ways) == targets["ways"] and settings.get("way_master") == way_master,
           f"{len(ways)} {way_master}, target {targets['ways']}")
    blocks = {name: component for name, component in layout["components"].items()
              if masters[component["master"]]["class"].startswith("BLOCK")}
    master = masters[way_master]
    pin_edge_left = min(pin[0] for pin in master["pins"]) <= 0.0
    columns = {"west": [], "east": []}
    problems = []
    for name, component in sorted(blocks.items()):
        if component["x"] is None:
            problems.append(f"{unescape(name)} unplaced")
            continue
        box = placed_box(component, masters[component["master"]])
        if box[0] < left - 1e-6 or box[1] < bottom - 1e-6 or box[2] > right + 1e-6 or box[3] > top + 1e-6:
            problems.append(f"{unescape(name)} outside the core")
        for other_name, other in blocks.items():
            if other_name < name and other["x"] is not None:
                other_box = placed_box(other, masters[other["master"]])
                if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                    problems.append(f"{unescape(name)} overlaps {unescape(other_name)}")
        if name not in ways:
            continue
        column = "west" if (box[0] + box[2]) / 2 < middle else "east"
        columns[column].append((name, component, box))
        if component["orient"] not in ("N", "S", "FN", "FS"):
            problems.append(f"{unescape(name)} turned {component['orient']}")
            continue
        pins_on_left = pin_edge_left == (component["orient"] in ("N", "FS"))
        if pins_on_left != (column == "east"):
            problems.append(f"{unescape(name)} ({component['orient']}) has its pins away from the central band")
    for column, members in columns.items():
        if len(members) != targets["macros_per_column"]:
            problems.append(f"{column} column holds {len(members)} ways")
        if len({round(box[0], 3) for _, _, box in members}) > 1:
            problems.append(f"{column} column is not aligned")
    orientations = {column: sorted({component["orient"] for _, component, _ in members}) for column, members in columns.items()}
    report("macro columns", not problems,
           "; ".join(problems) if problems else f"two columns of {targets['macros_per_column']}, orientations {orientations}")


def check_keepout(layout, masters, targets):
    """A keep-out of the planned size and place, with placement and routing blockages below M8, and no cell in it."""
    die_left, die_bottom, die_right, die_top = layout["die"]
    size = targets["keepout_size_um"]
    x = die_left + targets["keepout_west_fraction"] * (die_right - die_left)
    y = die_top - targets["keepout_north_gap_um"] - size
    wanted = (x, y, x + size, y + size)

    def covers(box):
        return box[0] <= wanted[0] + 0.5 and box[1] <= wanted[1] + 0.5 and box[2] >= wanted[2] - 0.5 and box[3] >= wanted[3] - 0.5

    missing = [layer for layer in ["PLACEMENT"] + [f"M{number}" for number in range(1, 8)]
               if not any(kind == layer and covers(box) for kind, box in layout["blockages"])]
    inside = []
    for name, component in layout["components"].items():
        if component["x"] is None:
            continue
        box = placed_box(component, masters[component["master"]])
        if box[0] < wanted[2] and wanted[0] < box[2] and box[1] < wanted[3] and wanted[1] < box[3]:
            inside.append(unescape(name))
    detail = f"{size} um square at ({wanted[0]:.1f}, {wanted[1]:.1f})"
    if missing:
        detail += f", no blockage on {' '.join(missing)}"
    if inside:
        detail += f", {len(inside)} cells inside (first {inside[0]})"
    report("keep-out", not missing and not inside, detail)


def check_pins(layout, targets):
    die_left, die_bottom, die_right, die_top = layout["die"]
    problems = []
    sides = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        plain = unescape(name)
        side = next((side for pattern, side in targets["pin_sides"] if re.search(pattern, plain)), None)
        if side is None:
            problems.append(f"{plain} has no planned side")
            continue
        if not pin["places"]:
            problems.append(f"{plain} unplaced")
            continue
        x, y = pin["places"][0]
        distances = {"west": x - die_left, "east": die_right - x, "south": y - die_bottom, "north": die_top - y}
        actual = min(distances, key=distances.get)
        if actual != side or distances[actual] > 1.0:
            problems.append(f"{plain} on the {actual} edge, planned {side}")
        sides.setdefault(side, []).append((plain, x, y))
    if "peer_order" in targets:
        peer_y = {}
        for plain, x, y in sides.get("east", []):
            match = re.match(targets["peer_order"], plain)
            if match:
                peer = int(match.group(2))
                low, high = peer_y.get(peer, (y, y))
                peer_y[peer] = (min(low, y), max(high, y))
        for peer in sorted(peer_y)[1:]:
            if peer - 1 in peer_y and peer_y[peer][1] >= peer_y[peer - 1][0]:
                problems.append(f"peer {peer} pins not south of peer {peer - 1}")
    counts = ", ".join(f"{len(pins)} {side}" for side, pins in sorted(sides.items()))
    report("pin sides", not problems, "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")
           if problems else counts)


def check_layers(layout, settings, targets):
    """Signal wires and pins up to the routing layer, supply wires and pins up to the supply layer."""
    highest = layer_number(targets["top_layer"])
    highest_supply = layer_number(targets["top_supply_layer"])
    signal = sorted(layout["layers"]["signal"], key=layer_number)
    supply = sorted(layout["layers"]["supply"], key=layer_number)
    flow_layers = [layer for key in ("signal_layers", "clock_layers") if key in settings
                   for layer in settings[key].split("-")]
    problems = [f"signal {layer}" for layer in signal if layer_number(layer) > highest]
    problems += [f"supply {layer}" for layer in supply if layer_number(layer) > highest_supply]
    problems += [f"flow setting {layer}" for layer in flow_layers if layer_number(layer) > highest]
    if not flow_layers:
        problems.append("no routing layers in the flow settings")
    report("routing layers", not problems,
           f"beyond the limits: {' '.join(problems)}" if problems else
           f"signals on {' '.join(signal) or 'no layer'}, supplies on {' '.join(supply) or 'no layer'}, "
           f"flow routes {settings.get('signal_layers')}, limits {targets['top_layer']} and {targets['top_supply_layer']}")


def check_scan(layout, settings, targets):
    """Traces every chain from scan_in to scan_out through scan flops, buffers and inverters."""
    components = layout["components"]
    pin_net = {pin["net"]: name for name, pin in layout["pins"].items()}
    terminal_net = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            terminal_net[(instance, pin)] = net
    for name, pin in layout["pins"].items():
        terminal_net[("PIN", name)] = pin["net"]

    def loads(net, depth=0):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found = []
        for instance, pin in layout["nets"].get(net, []):
            if instance == "PIN":
                if unescape(pin).startswith(f"{scan_out}["):
                    found.append(("PIN", pin))
                continue
            master = components.get(instance, {}).get("master", "")
            if SCAN_FLOP_PATTERN.match(master) and pin == "SI":
                found.append((instance, pin))
            elif BUFFER_PATTERN.match(master) and pin == "A" and depth < 16:
                output = terminal_net.get((instance, "Y"))
                if output:
                    found.extend(loads(output, depth + 1))
        return found

    def clock_of(instance):
        """Clock port behind a clock pin, through buffers, inverters and clock gates."""
        net = terminal_net.get((instance, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            if net in pin_net:
                return unescape(pin_net[net])
            driver = None
            for other, pin in layout["nets"].get(net, []):
                master = components.get(other, {}).get("master", "")
                if BUFFER_PATTERN.match(master) and pin == "Y":
                    driver = terminal_net.get((other, "A"))
                elif CLOCK_GATE_PATTERN.match(master) and pin == "GCLK":
                    driver = terminal_net.get((other, "CLK"))
            net = driver
        return None

    scan_flops = {name for name, component in components.items() if SCAN_FLOP_PATTERN.match(component["master"])}
    sync_pattern = settings.get("sync_first_stage_pattern", "")
    groups = [tcl_list(group) for group in tcl_list(settings.get("scan_chain_groups", ""))]
    planned = {group[0]: int(group[2]) for group in groups}
    scan_in = settings.get("scan_in_port", "scan_in")
    scan_out = settings.get("scan_out_port", "scan_out")
    report("scan chain plan", planned == targets["scan_chains"],
           f"flow setting {planned}, target {targets['scan_chains']}")

    seen = {}
    for clock, first_bit, count in ((group[0], int(group[1]), int(group[2])) for group in groups):
        for bit in range(first_bit, first_bit + count):
            in_pin = next((name for name in layout["pins"] if unescape(name) == f"{scan_in}[{bit}]"), None)
            out_name = f"{scan_out}[{bit}]"
            chain = []
            problem = None
            if in_pin is None:
                problem = f"no port {scan_in}[{bit}]"
            net = layout["pins"][in_pin]["net"] if in_pin else None
            while problem is None:
                reached = loads(net)
                if len(reached) != 1:
                    problem = f"{len(reached)} scan loads after {unescape(chain[-1]) if chain else scan_in}"
                    break
                instance, pin = reached[0]
                if instance == "PIN":
                    if unescape(pin) != out_name:
                        problem = f"ends on port {unescape(pin)}"
                    break
                if instance in seen or instance in chain:
                    problem = f"{unescape(instance)} already on chain {seen.get(instance, bit)}"
                    break
                chain.append(instance)
                net = terminal_net.get((instance, "QN"))
            for instance in chain:
                seen[instance] = bit
            if problem is None and not chain:
                problem = "no flops"
            if problem is None:
                clocks = {clock_of(instance) for instance in chain}
                if clocks != {clock}:
                    problem = f"clocks {sorted(str(c) for c in clocks)}, planned {clock}"
                elif sync_pattern and re.search(sync_pattern, unescape(chain[-1])):
                    problem = f"ends on synchronizer first stage {unescape(chain[-1])}"
            report(f"scan chain {bit}", problem is None,
                   problem if problem else f"{len(chain)} flops on {clock}, {scan_in}[{bit}] to {out_name}")
    missing = sorted(scan_flops - set(seen))
    report("scan coverage", not missing and bool(scan_flops),
           f"{len(missing)} of {len(scan_flops)} scan flops on no chain (first {unescape(missing[0])})" if missing
           else f"{len(scan_flops)} scan flops, each on exactly one chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the placed database")
    parser.add_argument("--settings", required=True, help="the level's flow settings (Tcl)")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    arguments = parser.parse_args()
    targets = TARGETS[arguments.level]
    try:
        settings = read_settings(arguments.settings)
        masters = read_lef(arguments.lef)
        layout = read_def(arguments.def_file)
        unknown = sorted({component["master"] for component in layout["components"].values()} - set(masters))
        if unknown:
            raise CheckError(f"no LEF for {' '.join(unknown)}")
        if "utilization_pct" in targets:
            check_size(layout, masters, settings, targets)
        if "way_master" in targets:
            check_macros(layout, masters, settings, targets)
        if "keepout_size_um" in targets:
            check_keepout(layout, masters, targets)
        check_pins(layout, targets)
        check_layers(layout, settings, targets)
        check_scan(layout, settings, targets)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check could not run: {error}")
        return 1
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
