#!/usr/bin/env python3
"""Writes a simulation view of every LVT and SLVT cell that the netlists use, as an instance of its RVT twin.

The kit's behavioural models cover the RVT cells only, and the other thresholds have the same functions and pins.
"""

import argparse
import pathlib
import re
import sys

CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_([A-Z]+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def kit_cell_ports(model_files):
    """Ports of each RVT cell, in order, with their directions."""
    cells = {}
    for path in model_files:
        text = pathlib.Path(path).read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+_ASAP7_75t_R)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in names.split(","):
                    directions[name.strip()] = direction
            order = [name.strip() for name in match.group(2).split(",") if name.strip()]
            cells[match.group(1)] = [(directions[name], name) for name in order]
    if not cells:
        fail("no RVT cell in the kit's models")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--out", required=True, help="Verilog file of the views")
    arguments = parser.parse_args()

    for path in arguments.netlists + arguments.cell_models:
        if not pathlib.Path(path).is_file():
            fail(f"missing {path}")
    masters = set()
    for path in arguments.netlists:
        masters.update(match.group(1) for match in INSTANCE.finditer(pathlib.Path(path).read_text()))
    kit_cells = kit_cell_ports(arguments.cell_models)

    lines = ["// LVT and SLVT cells as their RVT twins", ""]
    views = 0
    for master in sorted(masters):
        match = CELL_SUFFIX.match(master)
        if not match or match.group(2) == "R":
            continue
        twin = f"{match.group(1)}_ASAP7_75t_R"
        if twin not in kit_cells:
            fail(f"cell {master} has no RVT model in the kit")
        ports = kit_cells[twin]
        lines.append(f"module {master} ({', '.join(name for _, name in ports)});")
        for direction, name in ports:
            lines.append(f"    {direction} {name};")
        connections = ", ".join(f".{name}({name})" for _, name in ports)
        lines.append(f"    {twin} u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
        views += 1
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"{views} Vt views of RVT cells in {out}")


if __name__ == "__main__":
    main()
