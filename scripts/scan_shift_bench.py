#!/usr/bin/env python3
"""Writes the scan-shift testbench of one level and the chain description that it reads.

The chain description gives each scan_out bit its length in flops and whether the chain inverts. Every scan flop
has only an inverting output and stitching connects it straight to the next scan input, so a chain inverts when its
length is odd. Chains that pass through hard blocks take the blocks' own chain files, in instance order, and the
scan flops of each netlist must all be on its chains.
"""

import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[A-Z]+$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_chain_file(path):
    """Chain length by scan bit, from lines 'bit position instance'."""
    positions = collections.defaultdict(set)
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed line '{line}'")
        positions[int(fields[0])].add(int(fields[1]))
    lengths = {}
    for bit, seen in positions.items():
        if seen != set(range(len(seen))):
            fail(f"{path}: chain {bit} has gaps in its positions")
        lengths[bit] = len(seen)
    if not lengths:
        fail(f"{path} lists no chain")
    return lengths


def module_text(netlist_text, name):
    match = re.search(rf"^module\s+{re.escape(name)}\s*\((.*?)^endmodule", netlist_text, re.M | re.S)
    if not match:
        fail(f"no module {name} in the netlist")
    return match.group(1)


def module_ports(body):
    """Ports of a netlist module as (direction, width, name), in declaration order."""
    ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


def masters_of(netlist_text):
    return collections.Counter(match.group(1) for match in INSTANCE.finditer(netlist_text)
                               if match.group(1) not in ("module", "input", "output", "wire"))


