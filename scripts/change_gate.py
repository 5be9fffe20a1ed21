#!/usr/bin/env python3
"""Copies a netlist with the gate that drives one register's D pin swapped for a gate of another function."""

import argparse
import re
import sys

# Twins with the same pins and a different function
TWINS = {
    "AND2x2": "OR2x2",
    "OR2x2": "AND2x2",
    "NAND2xp5": "NOR2xp33",
    "NOR2xp33": "NAND2xp5",
    "XOR2xp5": "XNOR2xp5",
    "XNOR2xp5": "XOR2xp5",
    "AO21x1": "OA21x2",
    "OA21x2": "AO21x1",
    "AO211x2": "OA211x2",
    "OA211x2": "AO211x2",
    "AOI21xp5": "OAI21xp5",
    "OAI21xp5": "AOI21xp5",
    "AOI22xp5": "OAI22xp5",
    "OAI22xp5": "AOI22xp5",
    "AOI211x1": "OAI211xp5",
    "AOI211xp5": "OAI211xp5",
    "OAI211xp5": "AOI211xp5",
}

INSTANCE = re.compile(r"^\s*([A-Za-z][\w]*)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("register", help="register instance name without the escape, such as u_block.count[1]")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    instances = list(INSTANCE.finditer(text))

    register = None
    for instance in instances:
        name = instance.group(2).strip().lstrip("\\")
        if name == arguments.register or name.startswith(arguments.register + "$"):
            register = instance
            break
    if register is None:
        sys.exit(f"no register {arguments.register} in {arguments.netlist}")
    data = re.search(r"\.D\(\s*([^()\s]+)\s*\)", register.group(3))
    if data is None:
        sys.exit(f"register {arguments.register} has no D connection")
    net = data.group(1)

    driver = None
    for instance in instances:
        if re.search(r"\.Y\(\s*" + re.escape(net) + r"\s*\)", instance.group(3)):
            driver = instance
            break
    if driver is None:
        sys.exit(f"no gate drives {net}")

    master = driver.group(1)
    match = re.match(r"(\w+?)_(ASAP7_\w+)$", master)
    if match is None or match.group(1) not in TWINS:
        sys.exit(f"no twin for {master}, which drives {net}")
    changed = f"{TWINS[match.group(1)]}_{match.group(2)}"

    start = driver.start(1)
    text = text[:start] + changed + text[driver.end(1):]
    open(arguments.output, "w").write(text)
    print(f"changed {driver.group(2).strip()} from {master} to {changed}, the gate at the D pin of {arguments.register}")


if __name__ == "__main__":
    main()
