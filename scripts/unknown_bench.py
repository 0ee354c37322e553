#!/usr/bin/env python3
# ============================================================================
# unknown_bench.py : four-state testbench for control outputs after reset
# ============================================================================

import argparse
import re
import sys

from netlist_ports import Unreadable, module_ports

CORE_NS = 1.0
LANE_NS = 1.0667
REG_NS = 10.0
RESET_NS = 100.0
SETTLE_NS = 50.0
RUN_NS = 500.0


def control_outputs(ports):
    """1-bit outputs and event pulses; data buses and scan outputs are left out."""
    found = []
    for name, (direction, width) in sorted(ports.items()):
        if direction != "output" or name.startswith("scan_"):
            continue
        if width == 1 or name.startswith("evt_"):
            found.append((name, width))
    return found


def block_instances(path, block):
    instances = []
    pattern = re.compile(rf"^\s*{re.escape(block)}\s+(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                instances.append(match.group(1))
    return instances


def clock_period(name):
    if name == "core_clk":
        return CORE_NS
    if name == "reg_clk":
        return REG_NS
    if re.match(r"^(p\d+_)?rx_clk_\d+$", name):
        return LANE_NS
    return None


def bench(top, ports, watched):
    lines = ["`timescale 1ns/1ps", "", "module unknown_tb;", "", "  // Ports"]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "reg " if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)))
    lines += ["  );", "", "  // Clocks"]

    # Lane clocks get phases spread over their period, so that no two domains
    # share an edge.
    clocks = [name for name in sorted(ports) if ports[name][0] == "input" and clock_period(name)]
    for index, name in enumerate(clocks):
        period = clock_period(name)
        phase = (index * 0.037) % period
        lines += [
            "  initial begin",
            f"    {name} = 1'b0;",
            f"    #{phase:.3f};",
            f"    forever #{period / 2:.4f} {name} = ~{name};",
            "  end",
        ]

    lines += [
        "",
        "  // Resets and held inputs",
        "  // Every reset is held well beyond its minimum length, then released",
        "  // together. Functional mode holds test_mode and scan_en at 0.",
        "  initial begin",
    ]
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input" or name in clocks:
            continue
        if name == "trace_ready":
            value = "1'b1"
        else:
            value = f"{width}'d0"
        lines.append(f"    {name} = {value};")
    resets = [name for name in sorted(ports) if ports[name][0] == "input" and "rst_n" in name]
    if not resets:
        raise Unreadable(f"{top} has no reset input")
    lines.append(f"    #{RESET_NS};")
    for name in resets:
        lines.append(f"    {name} = {{{ports[name][1]}{{1'b1}}}};")
    lines += ["  end", "", "  // Checks"]

    lines += [f"  integer unknown [0:{len(watched) - 1}];", "  integer index;", "  integer failing;",
              "  integer samples;", "", "  initial begin",
              f"    for (index = 0; index < {len(watched)}; index = index + 1)",
              "      unknown[index] = 0;",
              "    samples = 0;",
              f"    #{RESET_NS + SETTLE_NS};",
              f"    repeat ({int(RUN_NS / CORE_NS)}) begin",
              "      @(negedge core_clk);",
              "      samples = samples + 1;"]
    for index, (label, path, width) in enumerate(watched):
        lines.append(f"      if (^({path}) === 1'bx) unknown[{index}] = unknown[{index}] + 1;")
    lines += ["    end", "", "    // Result", "    failing = 0;"]
    for index, (label, path, width) in enumerate(watched):
        lines += [
            f"    if (unknown[{index}] != 0) begin",
            f'      $display("FIGURE unknown_{label} %0d of %0d samples", unknown[{index}], samples);',
            "      failing = failing + 1;",
            "    end",
        ]
    lines += [
        f'    $display("FIGURE control_outputs {len(watched)} checked %0d unknown", failing);',
        "    if (failing != 0)",
        f'      $error("FAIL unknown_outputs_{top}: %0d control outputs unknown after reset", failing);',
        "    else",
        f'      $display("PASS unknown_outputs_{top}: every control output is known after reset");',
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
    parser.add_argument("--block-netlist")
    parser.add_argument("--block")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        ports = module_ports(arguments.netlist, arguments.top)
        if "core_clk" not in ports:
            raise Unreadable(f"{arguments.top} has no core_clk")
        watched = [(name, name, width) for name, width in control_outputs(ports)]
        if arguments.block:
            block_ports = module_ports(arguments.block_netlist, arguments.block)
            instances = block_instances(arguments.netlist, arguments.block)
            if not instances:
                raise Unreadable(f"no instance of {arguments.block} in {arguments.netlist}")
            for instance in instances:
                for name, width in control_outputs(block_ports):
                    watched.append((f"{instance}_{name}", f"dut.{instance}.{name}", width))
        if not watched:
            raise Unreadable("no control output to check")
        text = bench(arguments.top, ports, watched)
    except (OSError, Unreadable) as error:
        print(f"FAIL unknown_bench: {error}")
        return 1
    with open(arguments.out, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
