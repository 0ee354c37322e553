# ============================================================================
# netlist_ports.py : port lists and scan chain reports
# ============================================================================

import re


class Unreadable(Exception):
    pass


DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")


def module_ports(path, module):
    """Ports of one module of a netlist: {name: (direction, width)}."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(module)}\s*[(;]", line):
                    inside = True
                continue
            if re.match(r"^\s*endmodule", line):
                break
            match = DECLARATION.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports[name] = (direction, width)
            elif ports and re.match(r"^\s*(wire|[A-Za-z_]\w*\s+[\\A-Za-z_])", line):
                break
    if not ports:
        raise Unreadable(f"{path}: no ports of module {module}")
    return ports


CHAIN = re.compile(r"^(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+->\s+(\S+)\s*$")


def chain_lengths(path):
    """Chains of a scan chain report: {chain: flops}."""
    chains = {}
    with open(path) as report:
        header = report.readline()
        if not header.startswith("domain"):
            raise Unreadable(f"{path}: no header line")
        for number, line in enumerate(report, start=2):
            if not line.strip():
                continue
            match = CHAIN.match(line)
            if not match:
                raise Unreadable(f"{path} line {number}: unparsed: {line.rstrip()}")
            chains[int(match.group(2))] = int(match.group(3))
    if not chains:
        raise Unreadable(f"{path}: no chains")
    return chains
