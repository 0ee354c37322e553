#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : fan-in cones of an ECO's changed registers
# ============================================================================
"""Reads the resynthesized netlist of a functional ECO and writes, as Tcl
lists for the ECO stage, the combinational fan-in cone of each changed or
new register's data input, down to registers, ports, macro pins and tie
cells. Registers are matched by name; gate and net names are not, so every
cone is copied whole. Names of new registers are found by comparing with
the released netlist."""

import argparse
import re
import sys

# Output pins of the kit's cells
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.\[\]$/:-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def read_netlist(path):
    """Instances as (master, name, {pin: [bit nets]}), and the ports."""
    text = open(path).read()
    body = text[text.index(");") + 2:]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, expr in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            expr = expr.strip()
            if expr.startswith("{"):
                bits = [bit.strip() for bit in expr[1:-1].split(",")]
            elif expr == "":
                bits = []
            else:
                bits = [expr]
            pins[pin] = bits
        instances.append((master, name, pins))
    return instances, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="resynthesized netlist of the ECO")
    parser.add_argument("--released", required=True, help="the release's synthesized netlist")
    parser.add_argument("--changed", nargs="+", required=True, help="changed registers, by name")
    parser.add_argument("--neighbours", nargs="+", required=True,
                        help="NEW=NEIGHBOUR: each new register and the released register whose clock it takes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances, ports = read_netlist(args.netlist)
    released, _ = read_netlist(args.released)
    released_registers = {name for master, name, pins in released if SEQUENTIAL.match(master)}
    by_name = {name: (master, pins) for master, name, pins in instances}

    # Drivers of every bit net
    driver = {}
    for master, name, pins in instances:
        standard = master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))
        for pin, bits in pins.items():
            if standard and pin in OUTPUT_PINS:
                for bit in bits:
                    driver[bit] = ("cell", name, pin)
    for port, kind in ports.items():
        if kind == "input":
            driver[port] = ("port", port, "")
    macro_pins = {}
    for master, name, pins in instances:
        if master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
            continue
        for pin, bits in pins.items():
            width = len(bits)
            for index, bit in enumerate(bits):
                pin_name = f"{pin}[{width - 1 - index}]" if width > 1 else pin
                macro_pins.setdefault(bit, []).append((name, pin_name))

    registers = [name for master, name, pins in instances if SEQUENTIAL.match(master)]
    new_registers = [name for name in registers if name not in released_registers]
    missing = [name for name in args.changed if name not in by_name]
    if missing:
        sys.exit(f"eco_cones: no register {' '.join(missing)} in {args.netlist}")

    # Each new register must share its neighbour's clock net in the netlist
    neighbours = dict(pair.split("=", 1) for pair in args.neighbours)
    for name in new_registers:
        if name not in neighbours:
            sys.exit(f"eco_cones: new register {name} has no neighbour")
        clock = by_name[name][1]["CLK"]
        if neighbours[name] not in by_name or by_name[neighbours[name]][1]["CLK"] != clock:
            sys.exit(f"eco_cones: {name} and {neighbours[name]} are not on one clock net")

    # Cones, walked from each register's data input
    cells = {}
    boundary = {}
    roots = []

    def walk(net):
        if net in boundary or net.startswith(("1'b", "1'h")):
            return
        source = driver.get(net)
        if source is None:
            places = macro_pins.get(net, [])
            if len(places) != 1:
                sys.exit(f"eco_cones: net {net} has no single driver ({places})")
            boundary[net] = ("macro",) + places[0]
            return
        kind, name, pin = source
        if kind == "port":
            boundary[net] = ("port", name, "")
            return
        master = by_name[name][0]
        if SEQUENTIAL.match(master):
            boundary[net] = ("register", name, pin)
            return
        if name in cells:
            return
        cells[name] = master
        for input_pin, bits in by_name[name][1].items():
            if input_pin not in OUTPUT_PINS:
                for bit in bits:
                    walk(bit)

    for name in args.changed + new_registers:
        master, pins = by_name[name]
        data = pins["D"][0]
        roots.append((name, master, data, pins["CLK"][0]))
        walk(data)

    # A new register's output may feed only the copied cones
    for name in new_registers:
        output = by_name[name][1]["QN"][0]
        for master, other, pins in instances:
            for pin, bits in pins.items():
                if output in bits and pin not in OUTPUT_PINS and other not in cells \
                        and not (other in dict((root[0], 1) for root in roots) and pin == "D"):
                    sys.exit(f"eco_cones: {name} feeds {other}/{pin}, outside the changed cones")

    # Tcl lists: cells with their pin connections, boundary nets, roots
    with open(args.out, "w") as out:
        out.write("# Written by flow/eco_cones.py from %s\n" % args.netlist)
        out.write("set eco_new_registers {%s}\n" % " ".join(tcl_word(name) for name in new_registers))
        out.write("set eco_neighbours {\n")
        for name in new_registers:
            out.write("    {%s %s}\n" % (tcl_word(name), tcl_word(neighbours[name])))
        out.write("}\nset eco_roots {\n")
        for name, master, data, clock in roots:
            out.write("    {%s %s %s %s}\n" % (tcl_word(name), master, tcl_word(data), tcl_word(clock)))
        out.write("}\nset eco_boundary {\n")
        for net, (kind, name, pin) in sorted(boundary.items()):
            out.write("    {%s %s %s %s}\n" % (tcl_word(net), kind, tcl_word(name), tcl_word(pin) if pin else "{}"))
        out.write("}\nset eco_cells {\n")
        for name, master in sorted(cells.items()):
            connections = []
            for pin, bits in sorted(by_name[name][1].items()):
                connections.append("%s %s" % (pin, tcl_word(bits[0])))
            out.write("    {%s %s {%s}}\n" % (tcl_word(name), master, " ".join(connections)))
        out.write("}\n")
    print(f"eco_cones: {len(roots)} registers ({len(new_registers)} new), "
          f"{len(cells)} cells in their cones, {len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
