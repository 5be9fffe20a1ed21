#!/usr/bin/env python3
"""Plans the counter-control ECO of release 1.2 on the routed top of release 1.1.

The script reads the routed 1.1 netlist, its DEF and its scan chains, finds by structure the nets that the change
needs, and writes the netlist edits as Tcl for the ECO stage, with a summary. The 1.1 adders stay as they are:
the hold gates the registered event bits where they enter the counters' own logic, and the clear joins the
counters' synchronous-reset pins, which move to a new reset net that also carries the clear.
"""

import argparse
import collections
import gzip
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
EVENT_REGISTER = re.compile(
    r"^u_registers\.(request_event|snoop_event|back_invalidation_event|result_event|hit_event|corrected_event"
    r"|uncorrectable_event)\[")
# Events that the counters count alone. The others only qualify a result, whose own bit is gated.
GATED_EVENTS = {"request_event", "snoop_event", "back_invalidation_event", "result_event"}
COUNTER = re.compile(r"^u_registers\.counter\[\d+\]")
RESET_SOURCE = "u_reset_control.u_core_reset_sync.u_bypass"
HOLD_REGISTER = "u_registers.counters_hold$_SDFFE_PP0P_"
# The hold register drives 26 gates across the counters, so it is the strongest scan flop.
HOLD_MASTER = "SDFHx4_ASAP7_75t_R"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, liberty_functions):
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.functions = liberty_functions
        text = pathlib.Path(path).read_text()
        body = text[text.index(";", text.index("module")) + 1:]
        for cell, name, pins in INSTANCE.findall(body):
            if cell in ("input", "output", "wire", "assign"):
                continue
            connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
            name = plain(name)
            self.cells[name] = (cell, connections)
            for pin, net in connections.items():
                if not net:
                    continue
                if self.is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                elif self.is_input(cell, pin):
                    self.loads[net].append((name, pin))
        if not self.cells:
            fail(f"{path}: no cell instance read")

    def is_output(self, cell, pin):
        return cell in self.functions and pin in OUTPUT_PINS

    def is_input(self, cell, pin):
        return cell in self.functions and pin not in OUTPUT_PINS

    def output_net(self, name):
        cell, connections = self.cells[name]
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                return net
        return None


def read_liberty_functions(files):
    """Boolean function of each cell's single output, in Python syntax; registers map to None."""
    functions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    functions.setdefault(cell, None)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
                if found and cell and not line.lstrip().startswith("power"):
                    expression = found.group(1)
                    expression = re.sub(r"!\s*", " not ", expression)
                    expression = expression.replace("*", " and ").replace("+", " or ")
                    expression = expression.replace("&", " and ").replace("|", " or ")
                    functions[cell] = expression
    if not functions:
        fail("no Liberty cell read")
    return functions


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "ICG", "DHL", "DLL", "fake", "sf_slice"))


def read_positions(def_path):
    positions = {}
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                found = COMPONENT.match(line)
                if found:
                    positions[found.group(1).replace("\\", "")] = (int(found.group(3)), int(found.group(4)))
    if not positions:
        fail(f"{def_path}: no placed component read")
    return positions