def bench_text(top, ports, chain_count, cycles):
    driven = {"core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "test_mode", "scan_en", "scan_in", "scan_out"}
    names = {name for _, _, name in ports}
    for required in ("core_clk", "scan_en", "scan_in", "scan_out"):
        if required not in names:
            fail(f"module {top} has no port {required}")
    connections = []
    for direction, width, name in ports:
        if name in driven:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    clock_lines = []
    for clock in ("core_clk", "ring_clk"):
        if clock in names:
            clock_lines.append(f"    logic {clock} = 1'b0;")
            clock_lines.append(f"    always #5 {clock} = ~{clock};")
    held = [f"    logic {name} = 1'b1;" for name in ("core_rst_n", "ring_rst_n", "test_mode") if name in names]
    instance = ",\n        ".join(connections)
    return f"""// Scan shift of {top}: both clocks at 10 ns, scan_en and test_mode high, resets released
`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = {chain_count};
    localparam int CYCLES = {cycles};

{chr(10).join(clock_lines)}
{chr(10).join(held)}
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    int chain_length [CHAINS];
    bit chain_inverted [CHAINS];
    bit pattern [CHAINS][CYCLES];
    logic observed [CHAINS][CYCLES];

    {top} dut (
        {instance}
    );

    // Chain description
    task automatic read_chains();
        string path;
        int file;
        int bit_index;
        int length;
        int inverted;
        int described;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "FAIL: no +chains=FILE");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "FAIL: cannot read %s", path);
        end
        described = 0;
        while ($fscanf(file, "%d %d %d", bit_index, length, inverted) == 3) begin
            if (bit_index < 0 || bit_index >= CHAINS || length < 1 || 2 * length > CYCLES) begin
                $fatal(1, "FAIL: chain line %0d %0d %0d out of range", bit_index, length, inverted);
            end
            chain_length[bit_index] = length;
            chain_inverted[bit_index] = inverted != 0;
            described++;
        end
        $fclose(file);
        if (described != CHAINS) begin
            $fatal(1, "FAIL: %0d chains described, %0d ports", described, CHAINS);
        end
    endtask

    // Pseudo-random pattern, one 16-bit LFSR a chain
    task automatic make_patterns();
        logic [15:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 16'hACE1 ^ 16'(chain * 16'h1F3B);
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                pattern[chain][cycle] = state[0];
                state = {{state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]}};
            end
        end
    endtask

    // Shift length and polarity that explain what came out
    function automatic string measured(int chain);
        for (int delay = 1; delay < CYCLES - 8; delay++) begin
            for (int inverted = 0; inverted < 2; inverted++) begin
                bit agrees = 1'b1;
                for (int cycle = delay; cycle < CYCLES; cycle++) begin
                    if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverted[0])) begin
                        agrees = 1'b0;
                        break;
                    end
                end
                if (agrees) begin
                    return $sformatf("shifts through %0d flops%s", delay, inverted ? ", inverted" : "");
                end
            end
        end
        return "matches no shift of the pattern";
    endfunction

    initial begin
        int failed;
        int first_bad;
        read_chains();
        make_patterns();

        // Shift: sample at the falling edge, then present the next bit
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[chain];
                scan_in[chain] = pattern[chain][cycle];
            end
        end

        // Compare every bit that has passed the whole chain
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            first_bad = -1;
            for (int cycle = chain_length[chain]; cycle < CYCLES; cycle++) begin
                if (observed[chain][cycle] !== (pattern[chain][cycle - chain_length[chain]] ^ chain_inverted[chain])) begin
                    first_bad = cycle;
                    break;
                end
            end
            if (first_bad < 0) begin
                $display("PASS: chain %0d, %0d flops%s", chain, chain_length[chain], chain_inverted[chain] ? ", inverted" : "");
            end else begin
                $display("FAIL: chain %0d, expected %0d flops%s, first wrong bit at cycle %0d (%b); it %s",
                         chain, chain_length[chain], chain_inverted[chain] ? ", inverted" : "", first_bad,
                         observed[chain][first_bad], measured(chain));
                failed++;
            end
        end
        if (failed != 0) begin
            $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN SHIFT PASS: %0d chains", CHAINS);
        end
        $finish;
    end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--chains", required=True, help="chain file of the level")
    parser.add_argument("--block-netlist", help="stitched netlist of the hard block")
    parser.add_argument("--block-chains", help="chain file of the hard block")
    parser.add_argument("--blocks", type=int, default=0, help="hard-block instances, whose chains take the first bits")
    parser.add_argument("--out", required=True, help="folder for the bench and the chain description")
    arguments = parser.parse_args()

    for path in [arguments.netlist, arguments.chains, arguments.block_netlist, arguments.block_chains,
                ]:
        if path and not pathlib.Path(path).is_file():
            fail(f"missing {path}")
    if arguments.blocks and not (arguments.block_chains and arguments.block_netlist):
        fail("--blocks needs --block-chains and --block-netlist")

    netlist_text = pathlib.Path(arguments.netlist).read_text()
    body = module_text(netlist_text, arguments.top)
    ports = module_ports(body)
    chain_count = next((width for direction, width, name in ports if name == "scan_out"), 0)
    masters = masters_of(body)

    # Chains of the level and of its blocks
    own_lengths = read_chain_file(arguments.chains)
    own_flops = sum(count for master, count in masters.items() if SCAN_FLOP.match(master))
    if own_flops != sum(own_lengths.values()):
        fail(f"{arguments.netlist} has {own_flops} scan flops, {arguments.chains} chains {sum(own_lengths.values())}")
    lengths = dict(own_lengths)
    if arguments.blocks:
        block_text = pathlib.Path(arguments.block_netlist).read_text()
        block_masters = masters_of(block_text)
        block_lengths = read_chain_file(arguments.block_chains)
        block_flops = sum(count for master, count in block_masters.items() if SCAN_FLOP.match(master))
        if block_flops != sum(block_lengths.values()):
            fail(f"{arguments.block_netlist} has {block_flops} scan flops, its chains {sum(block_lengths.values())}")
        for instance in range(arguments.blocks):
            for bit, length in block_lengths.items():
                combined = instance * len(block_lengths) + bit
                if combined in lengths:
                    fail(f"scan bit {combined} is both a block chain and a chain of the level")
                lengths[combined] = length
    if sorted(lengths) != list(range(chain_count)):
        fail(f"chains {sorted(lengths)} do not cover scan_out[{chain_count - 1}:0]")

    # Outputs
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    description = [f"{bit} {lengths[bit]} {lengths[bit] % 2}" for bit in range(chain_count)]
    (out / "chains.txt").write_text("\n".join(description) + "\n")
    cycles = 2 * max(lengths.values()) + 16
    (out / "scan_shift_tb.sv").write_text(bench_text(arguments.top, ports, chain_count, cycles))
    print(f"scan bench for {arguments.top}: {chain_count} chains of {min(lengths.values())} to "
          f"{max(lengths.values())} flops, {cycles} shift cycles")


if __name__ == "__main__":
    main()
