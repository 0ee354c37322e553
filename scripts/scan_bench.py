#!/usr/bin/env python3
# ============================================================================
# scan_bench.py : scan shift testbench for every chain of a level
# ============================================================================

import argparse
import sys

from netlist_ports import Unreadable, chain_lengths, module_ports

# Cycles shifted beyond the longest chain; every chain is compared over at
# least this many bits.
COMPARED = 96
PERIOD_NS = 10


def bench(top, ports, chains, seed):
    width = ports["scan_in"][1]
    if ports.get("scan_out", ("", 0))[1] != width:
        raise Unreadable("scan_in and scan_out differ in width")
    missing = sorted(set(range(width)) - set(chains))
    if missing:
        raise Unreadable(f"no chain reported for scan_in bits {missing}")
    longest = max(chains.values())
    history = 1 << (longest.bit_length())
    cycles = longest + COMPARED

    lines = [
        "`timescale 1ns/1ps",
        "",
        f"module scan_tb;",
        "",
        "  // Ports",
    ]
    for name, (direction, size) in sorted(ports.items()):
        vector = f"[{size - 1}:0] " if size > 1 else ""
        kind = "reg " if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(f"    .{name}({name})" for name in sorted(ports)),
        "  );",
        "",
        "  // Chains",
        f"  integer length [0:{width - 1}];",
        f"  reg [{history - 1}:0] shifted [0:{width - 1}];",
        f"  integer errors [0:{width - 1}];",
        "  integer chain;",
        "  integer cycle;",
        "  integer failing;",
        f"  integer seed = {seed};",
        "  reg expected;",
        "",
        "  initial begin",
    ]
    for chain in range(width):
        lines.append(f"    length[{chain}] = {chains[chain]};")
    lines += [
        "  end",
        "",
        "  // Stimulus",
        "  // Every input other than the scan ports is held. Shift mode selects",
        "  // scan_clk at every clock mux and bypasses the reset synchronizers, so",
        "  // the functional clocks stay low and the resets stay released.",
        "  initial begin",
    ]
    for name, (direction, size) in sorted(ports.items()):
        if direction != "input" or name in ("scan_clk", "scan_en", "test_mode", "scan_in"):
            continue
        value = f"{{{size}{{1'b1}}}}" if "rst_n" in name else f"{size}'d0"
        lines.append(f"    {name} = {value};")
    lines += [
        "    scan_clk  = 1'b0;",
        "    scan_en   = 1'b1;",
        "    test_mode = 1'b1;",
        f"    scan_in   = {width}'d0;",
        f"    for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "      shifted[chain] = 0;",
        "      errors[chain] = 0;",
        "    end",
        "",
        f"    for (cycle = 0; cycle <= {cycles}; cycle = cycle + 1) begin",
        f"      // After 'cycle' rising edges each output holds the bit shifted in",
        "      // length - 1 edges earlier, inverted once per flip-flop (QN only).",
        f"      for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "        if (cycle >= length[chain]) begin",
        "          expected = shifted[chain][length[chain] - 1] ^ length[chain][0];",
        "          if (scan_out[chain] !== expected)",
        "            errors[chain] = errors[chain] + 1;",
        "        end",
        "        scan_in[chain] = $random(seed);",
        "        shifted[chain] = {shifted[chain], scan_in[chain]};",
        "      end",
        f"      #{PERIOD_NS // 2} scan_clk = 1'b1;",
        f"      #{PERIOD_NS // 2} scan_clk = 1'b0;",
        "    end",
        "",
        "    // Result",
        "    failing = 0;",
        f"    for (chain = 0; chain < {width}; chain = chain + 1) begin",
        '      $display("FIGURE scan_chain_%0d %0d flops %0d mismatches", chain, length[chain], errors[chain]);',
        "      if (errors[chain] != 0)",
        "        failing = failing + 1;",
        "    end",
        f'    $display("FIGURE scan_chains %0d chains %0d failing", {width}, failing);',
        "    if (failing != 0)",
        f'      $error("FAIL scan_shift_{top}: %0d of {width} chains do not shift", failing);',
        "    else",
        f'      $display("PASS scan_shift_{top}: every chain shifts through its reported length");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", action="append", required=True,
                        help="REPORT or REPORT@OFFSET,OFFSET,... for a partition's copies")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        ports = module_ports(arguments.netlist, arguments.top)
        for name in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            if name not in ports:
                raise Unreadable(f"{arguments.top} has no port {name}")
        chains = {}
        for entry in arguments.chains:
            path, _, offsets = entry.partition("@")
            lengths = chain_lengths(path)
            for offset in [int(value) for value in offsets.split(",")] if offsets else [0]:
                for chain, flops in lengths.items():
                    if chain + offset in chains:
                        raise Unreadable(f"chain {chain + offset} is reported twice")
                    chains[chain + offset] = flops
        text = bench(arguments.top, ports, chains, arguments.seed)
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL scan_bench: {error}")
        return 1
    with open(arguments.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