def read_chains(path):
    chains = collections.defaultdict(dict)
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed line '{line}'")
        chains[int(fields[0])][int(fields[1])] = fields[2].replace("\\", "")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed 1.1 netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed 1.1 DEF")
    parser.add_argument("--chains", required=True, help="scan chains of the 1.1 top")
    parser.add_argument("--ring-chain", type=int, required=True, help="scan bit of the ring_clk chain")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="Tcl edits written for the ECO stage")
    parser.add_argument("--chains-out", required=True, help="scan chains after the ECO")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    functions = read_liberty_functions(args.liberty)
    netlist = Netlist(args.netlist, functions)
    cells = netlist.cells
    positions = read_positions(args.def_file)
    chains = read_chains(args.chains)
    summary = []

    # Registers that the change concerns
    counters = {name for name in cells if COUNTER.match(name)}
    events = {name: EVENT_REGISTER.match(name).group(1) for name in cells if EVENT_REGISTER.match(name)}
    if len(counters) != 224:
        fail(f"{len(counters)} counter registers found, not 7 x 32")
    if len(events) != 28:
        fail(f"{len(events)} event registers found, not 28")

    # Registers reached from a net through logic. A scan input counts as a load of its own, so that a
    # net on a chain never counts as feeding the counters alone and its chain never passes a hold gate.
    reach_memo = {}

    def reach(net):
        if net in reach_memo:
            return reach_memo[net]
        reach_memo[net] = set()
        found = set()
        for name, pin in netlist.loads[net]:
            cell = cells[name][0]
            if is_register(cell):
                found.add(name if pin != "SI" else f"{name}/SI")
            else:
                output = netlist.output_net(name)
                if output:
                    found |= reach(output)
        reach_memo[net] = found
        return found

    def counters_only(net):
        found = reach(net)
        return bool(found) and found <= counters

    # Support of a net among the event registers, and whether it depends on nothing else
    event_nets = {cells[name][1]["QN"]: name for name in events}
    support_memo = {}

    def support(net):
        if net in support_memo:
            return support_memo[net]
        if net in event_nets:
            result = ({events[event_nets[net]]}, True)
        elif net in netlist.drivers:
            name = netlist.drivers[net][0]
            cell, connections = cells[name]
            if is_register(cell):
                result = (set(), False)
            else:
                groups = set()
                only = True
                for pin, input_net in connections.items():
                    if pin in OUTPUT_PINS:
                        continue
                    input_groups, input_only = support(input_net)
                    groups |= input_groups
                    only = only and (input_only or not input_groups and input_net in ("1'b0", "1'b1"))
                result = (groups, only and bool(groups))
        else:
            result = (set(), False)
        support_memo[net] = result
        return result

    # Value of an event-only net with every event register at 0 (its QN at 1)
    def idle_value(net):
        if net in event_nets:
            return True
        name = netlist.drivers[net][0]
        cell, connections = cells[name]
        expression = functions.get(cell)
        if expression is None:
            fail(f"no function for {cell} ({name})")
        values = {pin: idle_value(input_net) for pin, input_net in connections.items() if pin not in OUTPUT_PINS}
        return bool(eval(expression, {}, values))

    # Hold: event-only nets where they enter the counters' own logic
    boundary = collections.defaultdict(list)
    for name, (cell, connections) in cells.items():
        if is_register(cell):
            continue
        output = netlist.output_net(name)
        if not output or not counters_only(output):
            continue
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                continue
            groups, only = support(net)
            if not groups:
                continue
            if not only:
                if not counters_only(net):
                    fail(f"{name}/{pin}: a net that mixes events with other logic enters the counters")
                continue
            if not counters_only(net) or net in event_nets:
                boundary[net].append((name, pin))
    gated = {net: pins for net, pins in boundary.items() if support(net)[0] & GATED_EVENTS}
    left = {net: pins for net, pins in boundary.items() if net not in gated}
    summary.append(f"hold: {len(boundary)} event nets enter the counters, {len(gated)} gated, "
                   f"{len(left)} left (they carry only qualifiers of a gated result bit)")

    # Clear: the counters' reset pins on the core reset's tree
    if RESET_SOURCE not in cells:
        fail(f"{RESET_SOURCE} not found")
    tree = {}
    pending = [(netlist.output_net(RESET_SOURCE), False, 0)]
    while pending:
        net, inverted, depth = pending.pop()
        tree[net] = (inverted, depth)
        for name, pin in netlist.loads[net]:
            cell = cells[name][0]
            if cell.startswith(("BUF", "HB", "INV")):
                pending.append((cells[name][1]["Y"], inverted ^ cell.startswith("INV"), depth + 1))
    reset_pins = {False: [], True: []}
    for net, (inverted, depth) in tree.items():
        for name, pin in netlist.loads[net]:
            cell = cells[name][0]
            if cell.startswith(("BUF", "HB", "INV")):
                continue
            found = reach(netlist.output_net(name)) if not is_register(cell) else {name}
            if found and found <= counters:
                reset_pins[inverted].append((name, pin))
            elif found & counters:
                fail(f"{name}/{pin}: a reset pin that reaches counters and other registers")
    summary.append(f"clear: {len(reset_pins[False])} counter reset pins active low, "
                   f"{len(reset_pins[True])} active high, on {len(tree)} nets of the core reset's tree")
    # The new reset net starts from the shallowest tree net, active low, that already reaches the counters.
    counter_tree_nets = [net for net, (inverted, depth) in tree.items()
                         if not inverted and any(pin in reset_pins[False] for pin in netlist.loads[net])]
    reset_keep = min(counter_tree_nets, key=lambda net: tree[net][1])

    # Write decode of CONTROL, from the ingress enable's logic
    control_register = next((name for name in cells if name.startswith("u_registers.ingress_enable")), None)
    if control_register is None:
        fail("the ingress enable register is not found")
    access_data = {bit: cells[f"u_ring_node.access_data[{bit}]$_DFF_P_"][1]["QN"] for bit in (1, 2)}
    access_write = cells["u_ring_node.access_write$_DFF_P_"][1]["QN"]
    access_address = {bit: cells[f"u_ring_node.access_address[{bit}]$_DFF_P_"][1]["QN"] for bit in range(8)}
    # The ingress enable loads access_data[0] on a performed write to CONTROL. In its next-state logic, the
    # gate that takes the write flag is the inverted write strobe, from the toggles, the address and the flag.
    def source(net):
        while net in netlist.drivers and cells[netlist.drivers[net][0]][0].startswith(("BUF", "HB")):
            net = cells[netlist.drivers[net][0]][1]["A"]
        return net

    enable_next = cells[control_register][1]["D"]
    write_control_n = None
    pending = [(enable_next, 4)]
    while pending and write_control_n is None:
        net, depth = pending.pop()
        if depth == 0 or net not in netlist.drivers:
            continue
        name = netlist.drivers[net][0]
        cell, connections = cells[name]
        if is_register(cell):
            continue
        inputs = [input_net for pin, input_net in connections.items() if pin not in OUTPUT_PINS]
        if cell.startswith("OR3") and any(source(input_net) == access_write for input_net in inputs):
            write_control_n = net
        pending.extend((input_net, depth - 1) for input_net in inputs)
    if write_control_n is None:
        fail("the inverted write strobe of CONTROL is not found")
    write_control_inputs = [input_net for pin, input_net in cells[netlist.drivers[write_control_n][0]][1].items()
                            if pin not in OUTPUT_PINS]
    summary.append(f"write strobe of CONTROL, inverted: {write_control_n}")
    # Its inputs: the write flag, the inverted access start (from the toggles) and the address mismatch
    write_n = next((net for net in write_control_inputs if source(net) == access_write), None)
    toggle = cells[next(name for name in cells if name.startswith("u_registers.done_toggle"))][1]["QN"]

    def depends_on(net, target, depth=8):
        if net == target:
            return True
        if depth == 0 or net not in netlist.drivers:
            return False
        name = netlist.drivers[net][0]
        cell, connections = cells[name]
        if is_register(cell):
            return False
        return any(depends_on(input_net, target, depth - 1)
                   for pin, input_net in connections.items() if pin not in OUTPUT_PINS)

    access_start_n = next((net for net in write_control_inputs if net != write_n and depends_on(net, toggle)), None)
    control_address_n = next((net for net in write_control_inputs if net not in (write_n, access_start_n)), None)
    if None in (write_n, access_start_n, control_address_n) or len(set(write_control_inputs)) != 3:
        fail(f"the inputs of the write strobe {write_control_n} are not the flag, the start and the address")
    summary.append(f"its inputs: write flag {write_n}, access start {access_start_n}, address {control_address_n}")

    # Edits
    lines = ["# Generated by scripts/eco_counter_controls.py from the routed 1.1 netlist; do not edit", ""]
    count = collections.Counter()

    def add_cell(name, master, pins):
        lines.append(f"eco_cell {name} {master}")
        for pin, net in pins.items():
            lines.append(f"eco_connect {name} {pin} {{{net}}}")
        count["cells"] += 1

    def add_net(name):
        lines.append(f"eco_net {name}")
        count["nets"] += 1

    def move_pin(name, pin, net):
        lines.append(f"eco_move {{{name}}} {pin} {{{net}}}")
        count["moved pins"] += 1

    # Hold register: loaded by a performed write to CONTROL from access_data[1], cleared by the core reset
    hold_n = "eco_counters_hold_n"
    add_net(hold_n)
    add_net("eco_hold_next")
    add_net("eco_hold_mux")
    add_net("eco_write_control")
    add_cell("eco_write_control_inv", "INVx1_ASAP7_75t_R", {"A": write_control_n, "Y": "eco_write_control"})
    add_cell("eco_hold_mux_aoi", "AOI22x1_ASAP7_75t_R",
             {"A1": write_control_n, "A2": hold_n, "B1": "eco_write_control", "B2": access_data[1],
              "Y": "eco_hold_mux"})
    add_cell("eco_hold_reset_and", "AND2x2_ASAP7_75t_R", {"A": "eco_hold_mux", "B": reset_keep, "Y": "eco_hold_next"})
    lines.append(f"eco_cell {{{HOLD_REGISTER}}} {HOLD_MASTER}")
    lines.append(f"eco_connect {{{HOLD_REGISTER}}} D eco_hold_next")
    lines.append(f"eco_connect {{{HOLD_REGISTER}}} QN {hold_n}")
    count["cells"] += 1

    # Hold gates: AND with the inverted hold where an idle event net is 0, OR with the hold where it is 1
    add_net("eco_counters_hold")
    add_cell("eco_hold_inv", "INVx4_ASAP7_75t_R", {"A": hold_n, "Y": "eco_counters_hold"})
    for index, (net, pins) in enumerate(sorted(gated.items())):
        gated_net = f"eco_event_gated_{index}"
        add_net(gated_net)
        if idle_value(net):
            add_cell(f"eco_event_gate_{index}", "OR2x2_ASAP7_75t_R",
                     {"A": net, "B": "eco_counters_hold", "Y": gated_net})
        else:
            add_cell(f"eco_event_gate_{index}", "AND2x2_ASAP7_75t_R", {"A": net, "B": hold_n, "Y": gated_net})
        for name, pin in pins:
            move_pin(name, pin, gated_net)

    # Clear: a new reset net, low while the core reset or a clear is on, and its inverse
    add_net("eco_counter_keep")
    add_net("eco_counter_reset")
    add_cell("eco_counter_keep_oa", "OA21x2_ASAP7_75t_R",
             {"A1": write_control_n, "A2": access_data[2], "B": reset_keep, "Y": "eco_counter_keep"})
    add_cell("eco_counter_reset_oai", "OAI21x1_ASAP7_75t_R",
             {"A1": write_control_n, "A2": access_data[2], "B": reset_keep, "Y": "eco_counter_reset"})
    for name, pin in sorted(reset_pins[False]):
        move_pin(name, pin, "eco_counter_keep")
    for name, pin in sorted(reset_pins[True]):
        move_pin(name, pin, "eco_counter_reset")

    # Read data: CONTROL bit 1 and the revision bit 8 of ID, each ORed into its response register's next state
    done = {bit: next(name for name in cells if name.startswith(f"u_registers.done_data[{bit}]$")) for bit in (1, 8)}
    add_net("eco_write")
    add_cell("eco_write_inv", "INVx1_ASAP7_75t_R", {"A": write_n, "Y": "eco_write"})
    add_net("eco_read_control")
    add_cell("eco_read_control_nor", "NOR3x1_ASAP7_75t_R",
             {"A": access_start_n, "B": control_address_n, "C": "eco_write", "Y": "eco_read_control"})
    add_net("eco_read_hold")
    add_cell("eco_read_hold_and", "AND2x2_ASAP7_75t_R",
             {"A": "eco_read_control", "B": "eco_counters_hold", "Y": "eco_read_hold"})
    add_net("eco_done_data_1")
    add_cell("eco_done_data_1_or", "OR2x2_ASAP7_75t_R",
             {"A": cells[done[1]][1]["D"], "B": "eco_read_hold", "Y": "eco_done_data_1"})
    move_pin(done[1], "D", "eco_done_data_1")

    add_net("eco_address_low_zero")
    add_cell("eco_address_low_and", "AND4x1_ASAP7_75t_R",
             {"A": access_address[0], "B": access_address[1], "C": access_address[2], "D": access_address[3],
              "Y": "eco_address_low_zero"})
    add_net("eco_address_high_zero")
    add_cell("eco_address_high_and", "AND4x1_ASAP7_75t_R",
             {"A": access_address[4], "B": access_address[5], "C": access_address[6], "D": access_address[7],
              "Y": "eco_address_high_zero"})
    add_net("eco_access_start")
    add_cell("eco_access_start_inv", "INVx1_ASAP7_75t_R", {"A": access_start_n, "Y": "eco_access_start"})
    add_net("eco_read_id")
    add_cell("eco_read_id_and", "AND4x1_ASAP7_75t_R",
             {"A": "eco_access_start", "B": write_n, "C": "eco_address_low_zero", "D": "eco_address_high_zero",
              "Y": "eco_read_id"})
    add_net("eco_done_data_8")
    add_cell("eco_done_data_8_or", "OR2x2_ASAP7_75t_R",
             {"A": cells[done[8]][1]["D"], "B": "eco_read_id", "Y": "eco_done_data_8"})
    move_pin(done[8], "D", "eco_done_data_8")

    # Clock: the nearest leaf net of core_clk with no clock gate above it
    hold_place = positions.get(control_register)
    if hold_place is None:
        fail(f"{control_register} has no place in the DEF")

    def gated_leaf(net):
        seen = 0
        while net in netlist.drivers and seen < 64:
            name = netlist.drivers[net][0]
            cell, connections = cells[name]
            if cell.startswith("ICG"):
                return True
            if not cell.startswith(("BUF", "INV", "CKINV")):
                return True
            net = connections["A"]
            seen += 1
        return net != "core_clk"

    leaves = []
    for net, pins in netlist.loads.items():
        if net not in netlist.drivers:
            continue
        if not any(pin == "CLK" and cells[name][0].startswith("SDF") for name, pin in pins):
            continue
        if gated_leaf(net):
            continue
        driver = netlist.drivers[net][0]
        if driver not in positions:
            continue
        x, y = positions[driver]
        leaves.append((abs(x - hold_place[0]) + abs(y - hold_place[1]), net, driver))
    if not leaves:
        fail("no ungated leaf net of core_clk found")
    leaves.sort()
    # The stage hangs the register on the leaf nearest to the place where it lands.
    lines.append("set eco_clock_leaves {")
    for distance, net, driver in leaves:
        lines.append(f"  {{{net}}} {{{driver}}}")
    lines.append("}")
    summary.append(f"clock: {len(leaves)} ungated leaf nets of core_clk offered, the nearest to the ingress enable "
                   f"register being {leaves[0][1]}")

    # Scan: after the nearest flop of a core chain, with that flop's scan enable
    best = None
    for bit, flops in chains.items():
        if bit == args.ring_chain:
            continue
        for position, name in flops.items():
            if name not in positions:
                continue
            x, y = positions[name]
            distance = abs(x - hold_place[0]) + abs(y - hold_place[1])
            if best is None or distance < best[0]:
                best = (distance, bit, position, name)
    if best is None:
        fail("no core chain flop found")
    distance, bit, position, before = best
    after = chains[bit].get(position + 1)
    if after is None:
        fail(f"{before} ends chain {bit}: pick a flop inside a chain")
    # The new register takes the net on the next flop's scan input, and hands its own output on.
    lines.append(f"eco_connect {{{HOLD_REGISTER}}} SE {{{cells[before][1]['SE']}}}")
    lines.append(f"eco_connect {{{HOLD_REGISTER}}} SI {{{cells[after][1]['SI']}}}")
    move_pin(after, "SI", hold_n)
    summary.append(f"scan: chain {bit}, after position {position} ({before}), before {after}, "
                   f"{distance / 1000:.1f} um from the ingress enable register")

    with open(args.chains_out, "w") as handle:
        for chain_bit in sorted(chains):
            shift = 0
            for chain_position in sorted(chains[chain_bit]):
                name = chains[chain_bit][chain_position]
                escaped = name.replace("[", "\\[").replace("]", "\\]")
                handle.write(f"{chain_bit} {chain_position + shift} {escaped}\n")
                if chain_bit == bit and chain_position == position:
                    shift = 1
                    handle.write(f"{chain_bit} {chain_position + 1} {HOLD_REGISTER}\n")

    summary.append(f"edits: {count['cells']} cells, {count['nets']} nets, {count['moved pins']} pins moved")
    pathlib.Path(args.edits).write_text("\n".join(lines) + "\n")
    pathlib.Path(args.summary).write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
